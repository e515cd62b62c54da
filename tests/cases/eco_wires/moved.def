VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - driver INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load NAND2x1_ASAP7_75t_R + PLACED ( 5054 1080 ) N ;
    - spare_c00_mux AO22x1_ASAP7_75t_R + FIXED ( 3000 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - a ( driver Y ) ( load A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1400 ) ( 5100 * )
      NEW M4 ( 1100 1400 ) ( 5100 * )
      NEW M1 ( 1100 1400 ) VIA12
      NEW M1 ( 5100 1400 ) VIA12 ;
END NETS
END DESIGN
