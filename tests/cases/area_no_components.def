VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN field_regulator ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2559840 1598940 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 5301 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 11340 FS DO 5301 BY 1 STEP 480 0 ;
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1280000 0 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
