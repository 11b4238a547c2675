VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pll 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN clk_ref
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.856 12.000 30.000 12.024 ;
    END
  END clk_ref
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.856 12.480 30.000 12.504 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 12.960 30.000 12.984 ;
    END
  END lock
  PIN bypass
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 13.440 30.000 13.464 ;
    END
  END bypass
  PIN divider[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 13.920 30.000 13.944 ;
    END
  END divider[0]
  PIN divider[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 14.400 30.000 14.424 ;
    END
  END divider[1]
  PIN divider[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 14.880 30.000 14.904 ;
    END
  END divider[2]
  PIN divider[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 15.360 30.000 15.384 ;
    END
  END divider[3]
  PIN divider[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 15.840 30.000 15.864 ;
    END
  END divider[4]
  PIN divider[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.856 16.320 30.000 16.344 ;
    END
  END divider[5]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.500 1.000 29.500 2.200 ;
        RECT 0.500 6.000 29.500 7.200 ;
        RECT 0.500 11.000 29.500 12.200 ;
        RECT 0.500 16.000 29.500 17.200 ;
        RECT 0.500 21.000 29.500 22.200 ;
        RECT 0.500 26.000 29.500 27.200 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.500 3.500 29.500 4.700 ;
        RECT 0.500 8.500 29.500 9.700 ;
        RECT 0.500 13.500 29.500 14.700 ;
        RECT 0.500 18.500 29.500 19.700 ;
        RECT 0.500 23.500 29.500 24.700 ;
        RECT 0.500 28.500 29.500 29.700 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END pll

END LIBRARY
