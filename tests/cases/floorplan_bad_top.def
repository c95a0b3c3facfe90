# Bad top floorplan for the floorplan check: the die is 1.3:1, which leaves
# a 39 um band, the south-east bank stands R0 half a pitch off the M5 grid,
# the sensor is 45 um from the centre with a flop in its halo and no M3
# keep-out, apb_psel is on the south edge, and the pass-through is missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fisher_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 290088 223128 ) ;
COMPONENTS 9 ;
    - u_bank0 dir_bank + FIXED ( 0 0 ) N ;
    - u_bank1 dir_bank + FIXED ( 150120 0 ) N ;
    - u_bank2 dir_bank + FIXED ( 0 131058 ) FS ;
    - u_bank3 dir_bank + FIXED ( 150096 131058 ) S ;
    - u_sensor thermal_droop_sensor + FIXED ( 183024 102600 ) N ;
    - u_ingress.u_request_queue.u_ram fakeregfile_128x64 + FIXED ( 56646 92880 ) FN ;
    - u_egress.u_egress_queue.u_ram fakeregfile_128x64 + FIXED ( 225072 92880 ) N ;
    - u_sensor_if.sample_reg SDFHx1_ASAP7_75t_R + PLACED ( 181008 100170 ) N ;
    - u_regs.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 140000 95040 ) N ;
END COMPONENTS
PINS 2 ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 145056 200 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + FIXED ( 145184 200 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 183024 102600 ) ( 197024 120600 ) ;
    - LAYER M2 RECT ( 183024 102600 ) ( 197024 120600 ) ;
    - LAYER M4 RECT ( 183024 102600 ) ( 197024 120600 ) ;
    - LAYER M5 RECT ( 183024 102600 ) ( 197024 120312 ) ;
    - LAYER M6 RECT ( 183024 102600 ) ( 197024 120600 ) ;
    - PLACEMENT RECT ( 179024 98600 ) ( 201024 124600 ) ;
END BLOCKAGES
NETS 2 ;
    - apb_psel ( PIN apb_psel ) ( u_regs.request_reg D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_regs.request_reg CLK ) ( u_sensor_if.sample_reg CLK ) + USE SIGNAL ;
END NETS
END DESIGN
