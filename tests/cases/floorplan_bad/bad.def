VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wildebeest_meas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 241920 161280 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 30240 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 158850 N DO 4400 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sequencer.u_map.u_macro fakeram7_128x64 + FIXED ( 22000 8640 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tone_buffer.g_channel\[0\].u_channel.g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 108000 ) N + HALO 2000 2000 2000 2000 ;
    - u_tone_buffer.g_channel\[0\].u_channel.g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 44000 99360 ) N + HALO 2000 2000 2000 2000 ;
    - u_x.shift_q SDFHx1_ASAP7_75t_R + PLACED ( 201960 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - tone_tag[0] + NET tone_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 161238 ) N ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3576 161238 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20016 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20016 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 202176 42 ) N ;
END PINS
NETS 6 ;
    - tone_tag[0] ( PIN tone_tag[0] ) + USE SIGNAL ;
    - tone_valid ( PIN tone_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_x.shift_q CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_x.shift_q SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_x.shift_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
