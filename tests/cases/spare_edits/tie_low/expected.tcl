# ==========================================================================
# expected.tcl -- edit list that the tie_low case must give
# ==========================================================================

metal_net {metal_net_05_Y}
metal_net {metal_net_06_Y}
metal_take {spare_c000_SDFHx1_0} {n_f}
metal_take {spare_c000_NAND2x1_0} {_05_}
metal_take {spare_c000_INVx1_0} {_06_}
metal_connect {spare_c000_NAND2x1_0} {Y} {metal_net_05_Y}
metal_connect {spare_c000_NAND2x1_0} {A} {a_q}
metal_connect {spare_c000_INVx1_0} {Y} {metal_net_06_Y}
metal_connect {spare_c000_INVx1_0} {A} {spare_c000_SDFHx1_0_scan_qn}
metal_connect {spare_c000_SDFHx1_0} {D} {metal_net_05_Y}
metal_connect {r_end} {D} {metal_net_06_Y}
