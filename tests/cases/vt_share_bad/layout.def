# Four of ten logic cells are SLVT, and the fill, decap and tap cells would hide that if they were counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 3000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - u_arb_sel NAND2xp5_ASAP7_75t_SL + PLACED ( 1350 1080 ) FS ;
    - u_arb_grant AOI21xp5_ASAP7_75t_SL + PLACED ( 1620 1080 ) FS ;
    - u_arb_ready INVx2_ASAP7_75t_SL + PLACED ( 1998 1080 ) FS ;
    - u_arb_reg DFFHQNx1_ASAP7_75t_SL + PLACED ( 2322 1080 ) FS ;
    - u_lane_add FAx1_ASAP7_75t_R + PLACED ( 3618 1080 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5130 1080 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5238 1080 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_lane_mux AO22x1_ASAP7_75t_R + PLACED ( 1350 1350 ) N ;
    - u_lane_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1998 1350 ) N ;
    - u_ingest_buf BUFx2_ASAP7_75t_L + PLACED ( 3294 1350 ) N ;
    - u_ingest_nor NOR2xp33_ASAP7_75t_L + PLACED ( 3564 1350 ) N ;
    - u_regs_tie TIELOx1_ASAP7_75t_R + PLACED ( 3888 1350 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 4104 1350 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 4428 1350 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 4536 1350 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 1080 1620 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 1188 1620 ) FS ;
END COMPONENTS
END DESIGN
