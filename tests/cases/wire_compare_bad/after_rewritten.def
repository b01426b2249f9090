# The start's wiring written another way: other order, split and reversed segments, a copied via
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 3 ;
    - VIA12_copy + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -14 -9 ) ( 14 9 ) + RECT M1 ( -9 11 ) ( 9 -11 ) ;
    - VIA34_wide + RECT V3 ( 9 9 ) ( -9 -9 ) + RECT M4 ( -30 -12 ) ( 30 12 ) + RECT M3 ( -9 -30 ) ( 9 30 ) ;
    - via2_wide + VIARULE M3_M2 + CUTSIZE 18 18  + LAYERS M2 V2 M3  + CUTSPACING 18 18  + ENCLOSURE 0 0 0 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - DOUBLE
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
    ;
END NONDEFAULTRULES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + RECT M2 ( 4000 18 ) ( 0 0 )
      + FIXED M4 96 + SHAPE STRIPE ( 4000 3600 ) ( 0 3600 0 )
      NEW M4 0 + SHAPE STRIPE ( 2016 3600 ) VIA34_wide ;
    - VSS ( * VSS ) + USE GROUND
      + VIA VIA12 N ( 3200 36 ) ( 3000 36 )
      + POLYGON M3 ( 200 200 ) ( 100 200 ) ( 100 100 ) ( 0 100 ) ( 0 0 ) ( 200 0 )
      + ROUTED M4 96 + SHAPE STRIPE ( 0 400 ) ( 2000 400 )
      NEW M4 96 + SHAPE STRIPE ( 2000 400 ) ( 4000 400 )
      NEW M4 0 + SHAPE STRIPE ( 1096 400 ) VIA34
      NEW M4 0 + SHAPE STRIPE ( 1000 400 ) VIA34 ;
END SPECIALNETS
NETS 4 ;
    - n_quiet ( u1 A ) ( PIN a ) + USE SIGNAL ;
    - n_spare ( u3 B ) ( s1 A ) + NONDEFAULTRULE DOUBLE + USE SIGNAL
      + ROUTED M2 MASK 1 ( 800 1008 ) ( 504 * ) VIRTUAL ( 1200 1008 ) ( 900 * )
      NEW M4 TAPER ( 1500 2400 ) ( 504 * )
      NEW M4 TAPER ( 1500 2400 ) VIA34
      NEW M3 ( 504 1008 ) ( * 504 )
      NEW M3 ( 504 1008 ) via2_wide ;
    - n_b ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 2520 1000 ) RECT ( -20 -9 0 9 )
      NEW M1 ( 2520 1000 ) VIA12 N
      NEW M2 ( 2520 1000 ) ( 2880 * )
      NEW M2 ( 2880 1000 ) VIA23
      NEW M3 ( 2880 1000 ) ( * 1800 ) VIA34 ( 3200 * ) ;
    - n_a ( u2 A ) ( u1 Y ) + USE SIGNAL
      + ROUTED M3 ( 2016 2520 ) ( * 1512 )
      NEW M2 ( 2016 1512 0 ) ( 1500 * 0 )
      NEW M2 ( 1500 1512 0 ) ( 1008 * 9 )
      NEW M2 ( 2016 1512 ) VIA23
      NEW M1 ( 1008 1512 ) VIA12_copy ;
END NETS
END DESIGN
