# ============================================================================
# fct_pll.lef : PLL abstract, signal pins on the south edge
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fct_pll
  CLASS BLOCK ;
  FOREIGN fct_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 28.000 BY 22.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.936 0.000 3.960 0.480 ;
    END
  END ref_clk
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.376 0.000 5.400 0.480 ;
    END
  END ref_div[0]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.816 0.000 6.840 0.480 ;
    END
  END ref_div[1]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.256 0.000 8.280 0.480 ;
    END
  END ref_div[2]
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.696 0.000 9.720 0.480 ;
    END
  END ref_div[3]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.136 0.000 11.160 0.480 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.576 0.000 12.600 0.480 ;
    END
  END fb_div[1]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.016 0.000 14.040 0.480 ;
    END
  END clk_out
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.456 0.000 15.480 0.480 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.896 0.000 16.920 0.480 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.336 0.000 18.360 0.480 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.776 0.000 19.800 0.480 ;
    END
  END fb_div[5]
  PIN fb_div[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 0.000 21.240 0.480 ;
    END
  END fb_div[6]
  PIN fb_div[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.656 0.000 22.680 0.480 ;
    END
  END fb_div[7]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.096 0.000 24.120 0.480 ;
    END
  END lock
  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 1.000 1.500 27.000 3.100 ;
        RECT 1.000 6.700 27.000 8.300 ;
        RECT 1.000 11.900 27.000 13.500 ;
        RECT 1.000 17.100 27.000 18.700 ;
    END
  END VDD_PLL
  PIN VSS_PLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 1.000 4.100 27.000 5.700 ;
        RECT 1.000 9.300 27.000 10.900 ;
        RECT 1.000 14.500 27.000 16.100 ;
        RECT 1.000 19.700 27.000 21.300 ;
    END
  END VSS_PLL
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 28.000 22.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 28.000 22.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 28.000 22.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 28.000 22.000 ;
    # M5 is blocked over the pins as well: the detailed router finds no
    # access point on a pin that sits in a gap of the obstruction
    LAYER M5 ;
      RECT 0.000 0.000 28.000 22.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 28.000 22.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 28.000 22.000 ;
  END
END fct_pll

END LIBRARY
