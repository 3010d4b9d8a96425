# check: pin_sides
# core_clk stands at the west end of the south edge, far from the middle.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 30000 360 ) N ;
END PINS
END DESIGN
