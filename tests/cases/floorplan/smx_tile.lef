VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO smx_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 69.984 BY 99.360 ;
  SYMMETRY X Y ;
  PIN wr_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 69.684 20.004 69.984 20.028 ;
    END
  END wr_data[0]
  PIN rd_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
      RECT 69.684 40.016 69.984 40.048 ;
    END
  END rd_data[0]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
      RECT 34.980 0.000 35.004 0.300 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
      RECT 30.009 0.000 30.027 0.300 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
      RECT 40.005 0.000 40.023 0.300 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.500 69.484 99.360 ;
  END
END smx_tile
END LIBRARY
