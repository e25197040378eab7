# Placed layout that breaks every floorplan and scan rule, for scripts/check_floorplan.py (written by hand).
# Square die, a north-row pool bank turned R0, a chain bank left movable in the bank's pin channel, a cell in
# a macro keep-out, host and back-end pins on the wrong edges, clk away from the middle of the south edge,
# scan_out[0] on M8, supply pins on M4, a signal wire on M8, mostly SLVT cells, one scan chain that mixes
# clk and reg_clk and ends on a synchronizer first stage, and no ports for the other 31 chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mqe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200016 200070 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3624 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 199530 N DO 3624 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
- u_pool/g_bank[0].u_sram/u_macro fakeram_256x128 + FIXED ( 100008 110160 ) N ;
- g_lane[0].u_chain/u_even/u_macro fakeram_256x128 + PLACED ( 80028 110160 ) FN ;
- core_flop SDFHx1_ASAP7_75t_SL + PLACED ( 20034 20250 ) N ;
- register_flop SDFHx1_ASAP7_75t_SL + PLACED ( 30024 20250 ) N ;
- sync_flop SDFHx1_ASAP7_75t_L + PLACED ( 40014 20250 ) N ;
- near_cell INVx1_ASAP7_75t_SL + PLACED ( 98010 120150 ) N ;
- output_cell INVx1_ASAP7_75t_SL + PLACED ( 50004 20250 ) N ;
END COMPONENTS
PINS 10 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 10008 0 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 120024 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 130032 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 140040 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M8 ( -12 0 ) ( 12 24 ) + PLACED ( 150048 0 ) N ;
- host_post_valid + NET host_post_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 199992 100008 ) N ;
- be_desc_valid + NET be_desc_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 100008 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M4 ( 0 0 ) ( 2000 100 ) + FIXED ( 2160 190080 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + LAYER M4 ( 0 0 ) ( 2000 100 ) + FIXED ( 2160 190350 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 160056 0 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER ;
- VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 9 ;
- clk ( PIN clk ) ( core_flop CLK ) ( sync_flop CLK ) + USE SIGNAL ;
- reg_clk ( PIN reg_clk ) ( register_flop CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( core_flop SE ) ( register_flop SE ) ( sync_flop SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( core_flop SI ) + USE SIGNAL ;
- core_q ( core_flop QN ) ( register_flop SI ) ( near_cell A ) + USE SIGNAL
  + ROUTED M8 ( 20000 20500 ) ( 30000 * ) ;
- register_q ( register_flop QN ) ( sync_flop D ) ( sync_flop SI ) + USE SIGNAL ;
- scan_out[0] ( sync_flop QN ) ( PIN scan_out[0] ) ( output_cell A ) + USE SIGNAL ;
- host_post_valid ( PIN host_post_valid ) ( core_flop D ) ( register_flop D ) + USE SIGNAL ;
- be_desc_valid ( PIN be_desc_valid ) ( output_cell Y ) + USE SIGNAL ;
END NETS
END DESIGN
