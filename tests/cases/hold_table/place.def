# the tiny block before any repair; written by make_defs.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;
TRACKS X 9 DO 555 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 149 STEP 36 LAYER M1 ;
TRACKS X 9 DO 555 STEP 36 LAYER M2 ;
TRACKS Y 9 DO 149 STEP 36 LAYER M2 ;
TRACKS X 9 DO 555 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 149 STEP 36 LAYER M3 ;
TRACKS X 12 DO 416 STEP 48 LAYER M4 ;
TRACKS Y 12 DO 112 STEP 48 LAYER M4 ;
TRACKS X 12 DO 416 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 112 STEP 48 LAYER M5 ;
TRACKS X 16 DO 312 STEP 64 LAYER M6 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M6 ;
TRACKS X 16 DO 312 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 84 STEP 64 LAYER M7 ;
TRACKS X 116 DO 248 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 66 STEP 80 LAYER M8 ;
TRACKS X 116 DO 248 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 66 STEP 80 LAYER M9 ;
TRACKS X 116 DO 248 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 66 STEP 80 LAYER Pad ;
COMPONENTS 7 ;
    - clkbuf BUFx4f_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - third SDFHx1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
END COMPONENTS
END DESIGN
