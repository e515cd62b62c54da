VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eic_pipe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50976 129600 ) ;
COMPONENTS 3 ;
    - u_logic NAND2x1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + FIXED ( 7560 12150 ) N ;
    - spare_c00_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 7722 12150 ) N ;
END COMPONENTS
END DESIGN
