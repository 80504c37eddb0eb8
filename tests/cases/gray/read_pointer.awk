# ==========================================================================
# read_pointer.awk -- read pointer rows copied from the write pointer
# ==========================================================================

# A report that already holds read pointer rows passes unchanged.
$1 == "missing" && $3 == "rd_gray" { next }
$1 == "bit" && $3 == "rd_gray" { found = 1 }
$1 == "clocks" || $1 == "end" { held[++count] = $0; next }
{ print }

$1 == "bit" && $3 == "wr_gray" {
    line = $0
    sub(/wr_gray /, "rd_gray ", line)
    gsub(/\.wr_gray\[/, ".rd_gray[", line)
    gsub(/u_wr_gray_sync/, "u_rd_gray_sync", line)
    copies[++copied] = line
}

END {
    if (!found) {
        for (i = 1; i <= copied; i++) print copies[i]
    }
    for (i = 1; i <= count; i++) print held[i]
}
