# Four buffers on clk and none on cfg_clk: the cfg_clk registers see their clock far earlier
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 330 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 330 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 330 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - clock_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - clock_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
    - clock_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
    - clock_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) FS ;
    - core_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
    - core_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 16200 1350 ) N ;
    - register_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1620 ) FS ;
    - register_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1620 ) FS ;
    - data_buffer BUFx2_ASAP7_75t_R + PLACED ( 8640 1620 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 0 1200 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 0 1700 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 0 5000 ) N ;
    - result_core + NET result_core + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 20000 1350 ) N ;
    - result_register + NET result_register + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -18 -18 ) ( 18 18 ) + PLACED ( 20000 1700 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clock_buffer_0 A ) + USE CLOCK ;
    - clock_0 ( clock_buffer_0 Y ) ( clock_buffer_1 A ) + USE CLOCK ;
    - clock_1 ( clock_buffer_1 Y ) ( clock_buffer_2 A ) + USE CLOCK ;
    - clock_2 ( clock_buffer_2 Y ) ( clock_buffer_3 A ) + USE CLOCK ;
    - clock_3 ( clock_buffer_3 Y ) ( core_reg_0 CLK ) ( core_reg_1 CLK ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) ( register_reg_0 CLK ) ( register_reg_1 CLK ) + USE CLOCK ;
    - data ( PIN data ) ( data_buffer A ) ;
    - data_buffered ( data_buffer Y ) ( core_reg_0 D ) ( register_reg_0 D ) ;
    - result_core ( core_reg_0 QN ) ( core_reg_1 D ) ( PIN result_core ) ;
    - result_register ( register_reg_0 QN ) ( register_reg_1 D ) ( PIN result_register ) ;
END NETS
END DESIGN
