# The layout of layout.def with its placement blockage at the southwest corner: no keep-out over the core's northeast corner
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 FS DO 1772 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 57510 N DO 1772 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_stats.u_macro fakeram7_64x256 + FIXED ( 5000 5000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2052 2160 ) FS ;
    - u_regs_and AND2x2_ASAP7_75t_R + PLACED ( 2322 2160 ) FS ;
    - u_regs_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 3996 2160 ) FS ;
    - DECAP_0 DECAPx10_ASAP7_75t_R + PLACED ( 4104 2160 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 2052 57510 ) N ;
    - u_ingest_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 2322 57510 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 0 0 ) ( 30000 30000 ) ;
END BLOCKAGES
END DESIGN
