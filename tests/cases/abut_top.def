VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abut_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 4320 ) ;

COMPONENTS 2 ;
  - u_part abut_part + FIXED ( 0 2160 ) FS ;
  - u_scan BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
END COMPONENTS

PINS 3 ;
  - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 0 3768 ) N ;
  - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 4128 3000 ) N ;
  - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 0 360 ) N ;
END PINS

NETS 3 ;
  - in_a ( PIN in_a ) ( u_part in_a ) ;
  - out_b ( PIN out_b ) ( u_part out_b ) ;
  - scan_in ( PIN scan_in ) ( u_scan A ) ;
END NETS

END DESIGN
