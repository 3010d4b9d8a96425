# check: notch
# A TopMetal1 supply strap runs on into the notch.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
SPECIALNETS 1 ;
    - VDD  + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1500000 11120 ) ( 1500000 1236000 ) ;
END SPECIALNETS
END DESIGN
