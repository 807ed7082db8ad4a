VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lavenham_mcc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075200 1075200 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 2198 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 2198 BY 1 STEP 480 0 ;
PINS 2 ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 1074700 500000 ) N ;
- duc_valid + NET duc_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 1074700 502520 ) N ;
END PINS
NETS 2 ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ;
- duc_valid ( PIN duc_valid ) ;
END NETS
END DESIGN
