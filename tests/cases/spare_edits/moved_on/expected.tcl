# ==========================================================================
# expected.tcl -- edit list that the moved_on case must give
# ==========================================================================

metal_net {metal_net_07_Y}
metal_net {metal_net_08_Y}
metal_take {spare_c001_NAND2x1_0} {_07_}
metal_take {spare_c000_NAND2x1_0} {_08_}
metal_connect {spare_c001_NAND2x1_0} {Y} {metal_net_07_Y}
metal_connect {spare_c001_NAND2x1_0} {A} {a_q}
metal_connect {spare_c001_NAND2x1_0} {B} {far_q}
metal_connect {spare_c000_NAND2x1_0} {Y} {metal_net_08_Y}
metal_connect {spare_c000_NAND2x1_0} {A} {a_q}
metal_connect {spare_c000_NAND2x1_0} {B} {b_q}
metal_connect {r_end} {D} {metal_net_07_Y}
metal_connect {r_b} {D} {metal_net_08_Y}
