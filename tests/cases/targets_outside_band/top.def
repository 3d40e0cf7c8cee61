VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iller_pifo ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 1411200 1122000 ) ;
COMPONENTS 10 ;
    - u_slice0 pifo_slice + FIXED ( 0 561000 ) N ;
    - u_slice1 pifo_slice + FIXED ( 705600 561000 ) FN ;
    - u_slice2 pifo_slice + FIXED ( 0 0 ) FS ;
    - u_slice3 pifo_slice + FIXED ( 705600 0 ) S ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 600000 0 ) N ;
    - inverter_0 INVx1_ASAP7_75t_L + PLACED ( 600864 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 601728 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_L + PLACED ( 602592 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 603456 0 ) N ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 606912 0 ) N ;
END COMPONENTS
END DESIGN
