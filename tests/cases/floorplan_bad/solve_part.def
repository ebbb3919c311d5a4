# Deliberately bad partition floorplan for check-floorplan-bad: a near-row bank
# in R0, a far-row bank off the north edge, a flop inside a halo, pins off the
# south edge, in the west half and on TopMetal2, a chain of two clocks, a chain
# ending on a synchronizer first stage, a flop in no chain and one without scan_en,
# a spare island short of its mix with an untied input and a scan flop, and no
# spares at all for the lanes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solve_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1689120 933660 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3477 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 126000 N DO 3477 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 918540 FS DO 3477 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - bank0 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 132300 ) FS ;
    - bank1 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 894560 132300 ) N ;
    - bank2 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 730980 ) N ;
    - bank3 RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 894560 700000 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 400320 126000 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 1200000 11340 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 1300320 11340 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 1400160 11340 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 1500000 11340 ) N ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 1600320 11340 ) N ;
    - buffer0 sg13g2_buf_4 + PLACED ( 1100160 11340 ) N ;
    - spare_stream_0 sg13g2_nand2_1 + PLACED ( 700320 11340 ) N ;
    - spare_stream_1 sg13g2_sdfrbpq_1 + PLACED ( 710400 11340 ) N ;
    - spare_stream_tie1 sg13g2_tielo + PLACED ( 705120 11340 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1647840 0 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1649760 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1651680 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1653600 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1655520 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 1657440 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 1660000 0 ) N ;
    - sv_start + NET sv_start + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -800 ) ( 100 0 ) + PLACED ( 1500000 933660 ) N ;
    - rs_valid + NET rs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 800 ) + PLACED ( 400320 0 ) N ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop5 CLK ) ;
    - ring_clk ( PIN ring_clk ) ( buffer0 A ) ;
    - ring_clk_buffered ( buffer0 X ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ;
    - scan_en ( PIN scan_en ) ( flop0 SCE ) ( flop1 SCE ) ( flop2 SCE ) ( flop4 SCE ) ( flop5 SCE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) ;
    - link0 ( flop0 Q ) ( flop4 SCD ) ;
    - link1 ( flop4 Q ) ( flop1 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop1 Q ) ( flop3 D ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop2 SCD ) ;
    - link2 ( flop2 Q ) ( flop3 SCD ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop3 Q ) ;
    - sv_start ( PIN sv_start ) ( flop0 D ) ;
    - rs_valid ( PIN rs_valid ) ( flop5 Q ) ;
    - loose ( flop4 D ) ( flop5 SCD ) ;
    - spare_stream_tie1 ( spare_stream_tie1 L_LO ) ( spare_stream_0 A ) ;
END NETS
END DESIGN
