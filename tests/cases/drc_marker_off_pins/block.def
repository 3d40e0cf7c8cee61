VERSION 5.8 ;
DESIGN pifo_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 89316 134460 ) ;
COMPONENTS 1 ;
    - u_ram0 fakeram_256x64 + FIXED ( 540 576 ) FN ;
END COMPONENTS
END DESIGN
