# ==============================================================================
# spares_bad.def : spare clusters missing from the east half
# ==============================================================================
# Written by hand. The spare check must fail on the share (one other cell),
# on the reach of every type (no cluster east of x = 33 um on a 108 um row),
# on the untied B input of spare_nand2_0_0, and on spare_flop_1_0, whose
# clock comes through a clock gate and whose SE is open.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN queue_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110160 12000 ) ;
ROW ROW_0 asap7sc7p5t 2160 1080 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 5400 N DO 1960 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 10260 N DO 1960 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- spare_inv_0_0 INVx1_ASAP7_75t_R + FIXED ( 7992 1080 ) N ;
- spare_nand2_0_0 NAND2x1_ASAP7_75t_R + FIXED ( 8154 1080 ) N ;
- spare_nor2_0_0 NOR2x1_ASAP7_75t_R + FIXED ( 8478 1080 ) N ;
- spare_and2_0_0 AND2x2_ASAP7_75t_R + FIXED ( 8802 1080 ) N ;
- spare_tie_0_0 TIELOx1_ASAP7_75t_R + FIXED ( 9126 1080 ) N ;
- spare_flop_0_0 SDFHx1_ASAP7_75t_R + FIXED ( 9288 1080 ) N ;
- spare_or2_0_0 OR2x2_ASAP7_75t_R + FIXED ( 10638 1080 ) N ;
- spare_ao22_0_0 AO22x1_ASAP7_75t_R + FIXED ( 10962 1080 ) N ;
- spare_inv_1_0 INVx1_ASAP7_75t_R + FIXED ( 30024 5400 ) N ;
- spare_nand2_1_0 NAND2x1_ASAP7_75t_R + FIXED ( 30186 5400 ) N ;
- spare_nor2_1_0 NOR2x1_ASAP7_75t_R + FIXED ( 30510 5400 ) N ;
- spare_and2_1_0 AND2x2_ASAP7_75t_R + FIXED ( 30834 5400 ) N ;
- spare_tie_1_0 TIELOx1_ASAP7_75t_R + FIXED ( 31158 5400 ) N ;
- spare_flop_1_0 SDFHx1_ASAP7_75t_R + FIXED ( 31320 5400 ) N ;
- spare_or2_1_0 OR2x2_ASAP7_75t_R + FIXED ( 32670 5400 ) N ;
- spare_ao22_1_0 AO22x1_ASAP7_75t_R + FIXED ( 32994 5400 ) N ;
- u_clock_gate ICGx1_ASAP7_75t_R + FIXED ( 30024 10260 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60012 11860 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60108 11860 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60204 11860 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 140 ) + PLACED ( 60300 11860 ) N ;
END PINS
NETS 8 ;
- spare_low_0_0 ( spare_tie_0_0 L ) ( spare_inv_0_0 A ) ( spare_nand2_0_0 A )
  ( spare_nor2_0_0 A ) ( spare_nor2_0_0 B ) ( spare_and2_0_0 A ) ( spare_and2_0_0 B )
  ( spare_or2_0_0 A ) ( spare_or2_0_0 B ) ( spare_ao22_0_0 A1 ) ( spare_ao22_0_0 A2 )
  ( spare_ao22_0_0 B1 ) ( spare_ao22_0_0 B2 ) ( spare_flop_0_0 D ) ;
- spare_low_1_0 ( spare_tie_1_0 L ) ( spare_inv_1_0 A ) ( spare_nand2_1_0 A ) ( spare_nand2_1_0 B )
  ( spare_nor2_1_0 A ) ( spare_nor2_1_0 B ) ( spare_and2_1_0 A ) ( spare_and2_1_0 B )
  ( spare_or2_1_0 A ) ( spare_or2_1_0 B ) ( spare_ao22_1_0 A1 ) ( spare_ao22_1_0 A2 )
  ( spare_ao22_1_0 B1 ) ( spare_ao22_1_0 B2 ) ( spare_flop_1_0 D ) ;
- clk ( PIN clk ) ( spare_flop_0_0 CLK ) ( u_clock_gate CLK ) ;
- gated_clk ( u_clock_gate GCLK ) ( spare_flop_1_0 CLK ) ;
- scan_en ( PIN scan_en ) ( spare_flop_0_0 SE ) ( u_clock_gate SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( spare_flop_0_0 SI ) ;
- spare_flop_0_0_scan_q ( spare_flop_0_0 QN ) ( spare_flop_1_0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( spare_flop_1_0 QN ) ;
END NETS
END DESIGN
