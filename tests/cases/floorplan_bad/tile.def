# A placed pau_tile that misses the floorplan targets, among them a pin on the east edge and a macro facing out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pau_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42120 28080 ) ;
ROW CORE_ROW asap7sc7p5t 1080 1080 N DO 741 BY 96 STEP 54 270 ;
COMPONENTS 5 ;
    - u_sweep.u_home_ram.u_macro fakeram7_128x64 + FIXED ( 24374 4320 ) FN ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - first_flop SDFHx1_ASAP7_75t_L + PLACED ( 5400 10800 ) N ;
    - second_flop SDFHx1_ASAP7_75t_L + PLACED ( 8100 10800 ) N ;
    - scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 10800 21600 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21060 28032 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 5412 28032 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10812 28032 ) S ;
    - force_valid + NET force_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15612 48 ) N ;
    - bcast_valid + NET bcast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 42072 14052 ) W ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( first_flop CLK ) ( second_flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SI ) + USE SIGNAL ;
    - first_scan ( first_flop QN ) ( second_flop SI ) + USE SIGNAL ;
    - second_scan ( second_flop QN ) ( scan_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
