# ==========================================================================
# qn_load.sed -- the spare flop output also drives a logic input
# ==========================================================================
s/^\(    - data_in ( PIN data_in )\) ( _100_ B )/\1/
s/^\(    - spare_c000_SDFHx1_0_scan_qn .*\) + USE SIGNAL ;/\1 ( _100_ B ) + USE SIGNAL ;/
