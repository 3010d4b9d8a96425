# check: layers
# A signal net is routed on TopMetal1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
NETS 1 ;
    - n1  + USE SIGNAL
      + ROUTED TopMetal1 ( 100000 100000 ) ( 100000 400000 ) ;
END NETS
END DESIGN
