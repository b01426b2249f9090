# The start with the M2 wire of n_a one pitch longer
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 2 ;
    - via2_wide + VIARULE M3_M2 + CUTSIZE 18 18  + LAYERS M2 V2 M3  + CUTSPACING 18 18  + ENCLOSURE 0 0 0 0  + ROWCOL 1 2  ;
    - VIA34_wide + RECT M3 ( -9 -30 ) ( 9 30 ) + RECT M4 ( -30 -12 ) ( 30 12 ) + RECT V3 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NONDEFAULTRULES 1 ;
    - DOUBLE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u3 NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - s1 INVx1_ASAP7_75t_R + PLACED ( 500 500 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET n_quiet + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M4 96 + SHAPE STRIPE ( 0 3600 ) ( 4000 3600 )
      NEW M4 0 + SHAPE STRIPE ( 2016 3600 ) VIA34_wide
      + RECT M2 ( 0 0 ) ( 4000 18 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M4 96 + SHAPE STRIPE ( 0 400 ) ( 4000 400 )
      NEW M4 0 + SHAPE STRIPE ( 1000 400 ) VIA34 DO 2 BY 1 STEP 96 0
      + POLYGON M3 ( 0 0 ) ( 200 0 ) ( 200 200 ) ( 100 200 ) ( 100 100 ) ( 0 100 )
      + VIA VIA12 N ( 3000 36 ) ( 3200 36 ) ;
END SPECIALNETS
NETS 4 ;
    - n_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1008 1512 ) ( 2052 * 0 )
      NEW M1 ( 1008 1512 ) VIA12
      NEW M2 ( 2016 1512 ) VIA23
      NEW M3 ( 2016 1512 ) ( * 2520 ) ;
    - n_b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M1 ( 2520 1000 ) VIA12 ( 2880 * ) VIA23 ( * 1800 ) VIA34 ( 3200 * )
      NEW M2 ( 2520 1000 ) RECT ( -20 -9 0 9 ) ;
    - n_spare ( s1 A ) ( u3 B ) + USE SIGNAL + NONDEFAULTRULE DOUBLE
      + ROUTED M3 ( 504 504 ) ( * 1008 ) via2_wide
      NEW M4 TAPER ( 504 2400 ) ( 1500 * ) VIA34 N
      NEW M2 MASK 1 ( 504 1008 ) ( 800 * ) VIRTUAL ( 900 1008 ) ( 1200 * ) ;
    - n_quiet ( PIN a ) ( u1 A ) + USE SIGNAL ;
END NETS
END DESIGN
