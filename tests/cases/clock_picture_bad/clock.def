VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 7830 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 8100 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- root_buf BUFx4_ASAP7_75t_L + PLACED ( 20034 44820 ) N ;
- gate_a ICGx1_ASAP7_75t_L + PLACED ( 12042 30240 ) N ;
- buf_b BUFx2_ASAP7_75t_L + PLACED ( 28026 30240 ) N ;
- reg_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 8046 19980 ) N ;
- reg_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 16038 19980 ) N ;
- reg_2 SDFHx1_ASAP7_75t_L + PLACED ( 28026 19980 ) N ;
- sram_0 fakeram7_256x32 + PLACED ( 48000 4000 ) N ;
- pclk_inv_0 INVx2_ASAP7_75t_L + PLACED ( 40014 44820 ) N ;
- pclk_inv_1 INVx2_ASAP7_75t_L + PLACED ( 40014 35100 ) N ;
- reg_p DFFHQNx1_ASAP7_75t_L + PLACED ( 40014 25110 ) N ;
- spare_c01_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 10044 7830 ) N ;
- spare_c01_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 14040 7830 ) N ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -48 ) ( 12 0 ) + PLACED ( 20016 50000 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -48 ) ( 12 0 ) + PLACED ( 40032 50000 ) N ;
END PINS
NETS 8 ;
- clk
  ( PIN clk )
  ( root_buf A )
  + USE CLOCK ;
- clk_root
  ( root_buf Y )
  ( gate_a CLK )
  ( buf_b A )
  + USE CLOCK ;
- clk_gated
  ( gate_a GCLK )
  ( reg_0 CLK )
  ( reg_1 CLK )
  + USE CLOCK ;
- clk_leaf
  ( buf_b Y )
  ( reg_2 CLK )
  ( sram_0 clk )
  + USE CLOCK ;
- pclk
  ( PIN pclk )
  ( pclk_inv_0 A )
  + USE CLOCK ;
- pclk_middle
  ( pclk_inv_0 Y )
  ( pclk_inv_1 A )
  + USE CLOCK ;
- pclk_leaf
  ( pclk_inv_1 Y )
  ( reg_p CLK )
  + USE CLOCK ;
- spare_c01_tie_0
  ( spare_c01_tielo_0 L )
  ( spare_c01_sdfh_0 CLK )
  ( spare_c01_sdfh_0 D )
  ( spare_c01_sdfh_0 SE )
  ( spare_c01_sdfh_0 SI ) ;
END NETS
END DESIGN
