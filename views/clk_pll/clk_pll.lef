# -----------------------------------------------------------------------------
# clk_pll.lef : PLL abstract, 30 x 24 um, pins on the east face
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO clk_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN clk_pll 0 0 ;
  SIZE 30.000 BY 24.000 ;
  SYMMETRY X Y ;

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.520 2.400 30.000 2.424 ;
    END
  END ref_clk

  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 4.320 30.000 4.344 ;
    END
  END bypass

  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 6.240 30.000 6.264 ;
    END
  END enable

  PIN divider[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 8.160 30.000 8.184 ;
    END
  END divider[0]

  PIN divider[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 10.080 30.000 10.104 ;
    END
  END divider[1]

  PIN divider[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 12.000 30.000 12.024 ;
    END
  END divider[2]

  PIN divider[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 13.920 30.000 13.944 ;
    END
  END divider[3]

  PIN divider[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 15.840 30.000 15.864 ;
    END
  END divider[4]

  PIN divider[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.520 17.760 30.000 17.784 ;
    END
  END divider[5]

  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.952 19.572 29.976 19.812 ;
    END
  END lock

  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 29.952 21.492 29.976 21.732 ;
    END
  END clk_out

  PIN VDD_PLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.500 3.328 29.000 3.872 ;
        RECT 0.500 8.128 29.000 8.672 ;
        RECT 0.500 12.928 29.000 13.472 ;
        RECT 0.500 17.728 29.000 18.272 ;
        RECT 0.500 22.528 29.000 23.072 ;
    END
  END VDD_PLL

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.500 0.928 29.000 1.472 ;
        RECT 0.500 5.728 29.000 6.272 ;
        RECT 0.500 10.528 29.000 11.072 ;
        RECT 0.500 15.328 29.000 15.872 ;
        RECT 0.500 20.128 29.000 20.672 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 24.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 29.400 24.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 29.400 24.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 24.000 ;
  END
END clk_pll

END LIBRARY
