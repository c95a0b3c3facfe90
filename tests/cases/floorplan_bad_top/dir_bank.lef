# Bank outline for the bad top floorplan: three pins on M5 at the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO dir_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dir_bank 0 0 ;
  SIZE 139.992 BY 92.070 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 130.128 91.830 130.152 92.070 ;
    END
  END clk
  PIN op_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 130.320 91.830 130.344 92.070 ;
    END
  END op_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 130.512 91.830 130.536 92.070 ;
    END
  END res_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.500 139.992 3.044 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 139.992 92.070 ;
  END
END dir_bank
END LIBRARY
