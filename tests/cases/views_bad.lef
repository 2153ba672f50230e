VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO suriname_tm
  FOREIGN suriname_tm 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10.5 ;
  PIN cell_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.988 0.084 3.012 ;
    END
  END cell_data[0]
  PIN cell_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.488 0.084 2.512 ;
    END
  END cell_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 9.916 5.012 10 ;
    END
  END clk
  PIN credit_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.988 0.084 4.012 ;
    END
  END credit_valid
  PIN resp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.916 2.988 20 3.012 ;
    END
  END resp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 7 0.5 9 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 11 0.5 13 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 20 10 ;
    LAYER M2 ;
     RECT 0 0 20 10 ;
    LAYER M3 ;
     RECT 0 0 20 10 ;
    LAYER M4 ;
     RECT 0 0 20 10 ;
    LAYER M5 ;
     RECT 0 0 20 10 ;
    LAYER M6 ;
     RECT 0 0 20 10 ;
    LAYER M8 ;
     RECT 0 0 20 10 ;
    LAYER M9 ;
     RECT 0 0 20 10 ;
  END
END suriname_tm
END LIBRARY
