VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lemur_rpd
  FOREIGN lemur_rpd 0 0 ;
  CLASS BLOCK ;
  SIZE 20.16 BY 12.96 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  10.048 0 10.08 0.07 ;
    END
  END core_clk
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  20.076 6.48 20.16 6.504 ;
    END
  END dec_valid
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.0216 LAYER M4 ;
    PORT
      LAYER M4 ;
        RECT  0 6.48 0.084 6.504 ;
    END
  END hdr_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.151 2.151 4.451 10.809 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.807 2.151 11.107 10.809 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 20.160 12.960 ;
    LAYER M2 ;
      RECT 0.000 0.000 20.160 12.960 ;
    LAYER M4 ;
      RECT 0.200 0.200 19.960 6.400 ;
      RECT 0.200 6.600 19.960 12.760 ;
    LAYER M7 ;
      RECT 0.000 2.160 20.160 2.295 ;
  END
END lemur_rpd
END LIBRARY
