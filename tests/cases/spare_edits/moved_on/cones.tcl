# ==========================================================================
# cones.tcl -- two gates of one type and one spare of it in each cluster.
# The first, whose loads reach both clusters, takes the near spare; the
# second reaches only that one, so the first moves on to the far spare,
# which lies within its own reach.
# ==========================================================================

eco_cell {eco_07} NAND2x1_ASAP7_75t_L
eco_net {eco_net_07_Y}
eco_connect {eco_07} Y {eco_net_07_Y}
eco_connect {eco_07} A {a_q}
eco_connect {eco_07} B {far_q}
eco_cell {eco_08} NAND2x1_ASAP7_75t_L
eco_net {eco_net_08_Y}
eco_connect {eco_08} Y {eco_net_08_Y}
eco_connect {eco_08} A {a_q}
eco_connect {eco_08} B {b_q}
eco_drive {r_end} {D} {eco_net_07_Y}
eco_drive {r_b} {D} {eco_net_08_Y}
