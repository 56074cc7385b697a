VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 99900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3664 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98550 FS DO 3664 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- ram0 fakeram7_64x256 + PLACED ( 10044 50490 ) N ;
- ram1 fakeram7_64x256 + PLACED ( 55026 50490 ) N ;
- ram2 fakeram7_64x256 + PLACED ( 100008 50490 ) N ;
- flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 20034 10530 ) N ;
END COMPONENTS
PINS 3 ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 199980 60036 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -12 ) ( 36 12 ) + PLACED ( 199980 61092 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 30024 36 ) N ;
END PINS
NETS 3 ;
- in_valid ( PIN in_valid ) ( flop0 D ) + USE SIGNAL ;
- out_valid ( PIN out_valid ) ( flop0 QN ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
