VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN psu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
- flop0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- nand0 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- tap0 TAPCELL_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
- fill0 FILLER_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
- flop1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- decap1 DECAPx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
- tap1 TAPCELL_ASAP7_75t_L + PLACED ( 2484 1350 ) FS ;
- fill1 FILLER_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
- flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
- nand2 NAND2x1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
- tap2 TAPCELL_ASAP7_75t_L + PLACED ( 2484 1620 ) N ;
- flop3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 1890 ) FS ;
- tap3 TAPCELL_ASAP7_75t_L + PLACED ( 2160 1890 ) FS ;
END COMPONENTS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 2700 1080 ) ( 3240 2160 ) ;
END BLOCKAGES
END DESIGN
