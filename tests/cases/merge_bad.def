VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 3 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_way fakeram_256x64 + PLACED ( 5000 5000 ) N ;
    - u_lru fakeram7_256x32 + PLACED ( 5000 60000 ) N ;
END COMPONENTS
END DESIGN
