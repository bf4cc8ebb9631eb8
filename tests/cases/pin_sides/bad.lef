# Hand-written test case: a clid_wide abstract one site too wide, whose pins break the side, layer, order and spacing rules
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO clid_wide
  FOREIGN clid_wide 0 0 ;
  CLASS BLOCK ;
  SIZE 176.742 BY 126.36 ;
  PIN s_iq_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.004 126.276 20.028 126.36 ;
    END
  END s_iq_tdata[0]
  PIN s_iq_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.58 126.276 20.604 126.36 ;
    END
  END s_iq_tdata[1]
  PIN s_llr_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.012 126.276 30.036 126.36 ;
    END
  END s_llr_tready
  PIN s_harq_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.008 0 88.032 0.084 ;
    END
  END s_harq_tdata[0]
  PIN s_harq_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.02 0 88.044 0.084 ;
    END
  END s_harq_tdata[1]
  PIN m_harq_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.024 0 90.048 0.084 ;
    END
  END m_harq_tready
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60 0.084 60.024 ;
    END
  END ahb_hsel
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.576 0.084 60.6 ;
    END
  END hclk
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 61.152 0.084 61.176 ;
    END
  END hresetn
  PIN m_mask_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.5 61.728 0.584 61.752 ;
    END
  END m_mask_ready
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 176.658 63.024 176.742 63.048 ;
    END
  END clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 176.658 63.6 176.742 63.624 ;
    END
  END test_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 176.658 65 176.742 65.024 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 176.658 64.4 176.742 64.424 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 19.4 0 20.6 126.36 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 176.742 126.36 ;
  END
END clid_wide
END LIBRARY
