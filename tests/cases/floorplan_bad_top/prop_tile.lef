VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO prop_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.0 BY 30.0 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.000 0.300 15.024 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.700 15.000 20.000 15.024 ;
    END
  END out_valid
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 19.5 29.5 ;
  END
END prop_tile

END LIBRARY
