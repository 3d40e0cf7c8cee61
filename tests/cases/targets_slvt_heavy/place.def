VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pifo_slice ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 8640 ) ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 1080 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - nand_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1728 0 ) N ;
    - nand_1 NAND2xp5_ASAP7_75t_L + PLACED ( 2592 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 864 1080 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 3456 1080 ) FS ;
    - filler_0 FILLER_ASAP7_75t_L + PLACED ( 7776 0 ) N ;
END COMPONENTS
END DESIGN
