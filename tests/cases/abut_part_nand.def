# in_a feeds a NAND gate instead of a buffer, so the check must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abut_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;

COMPONENTS 2 ;
  - u_in NAND2xp33_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
  - u_out BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
END COMPONENTS

PINS 2 ;
  - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 0 528 ) N ;
  - out_b + NET out_b + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M4 ( 0 0 ) ( 192 24 ) + FIXED ( 4128 1296 ) N ;
END PINS

NETS 3 ;
  - in_a ( PIN in_a ) ( u_in A ) ( u_in B ) ;
  - mid ( u_in Y ) ( u_out A ) ;
  - out_b ( PIN out_b ) ( u_out Y ) ;
END NETS

END DESIGN
