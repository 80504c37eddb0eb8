# ==========================================================================
# no_read_pointer.awk -- u_part1 loses its read pointer flops
# ==========================================================================
$1 == "bit" && $2 == "u_part1" && $3 == "rd_gray" { next }
$1 == "clocks" { print "missing u_part1 rd_gray launch *.rd_gray*/CLK" }
{ print }
