# Pins of a small block on three edges
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN itic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;

PINS 23 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + LAYER M8 ( -4000 -800 ) ( 10000 800 )
        + FIXED ( 5000 6000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -5000 ) ( 800 5000 )
        + LAYER M8 ( -4000 -800 ) ( 10000 800 )
        + FIXED ( 7000 6000 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4000 ) N ;
    - smp_ready + NET smp_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4200 ) N ;
    - smp_data[0] + NET smp_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4400 ) N ;
    - smp_data[1] + NET smp_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4600 ) N ;
    - nbr_valid + NET nbr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 4800 ) N ;
    - nbr_ready + NET nbr_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 5000 ) N ;
    - nbr_data[0] + NET nbr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -100 -12 ) ( 100 12 )
        + FIXED ( 100 5200 ) N ;
    - det_valid + NET det_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 19900 5000 ) N ;
    - det_ready + NET det_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 19900 5200 ) N ;
    - det_data[0] + NET det_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 19900 5400 ) N ;
    - det_data[1] + NET det_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 19900 5600 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8000 11900 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8200 11900 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8400 11900 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8600 11900 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 8800 11900 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9000 11900 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9200 11900 ) N ;
    - presetn + NET presetn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9400 11900 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9600 11900 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 9800 11900 ) N ;
END PINS

END DESIGN
