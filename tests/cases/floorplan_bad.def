VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN btb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2142 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 100170 FS DO 2142 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_table_t0_w0.u_ram fakeram7_256x34 + FIXED ( 2160 40000 ) N ;
    - u_table_t0_w1.u_ram fakeram7_256x34 + FIXED ( 20000 40000 ) E ;
    - u_meta.u_ram_lo fakeregfile_32x46 + FIXED ( 60000 10000 ) N ;
    - u_meta.u_ram_hi fakeregfile_32x46 + FIXED ( 66080 10000 ) FN ;
    - corner_flop SDFHx1_ASAP7_75t_L + PLACED ( 110000 110000 ) N ;
END COMPONENTS
PINS 3 ;
    - lkp_valid + NET lkp_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 42 60000 ) N ;
    - pred_hit + NET pred_hit + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M9 ( -42 -12 ) ( 42 12 ) + FIXED ( 60000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 119958 60000 ) N ;
END PINS
NETS 3 ;
    - lkp_valid ( PIN lkp_valid ) ;
    - pred_hit ( PIN pred_hit ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( corner_flop SI ) ;
END NETS
END DESIGN
