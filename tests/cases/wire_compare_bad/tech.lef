# Four metals of ASAP7's sizes, for the wire comparison's small cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER M1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M1

LAYER V1
  TYPE CUT ;
  WIDTH 0.018 ;
END V1

LAYER M2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
  PROPERTY LEF58_PITCH "
    PITCH 0.036 FIRSTLASTPITCH 0.045 ;
  " ;
END M2

LAYER V2
  TYPE CUT ;
  WIDTH 0.018 ;
END V2

LAYER M3
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.036 ;
  WIDTH 0.018 ;
END M3

LAYER V3
  TYPE CUT ;
END V3

LAYER M4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.048 ;
  WIDTH 0.024 ;
END M4

VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.009 -0.011 0.009 0.011 ;
  LAYER M2 ;
    RECT -0.014 -0.009 0.014 0.009 ;
  LAYER V1 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA12

VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.013 -0.009 0.013 0.009 ;
  LAYER M3 ;
    RECT -0.009 -0.013 0.009 0.013 ;
  LAYER V2 ;
    RECT -0.009 -0.009 0.009 0.009 ;
END VIA23

VIA VIA34 DEFAULT
  LAYER M3 ;
    RECT -0.009 -0.022 0.009 0.022 ;
  LAYER M4 ;
    RECT -0.020 -0.012 0.020 0.012 ;
  LAYER V3 ;
    RECT -0.009 -0.012 0.009 0.012 ;
END VIA34

END LIBRARY
