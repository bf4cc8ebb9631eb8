# Bad candidate for compare_lef.py, which must fail on its taller SIZE, the moved s_iq_tvalid and the missing s_iq_tready
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO clid
  FOREIGN clid 0 0 ;
  CLASS BLOCK ;
  SIZE 12.96 BY 17.55 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.904 0 5.928 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.616 0.084 8.64 ;
    END
  END rst_n
  PIN s_iq_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.512 0.084 4.536 ;
    END
  END s_iq_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2.4 0 3.6 17.28 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.4 0 9.6 17.28 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 12.96 17.28 ;
  END
END clid
END LIBRARY
