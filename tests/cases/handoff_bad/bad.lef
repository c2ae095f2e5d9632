# =============================================================================
# bad.lef : abstract of the small bad layout, with six faults
# =============================================================================
# The height is short by 2 um, bk_valid sits on the west edge, ring_in_valid
# is missing, pt_strobe is extra, VDD is on M8 and M3 is half obstructed.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bucket_engine
  FOREIGN bucket_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 38 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 19.988 0.084 20.012 ;
    END
  END clk
  PIN bk_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 20.988 0.084 21.012 ;
    END
  END bk_valid
  PIN pt_strobe
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 10.988 0.084 11.012 ;
    END
  END pt_strobe
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 4.2 0 5.8 40 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 14.2 0 15.8 40 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 40 ;
    LAYER M2 ;
      RECT 0 0 20 40 ;
    LAYER M3 ;
      RECT 0 0 10 40 ;
    LAYER M4 ;
      RECT 0 0 20 40 ;
    LAYER M5 ;
      RECT 0 0 20 40 ;
    LAYER M6 ;
      RECT 0 0 20 40 ;
    LAYER M7 ;
      RECT 0 0 20 40 ;
  END
END bucket_engine
END LIBRARY
