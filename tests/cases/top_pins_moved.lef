# release 1.2's top outline and its first three pins, cut from its LEF, with clk_cpu's rectangle moved 0.096 um east
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO eic_top
  FOREIGN eic_top 0 0 ;
  CLASS BLOCK ;
  SIZE 228.744 BY 276.75 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.176 276.666 100.2 276.75 ;
    END
  END clk_core
  PIN clk_cpu
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.728 276.666 103.752 276.75 ;
    END
  END clk_cpu
  PIN cpu_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.552 276.666 105.576 276.75 ;
    END
  END cpu_tdata[0]
END eic_top

END LIBRARY
