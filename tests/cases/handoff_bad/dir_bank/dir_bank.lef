VERSION 5.8 ;
MACRO dir_bank
  CLASS BLOCK ;
  SIZE 10.000 BY 10.000 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 1.000 9.712 1.024 10.000 ;
    END
  END clk
END dir_bank
END LIBRARY
