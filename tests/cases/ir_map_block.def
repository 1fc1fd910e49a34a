VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 12960 6480 ) FS ;
END COMPONENTS
END DESIGN
