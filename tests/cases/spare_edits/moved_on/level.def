# ==========================================================================
# level.def -- the small level with its second cluster 15 um from the
# first and a release flop beyond it (moved_on case)
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

COMPONENTS 20 ;
    - clkbuf_core BUFx2_ASAP7_75t_L + PLACED ( 5000 5000 ) N ;
    - clkbuf_lane BUFx2_ASAP7_75t_L + PLACED ( 90000 90000 ) N ;
    - r_a DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 10000 ) N ;
    - r_b DFFHQNx1_ASAP7_75t_L + PLACED ( 12000 10000 ) FS ;
    - r_end DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 12000 ) N ;
    - g_old INVx1_ASAP7_75t_L + PLACED ( 13000 12000 ) N ;
    - r_far DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 12000 ) N ;
    - u_blk part_stub + FIXED ( 50000 50000 ) N ;
    - spare_c000_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 15000 15000 ) N ;
    - spare_c000_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 15500 15000 ) N ;
    - spare_c000_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 16000 15000 ) N ;
    - spare_c000_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 15000 15270 ) FS ;
    - spare_c000_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 16500 15000 ) N ;
    - spare_c001_TIELOx1_0 TIELOx1_ASAP7_75t_L + PLACED ( 30000 15000 ) N ;
    - spare_c001_NAND2x1_0 NAND2x1_ASAP7_75t_L + PLACED ( 30500 15000 ) N ;
    - spare_c001_INVx1_0 INVx1_ASAP7_75t_L + PLACED ( 31000 15000 ) N ;
    - spare_c001_SDFHx1_0 SDFHx1_ASAP7_75t_L + PLACED ( 30000 15270 ) FS ;
    - spare_c001_TIEHIx1_0 TIEHIx1_ASAP7_75t_L + PLACED ( 31500 15000 ) N ;
    - FILLER_0_0 FILLER_ASAP7_75t_R ;
END COMPONENTS

PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE CLOCK ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - out_y + NET end_q + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out + NET spare_c001_SDFHx1_0_scan_qn + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 16 ;
    - core_clk ( PIN core_clk ) ( clkbuf_core A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_core Y ) ( r_a CLK ) ( r_b CLK ) ( r_end CLK ) ( r_far CLK )
      ( spare_c000_SDFHx1_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 5100 5100 ) ( 15000 * )
      NEW M3 ( 15000 5100 ) ( * 15300 ) ;
    - lane_clk ( PIN lane_clk ) ( clkbuf_lane A ) + USE CLOCK ;
    - clknet_leaf_0_lane_clk ( clkbuf_lane Y ) ( spare_c001_SDFHx1_0 CLK ) + USE CLOCK ;
    - in_a ( PIN in_a ) ( r_a D ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( r_b D ) ( r_far D ) + USE SIGNAL ;
    - far_q ( r_far QN ) + USE SIGNAL ;
    - a_q ( r_a QN ) ( g_old A ) ( spare_c000_SDFHx1_0 SI ) + USE SIGNAL ;
    - b_q ( r_b QN ) ( u_blk d_in ) + USE SIGNAL ;
    - old_d ( g_old Y ) ( r_end D ) + USE SIGNAL ;
    - end_q ( r_end QN ) ( PIN out_y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_c000_SDFHx1_0 SE ) ( spare_c001_SDFHx1_0 SE ) + USE SIGNAL ;
    - spare_c000_low0 ( spare_c000_TIELOx1_0 L ) ( spare_c000_NAND2x1_0 A ) ( spare_c000_NAND2x1_0 B )
      ( spare_c000_INVx1_0 A ) ( spare_c000_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_c000_SDFHx1_0_scan_qn ( spare_c000_SDFHx1_0 QN ) ( spare_c001_SDFHx1_0 SI ) + USE SIGNAL ;
    - spare_c001_low0 ( spare_c001_TIELOx1_0 L ) ( spare_c001_NAND2x1_0 A ) ( spare_c001_NAND2x1_0 B )
      ( spare_c001_INVx1_0 A ) ( spare_c001_SDFHx1_0 D ) + USE SIGNAL ;
    - spare_c001_SDFHx1_0_scan_qn ( spare_c001_SDFHx1_0 QN ) ( PIN scan_out ) + USE SIGNAL ;
END NETS

END DESIGN
