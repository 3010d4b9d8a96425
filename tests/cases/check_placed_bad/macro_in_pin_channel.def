# check: macros
# The survivor store stands 20 um in front of the pin edge of the soft store.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saic_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1248000 ) ( 1081600 1248000 ) ( 1081600 686400 ) ( 1664000 686400 ) ( 1664000 0 ) ;
COMPONENTS 2 ;
    - u_soft_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 1236960 11340 ) FS ;
    - u_surv_ram.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 1300000 150120 ) N ;
END COMPONENTS
END DESIGN
