# Another run's placement: invert resized and a hold buffer added
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN glitch_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
    - invert INVx2_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - result_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold_buffer BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
END DESIGN
