VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - slow_path_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - slow_path_2 INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - slow_path_3 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - slow_path_4 AO22x1_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - quiet_1 INVx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - quiet_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
