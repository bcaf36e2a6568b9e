VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wildebeest_meas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60480 40320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 30240 FS DO 185 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 37800 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_sequencer.u_map.u_macro fakeram7_128x64 + FIXED ( 22000 8640 ) FN + HALO 2000 2000 2000 2000 ;
END COMPONENTS
PINS 4 ;
    - tone_tag[0] + NET tone_tag[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 40278 ) N ;
    - tone_valid + NET tone_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3576 40278 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20016 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 4 ;
    - tone_tag[0] ( PIN tone_tag[0] ) + USE SIGNAL ;
    - tone_valid ( PIN tone_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
