# check: layers
# A supply strap is drawn on Metal3.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
SPECIALNETS 1 ;
    - VDD  + USE POWER
      + ROUTED Metal3 2000 + SHAPE STRIPE ( 10000 300000 ) ( 1000000 300000 ) ;
END SPECIALNETS
END DESIGN
