# Bad bank floorplan for the floorplan check: the die width is a whole
# number of M5 pitches, one way is turned R180, a pin is on M4 and only
# one of four scan chains exists.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 123840 91800 ) ;
COMPONENTS 11 ;
    - g_way\[0\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 1080 2160 ) FN ;
    - g_way\[1\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 31806 2160 ) N ;
    - g_way\[2\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 50706 2160 ) FN ;
    - g_way\[3\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 81432 2160 ) N ;
    - g_way\[4\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 1080 45360 ) FN ;
    - g_way\[5\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 31806 45360 ) S ;
    - g_way\[6\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 50706 45360 ) FN ;
    - g_way\[7\].u_way_ram.u_macro fakeram_256x64 + FIXED ( 81432 45360 ) N ;
    - u_lru_ram.u_macro fakeram7_256x32 + FIXED ( 114372 2160 ) N ;
    - stage1_match\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 100008 60210 ) N ;
    - stage1_match\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 100008 60480 ) FS ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -144 ) ( 12 144 )
        + FIXED ( 100020 91656 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 100116 91656 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 100212 91656 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( stage1_match\[0\] SI ) + USE SIGNAL ;
    - chain_0_1 ( stage1_match\[0\] QN ) ( stage1_match\[1\] SI ) + USE SIGNAL ;
    - scan_out[0] ( stage1_match\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( stage1_match\[0\] D ) ( stage1_match\[1\] D ) + USE SIGNAL ;
END NETS
END DESIGN
