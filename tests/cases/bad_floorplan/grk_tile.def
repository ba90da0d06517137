VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grk_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 84000 ) ;
ROW ROW_0 asap7sc7p5t 0 540 FS DO 3704 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 10044 540 ) FS ;
    - second_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 20034 540 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 192 )
        + PLACED ( 100020 0 ) N ;
    - rec_data[0] + NET rec_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 192 12 )
        + PLACED ( 199824 40020 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( 0 -16 ) ( 192 16 )
        + PLACED ( 0 40020 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( first_reg CLK ) ( second_reg CLK ) + USE SIGNAL ;
    - rec_data[0] ( PIN rec_data[0] ) ( first_reg D ) + USE SIGNAL ;
    - stage ( first_reg QN ) ( second_reg D ) + USE SIGNAL
      + ROUTED M6 ( 10000 20000 ) ( 20000 * ) ;
    - res_data[0] ( PIN res_data[0] ) ( second_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
