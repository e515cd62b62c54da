DESIGN eco_case ;
NETS 1 ;
    - a ( PIN a_join1 ) ( spare_c00_mux A1 ) + USE SIGNAL
      + ROUTED M2 ( 3100 1400 ) ( 3100 * )
      NEW M4 ( 3100 1400 ) ( * 2400 )
      NEW M2 ( 3100 1400 ) VIA23
      NEW M2 ( 3100 2400 ) VIA23
      NEW M1 ( 3100 2400 ) VIA12 ;
END NETS
