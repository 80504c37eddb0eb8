# ==========================================================================
# copy_cells.awk -- places a second copy of every logic cell
# ==========================================================================
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
{ print }
inside && $1 == "-" && $3 ~ /_ASAP7_75t_/ && $3 !~ /^(FILLER|DECAP)/ {
    line = $0
    sub(/- [^ ]+ /, "- case_copy_" NR " ", line)
    print line
}
