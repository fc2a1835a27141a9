VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smx_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 527040 527040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_tile_0 smx_tile + FIXED ( 401680 52160 ) N ;
    - u_buf_0_0.u_ram fakeram7_64x256 + FIXED ( 491664 52160 ) FN ;
    - u_buf_0_1.u_ram fakeram7_64x256 + FIXED ( 491664 104720 ) N ;
    - stray_buffer BUFx2_ASAP7_75t_L + PLACED ( 400000 400000 ) N ;
    - chain_flop SDFHx1_ASAP7_75t_L + PLACED ( 100000 10000 ) N ;
END COMPONENTS
PINS 5 ;
    - s_data[0] + NET s_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 450000 0 ) N ;
    - a_data[0] + NET a_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 100000 527040 ) S ;
    - ring_in_data[0] + NET ring_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M8 ( -40 -100 ) ( 40 0 ) + PLACED ( 300000 527040 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 20000 527040 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 30000 527040 ) S ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 263520 263520 ) ( 527040 527040 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 305000 2160 ) ( 305000 524880 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_flop SI ) + USE SIGNAL ;
    - chain_net ( chain_flop QN ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
