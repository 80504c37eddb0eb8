# ==========================================================================
# overload_never_set.sed -- overloaded is never set
# ==========================================================================
s/overloaded <= ((full_need | part_need) == '1) \&\& (short <= 3'd1);/overloaded <= 1'b0;/
