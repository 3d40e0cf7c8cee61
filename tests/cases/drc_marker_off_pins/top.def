VERSION 5.8 ;
DESIGN iller_pifo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 267030 272160 ) ;
COMPONENTS 1 ;
    - u_slice2 pifo_slice + FIXED ( 0 24 ) FS ;
END COMPONENTS
END DESIGN
