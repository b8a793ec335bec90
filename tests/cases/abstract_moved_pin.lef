VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_case
  FOREIGN abstract_case 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.996 0 40.02 0.084 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  45.0 79.916 45.024 80 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.916 49.992 100 50.016 ;
    END
  END data_out
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 79.916 60.024 80 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  19.5 10 20.5 70 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  29.5 10 30.5 70 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 80 80 ;
     RECT  80 16 100 80 ;
    LAYER M2 ;
     RECT  0 0 80 80 ;
     RECT  80 16 100 80 ;
    LAYER M3 ;
     RECT  0 0 80 80 ;
     RECT  80 16 100 80 ;
    LAYER M4 ;
     RECT  0.2 0 80 80 ;
     RECT  80 16 99.8 80 ;
    LAYER M5 ;
     RECT  0 0.2 100 79.8 ;
  END
END abstract_case

END LIBRARY
