# ==============================================================================
# floorplan_bad.def : queue bank that breaks the floorplan rules
# ==============================================================================
# Written by hand. The floorplan check must fail on the turned macro and the
# cell in its halo, the missing macros, the beat pin on the north edge, the
# low utilization and the unstitched scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 188136 173880 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 N DO 3404 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 172530 FS DO 3404 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3622 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 2717 STEP 64 LAYER M6 ;
TRACKS X 12 DO 3919 STEP 48 LAYER M5 ;
COMPONENTS 2 ;
- u_ram0 fakeram7_64x256 + PLACED ( 24138 1104 ) W ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 30024 35100 ) N ;
END COMPONENTS
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60012 173740 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60108 173740 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60204 173740 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60300 173740 ) N ;
- beat_in_valid + NET beat_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 90012 173740 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_flop CLK ) ;
- scan_en ( PIN scan_en ) ( u_flop SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- beat_in_valid ( PIN beat_in_valid ) ( u_flop D ) ;
END NETS
END DESIGN
