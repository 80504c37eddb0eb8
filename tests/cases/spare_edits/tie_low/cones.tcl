# ==========================================================================
# cones.tcl -- a copied gate with one input on a copied tie
# ==========================================================================

eco_flop {n_f} DFFHQNx1_ASAP7_75t_L
eco_cell {eco_05} NAND2x1_ASAP7_75t_L
eco_net {eco_net_05_Y}
eco_connect {eco_05} Y {eco_net_05_Y}
eco_connect {eco_05} A {a_q}
eco_cell {eco_07} TIELOx1_ASAP7_75t_L
eco_net {eco_net_07_L}
eco_connect {eco_07} L {eco_net_07_L}
eco_connect {eco_05} B {eco_net_07_L}
eco_net {eco_net_n_f_QN}
eco_connect {n_f} {QN} {eco_net_n_f_QN}
eco_cell {eco_06} INVx1_ASAP7_75t_L
eco_net {eco_net_06_Y}
eco_connect {eco_06} Y {eco_net_06_Y}
eco_connect {eco_06} A {eco_net_n_f_QN}
eco_drive {n_f} {D} {eco_net_05_Y}
eco_drive {r_end} {D} {eco_net_06_Y}
