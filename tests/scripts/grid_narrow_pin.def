VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_narrow_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 200000 ) ;

VIAS 1 ;
- tv2_2x2
  + RECT TopMetal1 ( -3000 -3000 ) ( 3000 3000 )
  + RECT TopVia2 ( -1430 -1430 ) ( -530 -530 )
  + RECT TopVia2 ( 530 -1430 ) ( 1430 -530 )
  + RECT TopVia2 ( -1430 530 ) ( -530 1430 )
  + RECT TopVia2 ( 530 530 ) ( 1430 1430 )
  + RECT TopMetal2 ( -3000 -3000 ) ( 3000 3000 ) ;
END VIAS

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER TopMetal2 ( -500 -500 ) ( 500 500 )
    + FIXED ( 50000 124000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
    + FIXED ( 50000 76000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED TopMetal2 24000 + SHAPE STRIPE ( 0 124000 ) ( 100000 124000 )
    NEW TopMetal1 6000 + SHAPE STRIPE ( 30000 0 ) ( 30000 200000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 30000 124000 ) tv2_2x2 ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED TopMetal2 24000 + SHAPE STRIPE ( 0 76000 ) ( 100000 76000 )
    NEW TopMetal1 6000 + SHAPE STRIPE ( 70000 0 ) ( 70000 200000 )
    NEW TopMetal1 0 + SHAPE STRIPE ( 70000 76000 ) tv2_2x2 ;
END SPECIALNETS

END DESIGN
