# tests/cases/lef_bad.lef with w_ds_valid moved up by 0.1 um: checked against lef_bad.lef as its
# reference, the drop-in comparison must find the moved pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fei
  CLASS BLOCK ;
  SIZE 20 BY 25 ;
  PIN w_ds_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.1 0.1 10.124 ;
    END
  END w_ds_valid
  PIN e_ds_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14 0.1 14.024 ;
    END
  END e_ds_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M8 ;
        RECT  9 24.9 9.032 25 ;
    END
  END irq
  PIN clk_link
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.024 0.1 ;
    END
  END clk_link
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4 2 5.6 23 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 25 ;
    LAYER M2 ;
     RECT  0 0 20 25 ;
    LAYER M3 ;
     RECT  0 0 20 25 ;
    LAYER M4 ;
     RECT  0 0 20 25 ;
    LAYER M5 ;
     RECT  0 0 20 25 ;
    LAYER M6 ;
     RECT  0 0 20 25 ;
    LAYER M7 ;
     RECT  0 0 20 25 ;
    LAYER M9 ;
     RECT  0 0 20 25 ;
  END
END fei

END LIBRARY
