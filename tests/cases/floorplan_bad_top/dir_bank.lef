# Bank outline for the bad top floorplan: three pins on M5 at the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dir_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dir_bank 0 0 ;
  SIZE 122.040 BY 91.800 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 121.728 91.560 121.752 91.800 ;
    END
  END clk
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 121.824 91.560 121.848 91.800 ;
    END
  END op_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 121.920 91.560 121.944 91.800 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.500 122.040 3.044 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 122.040 91.800 ;
  END
END dir_bank
END LIBRARY
