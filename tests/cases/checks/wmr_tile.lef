# Written by scripts/check_cases.py; edit the generator, not this file.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO wmr_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.044 BY 44.280 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.010 44.080 5.034 44.280 ;
    END
  END clk_core
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.010 44.080 6.034 44.280 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0.000 2.012 0.200 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0.000 4.012 0.200 ;
    END
  END scan_out[0]
END wmr_tile
END LIBRARY
