# ==========================================================================
# output_load.sed -- a spare inverter that drives a logic input
# ==========================================================================
s/ ( _101_ A )//
s/^END NETS/    - spare_c000_INVx1_0_y ( spare_c000_INVx1_0 Y ) ( _101_ A ) + USE SIGNAL ;\n&/
s/^NETS 15 ;/NETS 16 ;/
