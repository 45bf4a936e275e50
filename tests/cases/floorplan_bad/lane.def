# A lane that breaks every floorplan and scan target that the floorplan check holds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 484000 600000 ) ;
ROW ROW_0 CoreSite 2000 3780 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2000 7560 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2000 11340 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2000 15120 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 2000 460000 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
- u_sym0.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40000 470000 ) N ;
- u_sym1.u_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 40000 200000 ) FS ;
- chain_first sg13g2_sdfrbpq_1 + PLACED ( 100000 3780 ) FS ;
- u_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 120000 3780 ) FS ;
- plain_flop sg13g2_dfrbpq_1 + PLACED ( 30000 460000 ) N ;
END COMPONENTS
PINS 8 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 242000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 200000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 10000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 230000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 250000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 470000 0 ) N ;
- desc_wvalid + NET desc_wvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 300000 600000 ) N ;
- upd_valid + NET upd_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER TopMetal1 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 350000 0 ) N ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( chain_first CLK ) ( u_sync.stage1 CLK ) ( plain_flop CLK ) ;
- scan_en ( PIN scan_en ) ( chain_first SCE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) ;
- link ( chain_first Q ) ( u_sync.stage1 SCD ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1 Q ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- desc_wvalid ( PIN desc_wvalid ) ( plain_flop D ) ;
- upd_valid ( PIN upd_valid ) ( plain_flop Q ) ;
END NETS
END DESIGN
