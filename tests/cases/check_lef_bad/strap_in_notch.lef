# check: notch. The VDD strap on TopMetal1 runs on into the notch.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO saic_eq
  FOREIGN saic_eq 0 0 ;
  CLASS BLOCK ;
  SIZE 1664 BY 1248 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1298 10 1302 1238 ;
    END
  END VDD
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  819.9 0 820.1 0.72 ;
    END
  END core_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  599.9 0 600.1 0.72 ;
    END
  END irq
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 799.9 0.72 800.1 ;
    END
  END s_axis_tvalid
  OBS
    LAYER OVERLAP ;
     POLYGON 0 0 0 1248 1081.6 1248 1081.6 686.4 1664 686.4 1664 0 ;
    LAYER Metal4 ;
     RECT  0 0 1081.6 1248 ;
     RECT  1081.6 0 1664 686.4 ;
  END
END saic_eq
END LIBRARY
