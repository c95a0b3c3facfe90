# Slice top with a wire over the sensor and a filler in its halo
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fisher_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via_m5_m6 + VIARULE M6_M5 + CUTSIZE 24 32 + LAYERS M5 V5 M6 + CUTSPACING 40 40 + ENCLOSURE 0 11 11 0 ;
END VIAS
COMPONENTS 4 ;
    - u_sensor thermal_droop_sensor + FIXED ( 100000 100000 ) N ;
    - fill_in_halo FILLERxp5_ASAP7_75t_R + PLACED ( 97000 110160 ) N ;
    - capture_flop SDFHx1_ASAP7_75t_R + PLACED ( 104000 123120 ) N ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
END COMPONENTS
NETS 3 ;
    - temp_code ( u_sensor temp[0] ) ( capture_flop D )
      + ROUTED M5 ( 105484 117880 ) ( * 125000 ) via_m5_m6
      NEW M6 ( 105484 125000 ) ( 104500 * ) VIA56 ;
    - crossing ( far_buffer Y ) ( capture_flop SI )
      + ROUTED M3 ( 90000 110000 ) ( 125000 110000 ) VIA34
      NEW M4 ( 125000 110000 ) ( * 123000 ) ;
    - over_the_top ( far_buffer A ) ( capture_flop SE )
      + ROUTED M7 ( 107000 90000 ) ( * 130000 ) ;
END NETS
END DESIGN
