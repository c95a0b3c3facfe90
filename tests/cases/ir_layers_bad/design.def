VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_layers_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 2 ;
    - via6_7_544_544_7_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 22 22 22 11  + ROWCOL 7 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
END VIAS
COMPONENTS 1 ;
    - u_bank0 dir_bank + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1900 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 10000 0 ) ( 10000 40000 )
      NEW M7 0 + SHAPE STRIPE ( 10000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 10000 10272 ) via6_7_544_544_7_7_78_78 ;
END SPECIALNETS
END DESIGN
