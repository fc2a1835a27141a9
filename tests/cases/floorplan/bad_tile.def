VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smx_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 69606 98820 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1250 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1250 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - lone_buffer BUFx2_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - wr_data[0] + NET wr_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -32 -100 ) ( 32 0 ) + PLACED ( 30000 98820 ) S ;
END PINS
NETS 1 ;
    - wr_data[0] ( PIN wr_data[0] ) ( lone_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
