VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 58320 58320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 40500 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 56430 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_stats.u_s0.u_macro fakeram7_64x256 + FIXED ( 4000 4000 ) W ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 40500 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 40500 ) N ;
    - buffer0 BUFx2_ASAP7_75t_R + PLACED ( 25000 40500 ) N ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 40500 ) N ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 40000 40500 ) N ;
    - stray INVx1_ASAP7_75t_R + PLACED ( 50004 50220 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58278 55000 ) N ;
    - kv_tdata[0] + NET kv_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 58278 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58278 10000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58278 12000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58278 14000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 58278 16000 ) N ;
END PINS
BLOCKAGES 4 ;
    - LAYER M1 RECT ( 46160 46160 ) ( 58320 58320 ) ;
    - LAYER M2 RECT ( 46160 46160 ) ( 58320 58320 ) ;
    - LAYER M3 RECT ( 46160 46160 ) ( 58320 58320 ) ;
    - PLACEMENT RECT ( 46160 46160 ) ( 56160 56160 ) ;
END BLOCKAGES
NETS 9 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - chain_0 ( flop0 QN ) ( flop1 SI ) + USE SIGNAL ;
    - chain_1 ( flop1 QN ) ( buffer0 A ) + USE SIGNAL ;
    - chain_2 ( buffer0 Y ) ( flop2 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop2 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop3 SI ) + USE SIGNAL
      + ROUTED M3 TAPER ( 48000 47000 ) ( 48000 49000 ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop3 QN ) + USE SIGNAL
      + ROUTED M8 ( 20000 20000 ) ( 20000 30000 ) ;
    - kv_tdata[0] ( PIN kv_tdata[0] ) ( stray A ) + USE SIGNAL
      + ROUTED M2 ( 40000 50000 ) ( 54000 50000 ) ;
END NETS
END DESIGN
