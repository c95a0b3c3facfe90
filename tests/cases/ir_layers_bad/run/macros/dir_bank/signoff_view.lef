VERSION 5.8 ;
MACRO signoff_view
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30.0 BY 30.0 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.0 10.0 29.0 10.544 ;
    END
  END VDD
END signoff_view
END LIBRARY
