VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psu_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 334 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 334 BY 1 STEP 54 0 ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 19116 1350 )
    NEW M2 0 + SHAPE STRIPE ( 2160 1350 ) VIA23
    NEW M2 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 19116 2430 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1890 ) ( 19116 1890 )
    NEW M2 0 + SHAPE STRIPE ( 2160 1890 ) VIA23
    NEW M2 0 + SHAPE STRIPE ( 18036 1890 ) VIA23 ;
END SPECIALNETS
END DESIGN
