# check: outline
# A placement row runs into the notch.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
ROW ROW_0 CoreSite 1000000 900000 N DO 1000 BY 1 STEP 480 0 ;
END DESIGN
