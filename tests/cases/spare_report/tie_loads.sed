# ==========================================================================
# tie_loads.sed -- both ties of the general cluster on one net
# ==========================================================================
/^    - spare_c000_low0 /{
    N
    N
    N
    s/ + USE SIGNAL ;\n    - spare_c000_low1 ( spare_c000_TIELOx1_1 L )//
}
s/^NETS 15 ;/NETS 14 ;/
