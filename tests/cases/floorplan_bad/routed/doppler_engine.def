VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN doppler_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 300000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 149000 N DO 3600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 298650 FS DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_tile_bank2.u_macro fakeram_256x128 + FIXED ( 50004 150000 ) FN ;
- u_tile_bank3.u_macro fakeram_256x128 + FIXED ( 50004 66000 ) FN ;
- u_tile_bank0.u_macro fakeram_256x128 + FIXED ( 100008 150000 ) N ;
- u_tile_bank1.u_macro fakeram_256x128 + FIXED ( 100008 65000 ) N ;
- scan_a SDFHx1_ASAP7_75t_L + PLACED ( 20034 20250 ) N ;
- scan_b SDFHx1_ASAP7_75t_L + PLACED ( 25002 20250 ) N ;
- scan_c SDFHx1_ASAP7_75t_L + PLACED ( 30024 20250 ) N ;
- scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 20034 30240 ) N ;
- slvt_inverter INVx1_ASAP7_75t_SL + PLACED ( 105030 149000 ) N ;
- slvt_buffer BUFx2_ASAP7_75t_SL + PLACED ( 40014 40230 ) N ;
END COMPONENTS
PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 20016 0 ) N ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 22032 0 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 0 ) ( 12 100 ) + PLACED ( 200000 50016 ) W ;
END PINS
NETS 6 ;
- scan_in[0] ( PIN scan_in[0] ) ( scan_buffer A ) ;
- scan_head ( scan_buffer Y ) ( scan_a SI ) ;
- scan_link ( scan_a QN ) ( scan_b SI ) ;
- scan_enable ( PIN scan_enable ) ( scan_a SE ) ( scan_b SE ) ( scan_c SE ) ;
- slvt_link ( slvt_inverter Y ) ( slvt_buffer A )
  + ROUTED M6 ( 60000 40032 ) ( 70000 * ) VIA67 ( * 45000 ) VIA78 ;
- irq ( PIN irq ) ( slvt_buffer Y )
  + ROUTED M4 ( 150000 50016 ) ( 199900 * ) ;
END NETS
END DESIGN
