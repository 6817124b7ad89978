VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kunene_rti ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
TRACKS X 16 DO 3125 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1875 STEP 64 LAYER M6 ;
COMPONENTS 11 ;
    - u_tri_staging.u_tri_bank0.u_macro fakeram7_64x256 + FIXED ( 1728 50000 ) FN ;
    - u_tri_staging.u_tri_bank1.u_macro fakeram7_64x256 + FIXED ( 1728 20000 ) FN ;
    - u_ray_store.u_ray_bank0.u_macro fakeram7_64x256 + FIXED ( 40000 1632 ) N ;
    - u_ray_store.u_ray_bank3.u_macro fakeram7_64x256 + FIXED ( 165022 51840 ) N ;
    - u_ray_store.u_ray_bank2.u_macro fakeram7_64x256 + FIXED ( 165022 4032 ) N ;
    - u_ray_store.u_ray_bank1.u_macro fakeram7_64x256 + FIXED ( 120000 1632 ) N ;
    - u_hit_update.u_hit_bank0.u_macro fakeregfile_128x64 + FIXED ( 90000 1632 ) FN ;
    - u_hit_update.u_hit_bank1.u_macro fakeregfile_128x64 + FIXED ( 195000 1632 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 60000 60000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_L + PLACED ( 62000 60000 ) N ;
    - tie TIELOx1_ASAP7_75t_L + PLACED ( 64000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - tri_in_valid + NET tri_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -250 ) ( 16 250 )
        + FIXED ( 250 50016 ) N ;
    - tri_out_valid + NET tri_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -250 ) ( 16 250 )
        + FIXED ( 199750 50080 ) N ;
    - launch_valid + NET launch_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -250 ) ( 16 250 )
        + FIXED ( 100020 99750 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -250 ) ( 16 250 )
        + FIXED ( 100500 99750 ) N ;
