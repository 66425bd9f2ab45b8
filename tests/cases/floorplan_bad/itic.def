VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 19170 N DO 1800 BY 1 STEP 54 0 ;
REGIONS 1 ;
- output_queue ( 10000 20000 ) ( 30000 80000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 11 ;
- u_sample_buffer.g_sram\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 5000 20000 ) N ;
- u_sample_buffer.g_sram\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 70000 20000 ) FN ;
- chain_a SDFHx1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- chain_b SDFHx1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 8640 1350 ) FS ;
- sync_first SDFHx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
- near_macro BUFx2_ASAP7_75t_L + PLACED ( 22000 30000 ) N ;
- u_output_queue.det_last SDFHx1_ASAP7_75t_L + PLACED ( 50004 1620 ) N ;
- spare_c00_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 16200 1350 ) FS ;
- spare_c00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 16200 1080 ) N ;
- spare_c00_sdfh_1 SDFHx1_ASAP7_75t_L + PLACED ( 16200 1620 ) N ;
END COMPONENTS
PINS 10 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 99988 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 99988 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 99988 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 99988 ) N ;
- smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 40000 ) N ;
- det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M9 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 99988 ) N ;
- det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 99988 40000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 99988 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 99988 ) N ;
END PINS
NETS 12 ;
- clk ( PIN clk ) ( chain_a CLK ) ( sync_first CLK ) ( spare_c00_sdfh_1 CLK ) ;
- pclk ( PIN pclk ) ( chain_b CLK ) ( plain_flop CLK ) ;
- scan_en ( PIN scan_en ) ( chain_a SE ) ( sync_first SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_a SI ) ;
- link_ab ( chain_a QN ) ( chain_b SI ) ( near_macro A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain_b QN ) ;
- smp_valid ( PIN smp_valid ) ( chain_a D ) ( chain_b D ) ;
- det_valid ( PIN det_valid ) ( near_macro Y ) ;
- scan_in[1] ( PIN scan_in[1] ) ( sync_first SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( sync_first QN ) ;
- det_ready ( PIN det_ready ) ( sync_first D ) ;
- spare_c00_tie_0 ( spare_c00_tielo_0 L ) ( spare_c00_sdfh_0 D ) ( spare_c00_sdfh_0 SI ) ( spare_c00_sdfh_0 SE )
  ( spare_c00_sdfh_0 CLK ) ( spare_c00_sdfh_1 D ) ( spare_c00_sdfh_1 SI ) ( spare_c00_sdfh_1 SE ) ;
END NETS
GROUPS 1 ;
- output_queue u_output_queue.det_last + REGION output_queue ;
END GROUPS
END DESIGN
