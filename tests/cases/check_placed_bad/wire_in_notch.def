# check: notch
# A signal wire crosses the notch on Metal5.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
NETS 1 ;
    - n1  + USE SIGNAL
      + ROUTED Metal5 ( 1000000 900000 ) ( 1600000 * ) ;
END NETS
END DESIGN