END PINS
BLOCKAGES 521 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 120000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 120000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 120000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 120000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 120000 ) ;
    - LAYER M7 RECT ( 1920 0 ) ( 1952 120000 ) ;
    - LAYER M7 RECT ( 2304 0 ) ( 2336 120000 ) ;
    - LAYER M7 RECT ( 2688 0 ) ( 2720 120000 ) ;
    - LAYER M7 RECT ( 3072 0 ) ( 3104 120000 ) ;
    - LAYER M7 RECT ( 3456 0 ) ( 3488 120000 ) ;
    - LAYER M7 RECT ( 3840 0 ) ( 3872 120000 ) ;
    - LAYER M7 RECT ( 4224 0 ) ( 4256 120000 ) ;
    - LAYER M7 RECT ( 4608 0 ) ( 4640 120000 ) ;
    - LAYER M7 RECT ( 4992 0 ) ( 5024 120000 ) ;
    - LAYER M7 RECT ( 5376 0 ) ( 5408 120000 ) ;
    - LAYER M7 RECT ( 5760 0 ) ( 5792 120000 ) ;
    - LAYER M7 RECT ( 6144 0 ) ( 6176 120000 ) ;
    - LAYER M7 RECT ( 6528 0 ) ( 6560 120000 ) ;
    - LAYER M7 RECT ( 6912 0 ) ( 6944 120000 ) ;
    - LAYER M7 RECT ( 7296 0 ) ( 7328 120000 ) ;
    - LAYER M7 RECT ( 7680 0 ) ( 7712 120000 ) ;
    - LAYER M7 RECT ( 8064 0 ) ( 8096 120000 ) ;
    - LAYER M7 RECT ( 8448 0 ) ( 8480 120000 ) ;
    - LAYER M7 RECT ( 8832 0 ) ( 8864 120000 ) ;
    - LAYER M7 RECT ( 9216 0 ) ( 9248 120000 ) ;
    - LAYER M7 RECT ( 9600 0 ) ( 9632 120000 ) ;
    - LAYER M7 RECT ( 9984 0 ) ( 10016 120000 ) ;
    - LAYER M7 RECT ( 10368 0 ) ( 10400 120000 ) ;
    - LAYER M7 RECT ( 10752 0 ) ( 10784 120000 ) ;
    - LAYER M7 RECT ( 11136 0 ) ( 11168 120000 ) ;
    - LAYER M7 RECT ( 11520 0 ) ( 11552 120000 ) ;
    - LAYER M7 RECT ( 11904 0 ) ( 11936 120000 ) ;
    - LAYER M7 RECT ( 12288 0 ) ( 12320 120000 ) ;
    - LAYER M7 RECT ( 12672 0 ) ( 12704 120000 ) ;
    - LAYER M7 RECT ( 13056 0 ) ( 13088 120000 ) ;
    - LAYER M7 RECT ( 13440 0 ) ( 13472 120000 ) ;
    - LAYER M7 RECT ( 13824 0 ) ( 13856 120000 ) ;
    - LAYER M7 RECT ( 14208 0 ) ( 14240 120000 ) ;
    - LAYER M7 RECT ( 14592 0 ) ( 14624 120000 ) ;
    - LAYER M7 RECT ( 14976 0 ) ( 15008 120000 ) ;
    - LAYER M7 RECT ( 15360 0 ) ( 15392 120000 ) ;
    - LAYER M7 RECT ( 15744 0 ) ( 15776 120000 ) ;
    - LAYER M7 RECT ( 16128 0 ) ( 16160 120000 ) ;
    - LAYER M7 RECT ( 16512 0 ) ( 16544 120000 ) ;
    - LAYER M7 RECT ( 16896 0 ) ( 16928 120000 ) ;
    - LAYER M7 RECT ( 17280 0 ) ( 17312 120000 ) ;
    - LAYER M7 RECT ( 17664 0 ) ( 17696 120000 ) ;
    - LAYER M7 RECT ( 18048 0 ) ( 18080 120000 ) ;
    - LAYER M7 RECT ( 18432 0 ) ( 18464 120000 ) ;
    - LAYER M7 RECT ( 18816 0 ) ( 18848 120000 ) ;
    - LAYER M7 RECT ( 19200 0 ) ( 19232 120000 ) ;
    - LAYER M7 RECT ( 19584 0 ) ( 19616 120000 ) ;
    - LAYER M7 RECT ( 19968 0 ) ( 20000 120000 ) ;
    - LAYER M7 RECT ( 20352 0 ) ( 20384 120000 ) ;
    - LAYER M7 RECT ( 20736 0 ) ( 20768 120000 ) ;
    - LAYER M7 RECT ( 21120 0 ) ( 21152 120000 ) ;
    - LAYER M7 RECT ( 21504 0 ) ( 21536 120000 ) ;
    - LAYER M7 RECT ( 21888 0 ) ( 21920 120000 ) ;
    - LAYER M7 RECT ( 22272 0 ) ( 22304 120000 ) ;
    - LAYER M7 RECT ( 22656 0 ) ( 22688 120000 ) ;
    - LAYER M7 RECT ( 23040 0 ) ( 23072 120000 ) ;
    - LAYER M7 RECT ( 23424 0 ) ( 23456 120000 ) ;
    - LAYER M7 RECT ( 23808 0 ) ( 23840 120000 ) ;
    - LAYER M7 RECT ( 24192 0 ) ( 24224 120000 ) ;
    - LAYER M7 RECT ( 24576 0 ) ( 24608 120000 ) ;
    - LAYER M7 RECT ( 24960 0 ) ( 24992 120000 ) ;
    - LAYER M7 RECT ( 25344 0 ) ( 25376 120000 ) ;
    - LAYER M7 RECT ( 25728 0 ) ( 25760 120000 ) ;
    - LAYER M7 RECT ( 26112 0 ) ( 26144 120000 ) ;
    - LAYER M7 RECT ( 26496 0 ) ( 26528 120000 ) ;
    - LAYER M7 RECT ( 26880 0 ) ( 26912 120000 ) ;
    - LAYER M7 RECT ( 27264 0 ) ( 27296 120000 ) ;
    - LAYER M7 RECT ( 27648 0 ) ( 27680 120000 ) ;
    - LAYER M7 RECT ( 28032 0 ) ( 28064 120000 ) ;
    - LAYER M7 RECT ( 28416 0 ) ( 28448 120000 ) ;
    - LAYER M7 RECT ( 28800 0 ) ( 28832 120000 ) ;
    - LAYER M7 RECT ( 29184 0 ) ( 29216 120000 ) ;
    - LAYER M7 RECT ( 29568 0 ) ( 29600 120000 ) ;
    - LAYER M7 RECT ( 29952 0 ) ( 29984 120000 ) ;
    - LAYER M7 RECT ( 30336 0 ) ( 30368 120000 ) ;
    - LAYER M7 RECT ( 30720 0 ) ( 30752 120000 ) ;
    - LAYER M7 RECT ( 31104 0 ) ( 31136 120000 ) ;
    - LAYER M7 RECT ( 31488 0 ) ( 31520 120000 ) ;
    - LAYER M7 RECT ( 31872 0 ) ( 31904 120000 ) ;
    - LAYER M7 RECT ( 32256 0 ) ( 32288 120000 ) ;
    - LAYER M7 RECT ( 32640 0 ) ( 32672 120000 ) ;
    - LAYER M7 RECT ( 33024 0 ) ( 33056 120000 ) ;
    - LAYER M7 RECT ( 33408 0 ) ( 33440 120000 ) ;
    - LAYER M7 RECT ( 33792 0 ) ( 33824 120000 ) ;
    - LAYER M7 RECT ( 34176 0 ) ( 34208 120000 ) ;
    - LAYER M7 RECT ( 34560 0 ) ( 34592 120000 ) ;
    - LAYER M7 RECT ( 34944 0 ) ( 34976 120000 ) ;
    - LAYER M7 RECT ( 35328 0 ) ( 35360 120000 ) ;
    - LAYER M7 RECT ( 35712 0 ) ( 35744 120000 ) ;
    - LAYER M7 RECT ( 36096 0 ) ( 36128 120000 ) ;
    - LAYER M7 RECT ( 36480 0 ) ( 36512 120000 ) ;
    - LAYER M7 RECT ( 36864 0 ) ( 36896 120000 ) ;
    - LAYER M7 RECT ( 37248 0 ) ( 37280 120000 ) ;
    - LAYER M7 RECT ( 37632 0 ) ( 37664 120000 ) ;
    - LAYER M7 RECT ( 38016 0 ) ( 38048 120000 ) ;
    - LAYER M7 RECT ( 38400 0 ) ( 38432 120000 ) ;
    - LAYER M7 RECT ( 38784 0 ) ( 38816 120000 ) ;
    - LAYER M7 RECT ( 39168 0 ) ( 39200 120000 ) ;
    - LAYER M7 RECT ( 39552 0 ) ( 39584 120000 ) ;
    - LAYER M7 RECT ( 39936 0 ) ( 39968 120000 ) ;
    - LAYER M7 RECT ( 40320 0 ) ( 40352 120000 ) ;
    - LAYER M7 RECT ( 40704 0 ) ( 40736 120000 ) ;
    - LAYER M7 RECT ( 41088 0 ) ( 41120 120000 ) ;
    - LAYER M7 RECT ( 41472 0 ) ( 41504 120000 ) ;
    - LAYER M7 RECT ( 41856 0 ) ( 41888 120000 ) ;
    - LAYER M7 RECT ( 42240 0 ) ( 42272 120000 ) ;
    - LAYER M7 RECT ( 42624 0 ) ( 42656 120000 ) ;
    - LAYER M7 RECT ( 43008 0 ) ( 43040 120000 ) ;
    - LAYER M7 RECT ( 43392 0 ) ( 43424 120000 ) ;
    - LAYER M7 RECT ( 43776 0 ) ( 43808 120000 ) ;
    - LAYER M7 RECT ( 44160 0 ) ( 44192 120000 ) ;
    - LAYER M7 RECT ( 44544 0 ) ( 44576 120000 ) ;
    - LAYER M7 RECT ( 44928 0 ) ( 44960 120000 ) ;
    - LAYER M7 RECT ( 45312 0 ) ( 45344 120000 ) ;
    - LAYER M7 RECT ( 45696 0 ) ( 45728 120000 ) ;
    - LAYER M7 RECT ( 46080 0 ) ( 46112 120000 ) ;
    - LAYER M7 RECT ( 46464 0 ) ( 46496 120000 ) ;
    - LAYER M7 RECT ( 46848 0 ) ( 46880 120000 ) ;
    - LAYER M7 RECT ( 47232 0 ) ( 47264 120000 ) ;
    - LAYER M7 RECT ( 47616 0 ) ( 47648 120000 ) ;
    - LAYER M7 RECT ( 48000 0 ) ( 48032 120000 ) ;
    - LAYER M7 RECT ( 48384 0 ) ( 48416 120000 ) ;
    - LAYER M7 RECT ( 48768 0 ) ( 48800 120000 ) ;
    - LAYER M7 RECT ( 49152 0 ) ( 49184 120000 ) ;
    - LAYER M7 RECT ( 49536 0 ) ( 49568 120000 ) ;
    - LAYER M7 RECT ( 49920 0 ) ( 49952 120000 ) ;
    - LAYER M7 RECT ( 50304 0 ) ( 50336 120000 ) ;
    - LAYER M7 RECT ( 50688 0 ) ( 50720 120000 ) ;
    - LAYER M7 RECT ( 51072 0 ) ( 51104 120000 ) ;
    - LAYER M7 RECT ( 51456 0 ) ( 51488 120000 ) ;
    - LAYER M7 RECT ( 51840 0 ) ( 51872 120000 ) ;
    - LAYER M7 RECT ( 52224 0 ) ( 52256 120000 ) ;
    - LAYER M7 RECT ( 52608 0 ) ( 52640 120000 ) ;
    - LAYER M7 RECT ( 52992 0 ) ( 53024 120000 ) ;
    - LAYER M7 RECT ( 53376 0 ) ( 53408 120000 ) ;
    - LAYER M7 RECT ( 53760 0 ) ( 53792 120000 ) ;
    - LAYER M7 RECT ( 54144 0 ) ( 54176 120000 ) ;
    - LAYER M7 RECT ( 54528 0 ) ( 54560 120000 ) ;
    - LAYER M7 RECT ( 54912 0 ) ( 54944 120000 ) ;
    - LAYER M7 RECT ( 55296 0 ) ( 55328 120000 ) ;
    - LAYER M7 RECT ( 55680 0 ) ( 55712 120000 ) ;
    - LAYER M7 RECT ( 56064 0 ) ( 56096 120000 ) ;
    - LAYER M7 RECT ( 56448 0 ) ( 56480 120000 ) ;
    - LAYER M7 RECT ( 56832 0 ) ( 56864 120000 ) ;
    - LAYER M7 RECT ( 57216 0 ) ( 57248 120000 ) ;
    - LAYER M7 RECT ( 57600 0 ) ( 57632 120000 ) ;
    - LAYER M7 RECT ( 57984 0 ) ( 58016 120000 ) ;
    - LAYER M7 RECT ( 58368 0 ) ( 58400 120000 ) ;
    - LAYER M7 RECT ( 58752 0 ) ( 58784 120000 ) ;
    - LAYER M7 RECT ( 59136 0 ) ( 59168 120000 ) ;
    - LAYER M7 RECT ( 59520 0 ) ( 59552 120000 ) ;
    - LAYER M7 RECT ( 59904 0 ) ( 59936 120000 ) ;
    - LAYER M7 RECT ( 60288 0 ) ( 60320 120000 ) ;
    - LAYER M7 RECT ( 60672 0 ) ( 60704 120000 ) ;
    - LAYER M7 RECT ( 61056 0 ) ( 61088 120000 ) ;
    - LAYER M7 RECT ( 61440 0 ) ( 61472 120000 ) ;
    - LAYER M7 RECT ( 61824 0 ) ( 61856 120000 ) ;
    - LAYER M7 RECT ( 62208 0 ) ( 62240 120000 ) ;
    - LAYER M7 RECT ( 62592 0 ) ( 62624 120000 ) ;
    - LAYER M7 RECT ( 62976 0 ) ( 63008 120000 ) ;
    - LAYER M7 RECT ( 63360 0 ) ( 63392 120000 ) ;
    - LAYER M7 RECT ( 63744 0 ) ( 63776 120000 ) ;
    - LAYER M7 RECT ( 64128 0 ) ( 64160 120000 ) ;
    - LAYER M7 RECT ( 64512 0 ) ( 64544 120000 ) ;
    - LAYER M7 RECT ( 64896 0 ) ( 64928 120000 ) ;
    - LAYER M7 RECT ( 65280 0 ) ( 65312 120000 ) ;
    - LAYER M7 RECT ( 65664 0 ) ( 65696 120000 ) ;
    - LAYER M7 RECT ( 66048 0 ) ( 66080 120000 ) ;
    - LAYER M7 RECT ( 66432 0 ) ( 66464 120000 ) ;
    - LAYER M7 RECT ( 66816 0 ) ( 66848 120000 ) ;
    - LAYER M7 RECT ( 67200 0 ) ( 67232 120000 ) ;
    - LAYER M7 RECT ( 67584 0 ) ( 67616 120000 ) ;
    - LAYER M7 RECT ( 67968 0 ) ( 68000 120000 ) ;
    - LAYER M7 RECT ( 68352 0 ) ( 68384 120000 ) ;
    - LAYER M7 RECT ( 68736 0 ) ( 68768 120000 ) ;
    - LAYER M7 RECT ( 69120 0 ) ( 69152 120000 ) ;
    - LAYER M7 RECT ( 69504 0 ) ( 69536 120000 ) ;
    - LAYER M7 RECT ( 69888 0 ) ( 69920 120000 ) ;
    - LAYER M7 RECT ( 70272 0 ) ( 70304 120000 ) ;
    - LAYER M7 RECT ( 70656 0 ) ( 70688 120000 ) ;
    - LAYER M7 RECT ( 71040 0 ) ( 71072 120000 ) ;
    - LAYER M7 RECT ( 71424 0 ) ( 71456 120000 ) ;
    - LAYER M7 RECT ( 71808 0 ) ( 71840 120000 ) ;
    - LAYER M7 RECT ( 72192 0 ) ( 72224 120000 ) ;
    - LAYER M7 RECT ( 72576 0 ) ( 72608 120000 ) ;
    - LAYER M7 RECT ( 72960 0 ) ( 72992 120000 ) ;
    - LAYER M7 RECT ( 73344 0 ) ( 73376 120000 ) ;
    - LAYER M7 RECT ( 73728 0 ) ( 73760 120000 ) ;
    - LAYER M7 RECT ( 74112 0 ) ( 74144 120000 ) ;
    - LAYER M7 RECT ( 74496 0 ) ( 74528 120000 ) ;
    - LAYER M7 RECT ( 74880 0 ) ( 74912 120000 ) ;
    - LAYER M7 RECT ( 75264 0 ) ( 75296 120000 ) ;
    - LAYER M7 RECT ( 75648 0 ) ( 75680 120000 ) ;
    - LAYER M7 RECT ( 76032 0 ) ( 76064 120000 ) ;
    - LAYER M7 RECT ( 76416 0 ) ( 76448 120000 ) ;
    - LAYER M7 RECT ( 76800 0 ) ( 76832 120000 ) ;
    - LAYER M7 RECT ( 77184 0 ) ( 77216 120000 ) ;
    - LAYER M7 RECT ( 77568 0 ) ( 77600 120000 ) ;
    - LAYER M7 RECT ( 77952 0 ) ( 77984 120000 ) ;
    - LAYER M7 RECT ( 78336 0 ) ( 78368 120000 ) ;
    - LAYER M7 RECT ( 78720 0 ) ( 78752 120000 ) ;
    - LAYER M7 RECT ( 79104 0 ) ( 79136 120000 ) ;
    - LAYER M7 RECT ( 79488 0 ) ( 79520 120000 ) ;
    - LAYER M7 RECT ( 79872 0 ) ( 79904 120000 ) ;
    - LAYER M7 RECT ( 80256 0 ) ( 80288 120000 ) ;
    - LAYER M7 RECT ( 80640 0 ) ( 80672 120000 ) ;
    - LAYER M7 RECT ( 81024 0 ) ( 81056 120000 ) ;
    - LAYER M7 RECT ( 81408 0 ) ( 81440 120000 ) ;
    - LAYER M7 RECT ( 81792 0 ) ( 81824 120000 ) ;
    - LAYER M7 RECT ( 82176 0 ) ( 82208 120000 ) ;
    - LAYER M7 RECT ( 82560 0 ) ( 82592 120000 ) ;
    - LAYER M7 RECT ( 82944 0 ) ( 82976 120000 ) ;
    - LAYER M7 RECT ( 83328 0 ) ( 83360 120000 ) ;
    - LAYER M7 RECT ( 83712 0 ) ( 83744 120000 ) ;
    - LAYER M7 RECT ( 84096 0 ) ( 84128 120000 ) ;
    - LAYER M7 RECT ( 84480 0 ) ( 84512 120000 ) ;
    - LAYER M7 RECT ( 84864 0 ) ( 84896 120000 ) ;
    - LAYER M7 RECT ( 85248 0 ) ( 85280 120000 ) ;
    - LAYER M7 RECT ( 85632 0 ) ( 85664 120000 ) ;
    - LAYER M7 RECT ( 86016 0 ) ( 86048 120000 ) ;
    - LAYER M7 RECT ( 86400 0 ) ( 86432 120000 ) ;
    - LAYER M7 RECT ( 86784 0 ) ( 86816 120000 ) ;
    - LAYER M7 RECT ( 87168 0 ) ( 87200 120000 ) ;
    - LAYER M7 RECT ( 87552 0 ) ( 87584 120000 ) ;
    - LAYER M7 RECT ( 87936 0 ) ( 87968 120000 ) ;
    - LAYER M7 RECT ( 88320 0 ) ( 88352 120000 ) ;
    - LAYER M7 RECT ( 88704 0 ) ( 88736 120000 ) ;
    - LAYER M7 RECT ( 89088 0 ) ( 89120 120000 ) ;
    - LAYER M7 RECT ( 89472 0 ) ( 89504 120000 ) ;
    - LAYER M7 RECT ( 89856 0 ) ( 89888 120000 ) ;
    - LAYER M7 RECT ( 90240 0 ) ( 90272 120000 ) ;
    - LAYER M7 RECT ( 90624 0 ) ( 90656 120000 ) ;
    - LAYER M7 RECT ( 91008 0 ) ( 91040 120000 ) ;
    - LAYER M7 RECT ( 91392 0 ) ( 91424 120000 ) ;
    - LAYER M7 RECT ( 91776 0 ) ( 91808 120000 ) ;
    - LAYER M7 RECT ( 92160 0 ) ( 92192 120000 ) ;
    - LAYER M7 RECT ( 92544 0 ) ( 92576 120000 ) ;
    - LAYER M7 RECT ( 92928 0 ) ( 92960 120000 ) ;
    - LAYER M7 RECT ( 93312 0 ) ( 93344 120000 ) ;
    - LAYER M7 RECT ( 93696 0 ) ( 93728 120000 ) ;
    - LAYER M7 RECT ( 94080 0 ) ( 94112 120000 ) ;
    - LAYER M7 RECT ( 94464 0 ) ( 94496 120000 ) ;
    - LAYER M7 RECT ( 94848 0 ) ( 94880 120000 ) ;
    - LAYER M7 RECT ( 95232 0 ) ( 95264 120000 ) ;
    - LAYER M7 RECT ( 95616 0 ) ( 95648 120000 ) ;
    - LAYER M7 RECT ( 96000 0 ) ( 96032 120000 ) ;
    - LAYER M7 RECT ( 96384 0 ) ( 96416 120000 ) ;
    - LAYER M7 RECT ( 96768 0 ) ( 96800 120000 ) ;
    - LAYER M7 RECT ( 97152 0 ) ( 97184 120000 ) ;
    - LAYER M7 RECT ( 97536 0 ) ( 97568 120000 ) ;
    - LAYER M7 RECT ( 97920 0 ) ( 97952 120000 ) ;
    - LAYER M7 RECT ( 98304 0 ) ( 98336 120000 ) ;
    - LAYER M7 RECT ( 98688 0 ) ( 98720 120000 ) ;
    - LAYER M7 RECT ( 99072 0 ) ( 99104 120000 ) ;
    - LAYER M7 RECT ( 99456 0 ) ( 99488 120000 ) ;
    - LAYER M7 RECT ( 99840 0 ) ( 99872 120000 ) ;
    - LAYER M7 RECT ( 100224 0 ) ( 100256 120000 ) ;
    - LAYER M7 RECT ( 100608 0 ) ( 100640 120000 ) ;
    - LAYER M7 RECT ( 100992 0 ) ( 101024 120000 ) ;
    - LAYER M7 RECT ( 101376 0 ) ( 101408 120000 ) ;
    - LAYER M7 RECT ( 101760 0 ) ( 101792 120000 ) ;
    - LAYER M7 RECT ( 102144 0 ) ( 102176 120000 ) ;
    - LAYER M7 RECT ( 102528 0 ) ( 102560 120000 ) ;
    - LAYER M7 RECT ( 102912 0 ) ( 102944 120000 ) ;
    - LAYER M7 RECT ( 103296 0 ) ( 103328 120000 ) ;
    - LAYER M7 RECT ( 103680 0 ) ( 103712 120000 ) ;
    - LAYER M7 RECT ( 104064 0 ) ( 104096 120000 ) ;
    - LAYER M7 RECT ( 104448 0 ) ( 104480 120000 ) ;
    - LAYER M7 RECT ( 104832 0 ) ( 104864 120000 ) ;
    - LAYER M7 RECT ( 105216 0 ) ( 105248 120000 ) ;
    - LAYER M7 RECT ( 105600 0 ) ( 105632 120000 ) ;
    - LAYER M7 RECT ( 105984 0 ) ( 106016 120000 ) ;
    - LAYER M7 RECT ( 106368 0 ) ( 106400 120000 ) ;
    - LAYER M7 RECT ( 106752 0 ) ( 106784 120000 ) ;
    - LAYER M7 RECT ( 107136 0 ) ( 107168 120000 ) ;
    - LAYER M7 RECT ( 107520 0 ) ( 107552 120000 ) ;
    - LAYER M7 RECT ( 107904 0 ) ( 107936 120000 ) ;
    - LAYER M7 RECT ( 108288 0 ) ( 108320 120000 ) ;
    - LAYER M7 RECT ( 108672 0 ) ( 108704 120000 ) ;
    - LAYER M7 RECT ( 109056 0 ) ( 109088 120000 ) ;
    - LAYER M7 RECT ( 109440 0 ) ( 109472 120000 ) ;
    - LAYER M7 RECT ( 109824 0 ) ( 109856 120000 ) ;
    - LAYER M7 RECT ( 110208 0 ) ( 110240 120000 ) ;
    - LAYER M7 RECT ( 110592 0 ) ( 110624 120000 ) ;
    - LAYER M7 RECT ( 110976 0 ) ( 111008 120000 ) ;
    - LAYER M7 RECT ( 111360 0 ) ( 111392 120000 ) ;
    - LAYER M7 RECT ( 111744 0 ) ( 111776 120000 ) ;
    - LAYER M7 RECT ( 112128 0 ) ( 112160 120000 ) ;
    - LAYER M7 RECT ( 112512 0 ) ( 112544 120000 ) ;
    - LAYER M7 RECT ( 112896 0 ) ( 112928 120000 ) ;
    - LAYER M7 RECT ( 113280 0 ) ( 113312 120000 ) ;
    - LAYER M7 RECT ( 113664 0 ) ( 113696 120000 ) ;
    - LAYER M7 RECT ( 114048 0 ) ( 114080 120000 ) ;
    - LAYER M7 RECT ( 114432 0 ) ( 114464 120000 ) ;
    - LAYER M7 RECT ( 114816 0 ) ( 114848 120000 ) ;
    - LAYER M7 RECT ( 115200 0 ) ( 115232 120000 ) ;
    - LAYER M7 RECT ( 115584 0 ) ( 115616 120000 ) ;
    - LAYER M7 RECT ( 115968 0 ) ( 116000 120000 ) ;
    - LAYER M7 RECT ( 116352 0 ) ( 116384 120000 ) ;
    - LAYER M7 RECT ( 116736 0 ) ( 116768 120000 ) ;
    - LAYER M7 RECT ( 117120 0 ) ( 117152 120000 ) ;
    - LAYER M7 RECT ( 117504 0 ) ( 117536 120000 ) ;
    - LAYER M7 RECT ( 117888 0 ) ( 117920 120000 ) ;
    - LAYER M7 RECT ( 118272 0 ) ( 118304 120000 ) ;
    - LAYER M7 RECT ( 118656 0 ) ( 118688 120000 ) ;
    - LAYER M7 RECT ( 119040 0 ) ( 119072 120000 ) ;
    - LAYER M7 RECT ( 119424 0 ) ( 119456 120000 ) ;
    - LAYER M7 RECT ( 119808 0 ) ( 119840 120000 ) ;
    - LAYER M7 RECT ( 120192 0 ) ( 120224 120000 ) ;
    - LAYER M7 RECT ( 120576 0 ) ( 120608 120000 ) ;
    - LAYER M7 RECT ( 120960 0 ) ( 120992 120000 ) ;
    - LAYER M7 RECT ( 121344 0 ) ( 121376 120000 ) ;
    - LAYER M7 RECT ( 121728 0 ) ( 121760 120000 ) ;
    - LAYER M7 RECT ( 122112 0 ) ( 122144 120000 ) ;
    - LAYER M7 RECT ( 122496 0 ) ( 122528 120000 ) ;
    - LAYER M7 RECT ( 122880 0 ) ( 122912 120000 ) ;
    - LAYER M7 RECT ( 123264 0 ) ( 123296 120000 ) ;
    - LAYER M7 RECT ( 123648 0 ) ( 123680 120000 ) ;
    - LAYER M7 RECT ( 124032 0 ) ( 124064 120000 ) ;
    - LAYER M7 RECT ( 124416 0 ) ( 124448 120000 ) ;
    - LAYER M7 RECT ( 124800 0 ) ( 124832 120000 ) ;
    - LAYER M7 RECT ( 125184 0 ) ( 125216 120000 ) ;
    - LAYER M7 RECT ( 125568 0 ) ( 125600 120000 ) ;
    - LAYER M7 RECT ( 125952 0 ) ( 125984 120000 ) ;
    - LAYER M7 RECT ( 126336 0 ) ( 126368 120000 ) ;
    - LAYER M7 RECT ( 126720 0 ) ( 126752 120000 ) ;
    - LAYER M7 RECT ( 127104 0 ) ( 127136 120000 ) ;
    - LAYER M7 RECT ( 127488 0 ) ( 127520 120000 ) ;
    - LAYER M7 RECT ( 127872 0 ) ( 127904 120000 ) ;
    - LAYER M7 RECT ( 128256 0 ) ( 128288 120000 ) ;
    - LAYER M7 RECT ( 128640 0 ) ( 128672 120000 ) ;
    - LAYER M7 RECT ( 129024 0 ) ( 129056 120000 ) ;
    - LAYER M7 RECT ( 129408 0 ) ( 129440 120000 ) ;
    - LAYER M7 RECT ( 129792 0 ) ( 129824 120000 ) ;
    - LAYER M7 RECT ( 130176 0 ) ( 130208 120000 ) ;
    - LAYER M7 RECT ( 130560 0 ) ( 130592 120000 ) ;
    - LAYER M7 RECT ( 130944 0 ) ( 130976 120000 ) ;
    - LAYER M7 RECT ( 131328 0 ) ( 131360 120000 ) ;
    - LAYER M7 RECT ( 131712 0 ) ( 131744 120000 ) ;
    - LAYER M7 RECT ( 132096 0 ) ( 132128 120000 ) ;
    - LAYER M7 RECT ( 132480 0 ) ( 132512 120000 ) ;
    - LAYER M7 RECT ( 132864 0 ) ( 132896 120000 ) ;
    - LAYER M7 RECT ( 133248 0 ) ( 133280 120000 ) ;
    - LAYER M7 RECT ( 133632 0 ) ( 133664 120000 ) ;
    - LAYER M7 RECT ( 134016 0 ) ( 134048 120000 ) ;
    - LAYER M7 RECT ( 134400 0 ) ( 134432 120000 ) ;
    - LAYER M7 RECT ( 134784 0 ) ( 134816 120000 ) ;
    - LAYER M7 RECT ( 135168 0 ) ( 135200 120000 ) ;
    - LAYER M7 RECT ( 135552 0 ) ( 135584 120000 ) ;
    - LAYER M7 RECT ( 135936 0 ) ( 135968 120000 ) ;
    - LAYER M7 RECT ( 136320 0 ) ( 136352 120000 ) ;
    - LAYER M7 RECT ( 136704 0 ) ( 136736 120000 ) ;
    - LAYER M7 RECT ( 137088 0 ) ( 137120 120000 ) ;
    - LAYER M7 RECT ( 137472 0 ) ( 137504 120000 ) ;
    - LAYER M7 RECT ( 137856 0 ) ( 137888 120000 ) ;
    - LAYER M7 RECT ( 138240 0 ) ( 138272 120000 ) ;
    - LAYER M7 RECT ( 138624 0 ) ( 138656 120000 ) ;
    - LAYER M7 RECT ( 139008 0 ) ( 139040 120000 ) ;
    - LAYER M7 RECT ( 139392 0 ) ( 139424 120000 ) ;
    - LAYER M7 RECT ( 139776 0 ) ( 139808 120000 ) ;
    - LAYER M7 RECT ( 140160 0 ) ( 140192 120000 ) ;
    - LAYER M7 RECT ( 140544 0 ) ( 140576 120000 ) ;
    - LAYER M7 RECT ( 140928 0 ) ( 140960 120000 ) ;
    - LAYER M7 RECT ( 141312 0 ) ( 141344 120000 ) ;
    - LAYER M7 RECT ( 141696 0 ) ( 141728 120000 ) ;
    - LAYER M7 RECT ( 142080 0 ) ( 142112 120000 ) ;
    - LAYER M7 RECT ( 142464 0 ) ( 142496 120000 ) ;
    - LAYER M7 RECT ( 142848 0 ) ( 142880 120000 ) ;
    - LAYER M7 RECT ( 143232 0 ) ( 143264 120000 ) ;
    - LAYER M7 RECT ( 143616 0 ) ( 143648 120000 ) ;
    - LAYER M7 RECT ( 144000 0 ) ( 144032 120000 ) ;
    - LAYER M7 RECT ( 144384 0 ) ( 144416 120000 ) ;
    - LAYER M7 RECT ( 144768 0 ) ( 144800 120000 ) ;
    - LAYER M7 RECT ( 145152 0 ) ( 145184 120000 ) ;
    - LAYER M7 RECT ( 145536 0 ) ( 145568 120000 ) ;
    - LAYER M7 RECT ( 145920 0 ) ( 145952 120000 ) ;
    - LAYER M7 RECT ( 146304 0 ) ( 146336 120000 ) ;
    - LAYER M7 RECT ( 146688 0 ) ( 146720 120000 ) ;
    - LAYER M7 RECT ( 147072 0 ) ( 147104 120000 ) ;
    - LAYER M7 RECT ( 147456 0 ) ( 147488 120000 ) ;
    - LAYER M7 RECT ( 147840 0 ) ( 147872 120000 ) ;
    - LAYER M7 RECT ( 148224 0 ) ( 148256 120000 ) ;
    - LAYER M7 RECT ( 148608 0 ) ( 148640 120000 ) ;
    - LAYER M7 RECT ( 148992 0 ) ( 149024 120000 ) ;
    - LAYER M7 RECT ( 149376 0 ) ( 149408 120000 ) ;
    - LAYER M7 RECT ( 149760 0 ) ( 149792 120000 ) ;
    - LAYER M7 RECT ( 150144 0 ) ( 150176 120000 ) ;
    - LAYER M7 RECT ( 150528 0 ) ( 150560 120000 ) ;
    - LAYER M7 RECT ( 150912 0 ) ( 150944 120000 ) ;
    - LAYER M7 RECT ( 151296 0 ) ( 151328 120000 ) ;
    - LAYER M7 RECT ( 151680 0 ) ( 151712 120000 ) ;
    - LAYER M7 RECT ( 152064 0 ) ( 152096 120000 ) ;
    - LAYER M7 RECT ( 152448 0 ) ( 152480 120000 ) ;
    - LAYER M7 RECT ( 152832 0 ) ( 152864 120000 ) ;
    - LAYER M7 RECT ( 153216 0 ) ( 153248 120000 ) ;
    - LAYER M7 RECT ( 153600 0 ) ( 153632 120000 ) ;
    - LAYER M7 RECT ( 153984 0 ) ( 154016 120000 ) ;
    - LAYER M7 RECT ( 154368 0 ) ( 154400 120000 ) ;
    - LAYER M7 RECT ( 154752 0 ) ( 154784 120000 ) ;
    - LAYER M7 RECT ( 155136 0 ) ( 155168 120000 ) ;
    - LAYER M7 RECT ( 155520 0 ) ( 155552 120000 ) ;
    - LAYER M7 RECT ( 155904 0 ) ( 155936 120000 ) ;
    - LAYER M7 RECT ( 156288 0 ) ( 156320 120000 ) ;
    - LAYER M7 RECT ( 156672 0 ) ( 156704 120000 ) ;
    - LAYER M7 RECT ( 157056 0 ) ( 157088 120000 ) ;
    - LAYER M7 RECT ( 157440 0 ) ( 157472 120000 ) ;
    - LAYER M7 RECT ( 157824 0 ) ( 157856 120000 ) ;
    - LAYER M7 RECT ( 158208 0 ) ( 158240 120000 ) ;
    - LAYER M7 RECT ( 158592 0 ) ( 158624 120000 ) ;
    - LAYER M7 RECT ( 158976 0 ) ( 159008 120000 ) ;
    - LAYER M7 RECT ( 159360 0 ) ( 159392 120000 ) ;
    - LAYER M7 RECT ( 159744 0 ) ( 159776 120000 ) ;
    - LAYER M7 RECT ( 160128 0 ) ( 160160 120000 ) ;
    - LAYER M7 RECT ( 160512 0 ) ( 160544 120000 ) ;
    - LAYER M7 RECT ( 160896 0 ) ( 160928 120000 ) ;
    - LAYER M7 RECT ( 161280 0 ) ( 161312 120000 ) ;
    - LAYER M7 RECT ( 161664 0 ) ( 161696 120000 ) ;
    - LAYER M7 RECT ( 162048 0 ) ( 162080 120000 ) ;
    - LAYER M7 RECT ( 162432 0 ) ( 162464 120000 ) ;
    - LAYER M7 RECT ( 162816 0 ) ( 162848 120000 ) ;
    - LAYER M7 RECT ( 163200 0 ) ( 163232 120000 ) ;
    - LAYER M7 RECT ( 163584 0 ) ( 163616 120000 ) ;
    - LAYER M7 RECT ( 163968 0 ) ( 164000 120000 ) ;
    - LAYER M7 RECT ( 164352 0 ) ( 164384 120000 ) ;
    - LAYER M7 RECT ( 164736 0 ) ( 164768 120000 ) ;
    - LAYER M7 RECT ( 165120 0 ) ( 165152 120000 ) ;
    - LAYER M7 RECT ( 165504 0 ) ( 165536 120000 ) ;
    - LAYER M7 RECT ( 165888 0 ) ( 165920 120000 ) ;
    - LAYER M7 RECT ( 166272 0 ) ( 166304 120000 ) ;
    - LAYER M7 RECT ( 166656 0 ) ( 166688 120000 ) ;
    - LAYER M7 RECT ( 167040 0 ) ( 167072 120000 ) ;
    - LAYER M7 RECT ( 167424 0 ) ( 167456 120000 ) ;
    - LAYER M7 RECT ( 167808 0 ) ( 167840 120000 ) ;
    - LAYER M7 RECT ( 168192 0 ) ( 168224 120000 ) ;
    - LAYER M7 RECT ( 168576 0 ) ( 168608 120000 ) ;
    - LAYER M7 RECT ( 168960 0 ) ( 168992 120000 ) ;
    - LAYER M7 RECT ( 169344 0 ) ( 169376 120000 ) ;
    - LAYER M7 RECT ( 169728 0 ) ( 169760 120000 ) ;
    - LAYER M7 RECT ( 170112 0 ) ( 170144 120000 ) ;
    - LAYER M7 RECT ( 170496 0 ) ( 170528 120000 ) ;
    - LAYER M7 RECT ( 170880 0 ) ( 170912 120000 ) ;
    - LAYER M7 RECT ( 171264 0 ) ( 171296 120000 ) ;
    - LAYER M7 RECT ( 171648 0 ) ( 171680 120000 ) ;
    - LAYER M7 RECT ( 172032 0 ) ( 172064 120000 ) ;
    - LAYER M7 RECT ( 172416 0 ) ( 172448 120000 ) ;
    - LAYER M7 RECT ( 172800 0 ) ( 172832 120000 ) ;
    - LAYER M7 RECT ( 173184 0 ) ( 173216 120000 ) ;
    - LAYER M7 RECT ( 173568 0 ) ( 173600 120000 ) ;
    - LAYER M7 RECT ( 173952 0 ) ( 173984 120000 ) ;
    - LAYER M7 RECT ( 174336 0 ) ( 174368 120000 ) ;
    - LAYER M7 RECT ( 174720 0 ) ( 174752 120000 ) ;
    - LAYER M7 RECT ( 175104 0 ) ( 175136 120000 ) ;
    - LAYER M7 RECT ( 175488 0 ) ( 175520 120000 ) ;
    - LAYER M7 RECT ( 175872 0 ) ( 175904 120000 ) ;
    - LAYER M7 RECT ( 176256 0 ) ( 176288 120000 ) ;
    - LAYER M7 RECT ( 176640 0 ) ( 176672 120000 ) ;
    - LAYER M7 RECT ( 177024 0 ) ( 177056 120000 ) ;
    - LAYER M7 RECT ( 177408 0 ) ( 177440 120000 ) ;
    - LAYER M7 RECT ( 177792 0 ) ( 177824 120000 ) ;
    - LAYER M7 RECT ( 178176 0 ) ( 178208 120000 ) ;
    - LAYER M7 RECT ( 178560 0 ) ( 178592 120000 ) ;
    - LAYER M7 RECT ( 178944 0 ) ( 178976 120000 ) ;
    - LAYER M7 RECT ( 179328 0 ) ( 179360 120000 ) ;
    - LAYER M7 RECT ( 179712 0 ) ( 179744 120000 ) ;
    - LAYER M7 RECT ( 180096 0 ) ( 180128 120000 ) ;
    - LAYER M7 RECT ( 180480 0 ) ( 180512 120000 ) ;
    - LAYER M7 RECT ( 180864 0 ) ( 180896 120000 ) ;
    - LAYER M7 RECT ( 181248 0 ) ( 181280 120000 ) ;
    - LAYER M7 RECT ( 181632 0 ) ( 181664 120000 ) ;
    - LAYER M7 RECT ( 182016 0 ) ( 182048 120000 ) ;
    - LAYER M7 RECT ( 182400 0 ) ( 182432 120000 ) ;
    - LAYER M7 RECT ( 182784 0 ) ( 182816 120000 ) ;
    - LAYER M7 RECT ( 183168 0 ) ( 183200 120000 ) ;
    - LAYER M7 RECT ( 183552 0 ) ( 183584 120000 ) ;
    - LAYER M7 RECT ( 183936 0 ) ( 183968 120000 ) ;
    - LAYER M7 RECT ( 184320 0 ) ( 184352 120000 ) ;
    - LAYER M7 RECT ( 184704 0 ) ( 184736 120000 ) ;
    - LAYER M7 RECT ( 185088 0 ) ( 185120 120000 ) ;
    - LAYER M7 RECT ( 185472 0 ) ( 185504 120000 ) ;
    - LAYER M7 RECT ( 185856 0 ) ( 185888 120000 ) ;
    - LAYER M7 RECT ( 186240 0 ) ( 186272 120000 ) ;
    - LAYER M7 RECT ( 186624 0 ) ( 186656 120000 ) ;
    - LAYER M7 RECT ( 187008 0 ) ( 187040 120000 ) ;
    - LAYER M7 RECT ( 187392 0 ) ( 187424 120000 ) ;
    - LAYER M7 RECT ( 187776 0 ) ( 187808 120000 ) ;
    - LAYER M7 RECT ( 188160 0 ) ( 188192 120000 ) ;
    - LAYER M7 RECT ( 188544 0 ) ( 188576 120000 ) ;
    - LAYER M7 RECT ( 188928 0 ) ( 188960 120000 ) ;
    - LAYER M7 RECT ( 189312 0 ) ( 189344 120000 ) ;
    - LAYER M7 RECT ( 189696 0 ) ( 189728 120000 ) ;
    - LAYER M7 RECT ( 190080 0 ) ( 190112 120000 ) ;
    - LAYER M7 RECT ( 190464 0 ) ( 190496 120000 ) ;
    - LAYER M7 RECT ( 190848 0 ) ( 190880 120000 ) ;
    - LAYER M7 RECT ( 191232 0 ) ( 191264 120000 ) ;
    - LAYER M7 RECT ( 191616 0 ) ( 191648 120000 ) ;
    - LAYER M7 RECT ( 192000 0 ) ( 192032 120000 ) ;
    - LAYER M7 RECT ( 192384 0 ) ( 192416 120000 ) ;
    - LAYER M7 RECT ( 192768 0 ) ( 192800 120000 ) ;
    - LAYER M7 RECT ( 193152 0 ) ( 193184 120000 ) ;
    - LAYER M7 RECT ( 193536 0 ) ( 193568 120000 ) ;
    - LAYER M7 RECT ( 193920 0 ) ( 193952 120000 ) ;
    - LAYER M7 RECT ( 194304 0 ) ( 194336 120000 ) ;
    - LAYER M7 RECT ( 194688 0 ) ( 194720 120000 ) ;
    - LAYER M7 RECT ( 195072 0 ) ( 195104 120000 ) ;
    - LAYER M7 RECT ( 195456 0 ) ( 195488 120000 ) ;
    - LAYER M7 RECT ( 195840 0 ) ( 195872 120000 ) ;
    - LAYER M7 RECT ( 196224 0 ) ( 196256 120000 ) ;
    - LAYER M7 RECT ( 196608 0 ) ( 196640 120000 ) ;
    - LAYER M7 RECT ( 196992 0 ) ( 197024 120000 ) ;
    - LAYER M7 RECT ( 197376 0 ) ( 197408 120000 ) ;
    - LAYER M7 RECT ( 197760 0 ) ( 197792 120000 ) ;
    - LAYER M7 RECT ( 198144 0 ) ( 198176 120000 ) ;
    - LAYER M7 RECT ( 198528 0 ) ( 198560 120000 ) ;
    - LAYER M7 RECT ( 198912 0 ) ( 198944 120000 ) ;
    - LAYER M7 RECT ( 199296 0 ) ( 199328 120000 ) ;
    - LAYER M7 RECT ( 199680 0 ) ( 199712 120000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 5776 1620 ) ( 5776 118380 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( plain_flop D ) ;
    - zero ( tie L ) ( scan_flop SE ) ( scan_flop SI ) ;
    - launch_valid ( PIN launch_valid ) ( scan_flop D ) ;
END NETS
END DESIGN
