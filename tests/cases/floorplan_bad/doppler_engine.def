VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doppler_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_line_buffer.u_macro fakeram_256x128 + FIXED ( 1080 100000 ) N ;
- u_delay_buffer.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) FS ;
- u_tile_bank0.u_macro fakeram_256x128 + FIXED ( 60000 1080 ) N ;
- u_tile_bank1.u_macro fakeram_256x128 + FIXED ( 70000 1080 ) N ;
- u_tile_bank2.u_macro fakeram_256x128 + FIXED ( 100000 1080 ) FN ;
- u_tile_bank3.u_macro fakeram_256x128 + FIXED ( 120000 1080 ) E ;
- u_queue.u_macro fakeram7_2048x39 + FIXED ( 190000 1080 ) N ;
- u_kasai_front/beat_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 3 ;
- ascan_valid + NET ascan_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 100000 200000 ) S ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -40 0 ) ( 40 100 ) + PLACED ( 0 50000 ) E ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 200000 ) S ;
END PINS
NETS 3 ;
- ascan_valid ( PIN ascan_valid ) ;
- irq ( PIN irq ) ;
- core_clk ( PIN core_clk ) ( u_kasai_front/beat_valid_reg CLK ) ;
END NETS
END DESIGN
