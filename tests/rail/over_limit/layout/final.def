VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rail_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - rail_via_2x2 + VIARULE rail_via + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 500 500 500 500 + ROWCOL 2 2 ;
END VIAS
PINS 2 ;
    - VDD_RO + NET VDD_RO + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
      + FIXED ( 20000 198000 ) N ;
    - VSS_RO + NET VSS_RO + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER TopMetal2 ( -2000 -2000 ) ( 2000 2000 )
      + FIXED ( 40000 198000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD_RO ( PIN VDD_RO ) + USE POWER
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 20000 198000 ) ( 20000 22000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 22000 ) ( 60000 22000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 20000 22000 ) rail_via_2x2 ;
    - VSS_RO ( PIN VSS_RO ) + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 40000 198000 ) ( 40000 140000 ) ;
END SPECIALNETS
END DESIGN
