VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- fast_a INVx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- fast_b INVx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
- fast_c BUFx2_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
- slow_d INVx1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
- tap TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
