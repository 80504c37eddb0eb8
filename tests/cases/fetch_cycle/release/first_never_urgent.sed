# ==========================================================================
# first_never_urgent.sed -- first_urgent is never set
# ==========================================================================
s/first_urgent = (first_read < 3'(FIRST_DEPTH)) \&\& first_now_entry\[first_read\]/first_urgent = 1'b0/
s/|| first_left\[7\] || (first_left < 8'd7);/;/
