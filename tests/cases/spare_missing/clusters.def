# Spare clusters without cluster 02
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kunene_rti ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 229824 154440 ) ;
COMPONENTS 35 ;
    - u_lane0.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - u_lane0.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 10530 ) FS ;
    - lane1.u_lane1.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 10260 ) N ;
    - lane1.u_lane1.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 10530 ) FS ;
    - u_dispatcher.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 10260 ) N ;
    - u_dispatcher.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 10530 ) FS ;
    - u_recip_unit.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 130000 10260 ) N ;
    - u_recip_unit.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 130000 10530 ) FS ;
    - u_hit_update.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 170000 10260 ) N ;
    - u_hit_update.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 170000 10530 ) FS ;
    - u_compactor.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 50760 ) N ;
    - u_compactor.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 51030 ) FS ;
    - u_node_queue.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 50760 ) N ;
    - u_node_queue.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 51030 ) FS ;
    - u_ray_store.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 50760 ) N ;
    - u_ray_store.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 51030 ) FS ;
    - u_tri_staging.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 130000 50760 ) N ;
    - u_tri_staging.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 130000 51030 ) FS ;
    - u_stream_pipe.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 170000 50760 ) N ;
    - u_stream_pipe.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 170000 51030 ) FS ;
    - u_drain.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 91260 ) N ;
    - u_drain.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 91530 ) FS ;
    - u_axi_regs.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 91260 ) N ;
    - u_axi_regs.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50000 91530 ) FS ;
    - u_retire.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 91260 ) N ;
    - u_retire.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 90000 91530 ) FS ;
    - spare_00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 30024 20250 ) N ;
    - spare_00_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 30348 20250 ) N ;
    - spare_00_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 30726 20250 ) N ;
    - spare_01_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 110052 20250 ) N ;
    - spare_01_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 110376 20250 ) N ;
    - spare_01_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 110754 20250 ) N ;
    - spare_03_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 150012 100710 ) N ;
    - spare_03_ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 150336 100710 ) N ;
    - spare_03_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 150714 100710 ) N ;
END COMPONENTS
END DESIGN
