VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO olomao_lane
  CLASS BLOCK ;
  SIZE 20 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 99.616 10.024 100 ;
    END
  END core_clk
  PIN cfg_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11 99.616 11.024 100 ;
    END
  END cfg_clk
  OBS
    LAYER M1 ;
     RECT  0 0 20 100 ;
  END
END olomao_lane

END LIBRARY
