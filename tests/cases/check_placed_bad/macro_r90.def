# check: macros
# The cross-correlation store is turned by 90 degrees.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
COMPONENTS 1 ;
    - u_xcorr_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 10080 11340 ) W ;
END COMPONENTS
END DESIGN
