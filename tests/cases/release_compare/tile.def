VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 1 ;
    - _101_ INVx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
