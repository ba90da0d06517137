VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345200 384500 ) ;
COMPONENTS 4 ;
    - u_tile0 grk_tile + FIXED ( 94272 6000 ) N ;
    - u_tile1 grk_tile + FIXED ( 182528 6000 ) FN ;
    - u_tile2 grk_tile + FIXED ( 94272 110000 ) N ;
    - u_tile3 grk_tile + FIXED ( 174528 102000 ) FN ;
END COMPONENTS
END DESIGN
