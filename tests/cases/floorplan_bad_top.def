# Bad top floorplan for the floorplan check. The die is 1.3:1, so the band
# is 30.24 um. The south-east bank stands R0, half a pitch off the M5 grid,
# and leaves a 30 um spine. The north banks stand over the south pair with
# an empty 30 um gap and no rows in it, and the north-east bank has no M7
# blockage. The request queue overlaps the south-west bank with a row in
# front of its pins, and the egress queue stands FN, unfixed, 9.64 um away.
# The spine holds cells only at its foot. An APB flop and the egress output
# flop stand in the band, and the spine group holds a bank. The sensor is 45 um from the centre with a flop in
# its halo and no M3 keep-out. apb_psel is on the south edge, clk is south
# of a bank, a row lies over a bank and the pass-through has no stage.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fisher_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 277992 213840 ) ;
ROW ROW_0 asap7sc7p5t 126090 0 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 126090 270 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 128520 49950 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 95850 FS DO 5148 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96120 N DO 5148 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 100008 45090 FS DO 100 BY 1 STEP 54 0 ;
REGIONS 2 ;
    - north_gap ( 122040 122040 ) ( 152040 213840 ) ;
    - spine ( 122040 0 ) ( 152040 91800 ) ;
END REGIONS
COMPONENTS 12 ;
    - u_bank0 dir_bank + FIXED ( 0 0 ) N ;
    - u_bank1 dir_bank + FIXED ( 152040 0 ) N ;
    - u_bank2 dir_bank + FIXED ( 0 122040 ) FS ;
    - u_bank3 dir_bank + FIXED ( 152040 122040 ) S ;
    - u_sensor thermal_droop_sensor + FIXED ( 177000 97920 ) N ;
    - u_ingress.u_request_queue.u_macro fakeregfile_128x64 + FIXED ( 120000 40000 ) S ;
    - u_egress.u_egress_queue.u_macro fakeregfile_128x64 + PLACED ( 138000 40000 ) FN ;
    - u_ingress.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 126090 0 ) N ;
    - u_egress.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 96120 ) N ;
    - u_regs.u_apb_slave.pready_reg SDFHx1_ASAP7_75t_R + PLACED ( 80000 96120 ) N ;
    - u_regs.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 140000 95850 ) FS ;
    - u_sensor_if.sample_reg SDFHx1_ASAP7_75t_R + PLACED ( 175000 96120 ) N ;
END COMPONENTS
PINS 4 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 145056 200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 100000 200 ) N ;
    - egr_valid + NET egr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -16 -200 ) ( 16 200 )
        + FIXED ( 140012 200 ) N ;
    - pt_w2e_in[0] + NET pt_w2e_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 100016 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M7 RECT ( 0 0 ) ( 122040 91800 ) ;
    - LAYER M7 RECT ( 152040 0 ) ( 274080 91800 ) ;
    - LAYER M7 RECT ( 0 122040 ) ( 122040 213840 ) ;
    - LAYER M1 RECT ( 177000 97920 ) ( 191000 115920 ) ;
    - LAYER M2 RECT ( 177000 97920 ) ( 191000 115920 ) ;
    - LAYER M4 RECT ( 177000 97920 ) ( 191000 115920 ) ;
    - LAYER M5 RECT ( 177000 97920 ) ( 191000 115632 ) ;
    - LAYER M6 RECT ( 177000 97920 ) ( 191000 115920 ) ;
    - PLACEMENT RECT ( 173000 93920 ) ( 195000 119920 ) ;
END BLOCKAGES
NETS 4 ;
    - apb_psel ( PIN apb_psel ) ( u_regs.request_reg D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_regs.request_reg CLK ) ( u_sensor_if.sample_reg CLK ) ( u_ingress.request_reg CLK )
      ( u_egress.valid_reg CLK ) + USE SIGNAL ;
    - egr_valid ( PIN egr_valid ) ( u_egress.valid_reg QN ) + USE SIGNAL ;
    - pt_w2e_in[0] ( PIN pt_w2e_in[0] ) + USE SIGNAL ;
END NETS
GROUPS 2 ;
    - north_gap u_regs.u_apb_slave.pready_reg + REGION north_gap ;
    - spine u_ingress.request_reg u_bank1 + REGION spine ;
END GROUPS
END DESIGN
