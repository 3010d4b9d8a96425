# check: notch
# A buffer is placed in the notch.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
COMPONENTS 1 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 1300000 900000 ) N ;
END COMPONENTS
END DESIGN
