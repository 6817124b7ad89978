VERSION 5.8 ;
DESIGN vt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - slow_path_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - slow_path_1 INVx2_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - other_path INVx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 3000 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
