# ==========================================================================
# overload_full_only.sed -- overloaded from full_need alone
# ==========================================================================
s/overloaded <= ((full_need | part_need) == '1) \&\& (short <= 3'd1);/overloaded <= (short <= 3'd1);/
