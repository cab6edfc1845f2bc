VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN current_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via6_7_4000_4000_2_2_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 570 570 570 570  + ROWCOL 2 2  ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 10000 90000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -10000 ) ( 10000 10000 )
        + FIXED ( 190000 110000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 90000 ) ( 104000 90000 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 100000 20000 ) ( 100000 180000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 90000 ) via6_7_4000_4000_2_2_1960_1960 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 56000 110000 ) ( 180000 110000 )
      NEW TopMetal1 8000 + SHAPE STRIPE ( 60000 20000 ) ( 60000 180000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 60000 110000 ) via6_7_4000_4000_2_2_1960_1960 ;
END SPECIALNETS
END DESIGN
