VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 382752 384480 ) ;
NETS 2 ;
    - stray_net
      + ROUTED M3 ( 300000 370000 ) ( 370000 * ) ;
    - clear_net
      + ROUTED M3 ( 10000 10000 ) ( 90000 * ) ;
END NETS
END DESIGN
