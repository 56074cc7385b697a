# in_a is routed 0.552 um above the pin in abut_part.lef, so the abstract is stale and the check must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abut_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;

COMPONENTS 2 ;
  - u_in BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
  - u_out BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
END COMPONENTS

PINS 2 ;
  - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 0 1080 ) N ;
  - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 4128 1296 ) N ;
END PINS

NETS 3 ;
  - in_a ( PIN in_a ) ( u_in A ) ;
  - mid ( u_in Y ) ( u_out A ) ;
  - out_b ( PIN out_b ) ( u_out Y ) ;
END NETS

END DESIGN
