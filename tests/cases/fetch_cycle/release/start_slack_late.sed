# ==========================================================================
# start_slack_late.sed -- a start counts to the end of the point
# ==========================================================================
s/{2'd1, 3'd1}: return 6'd12;/{2'd1, 3'd1}: return 6'd13;/
s/{2'd1, 3'd2}: return 6'd26;/{2'd1, 3'd2}: return 6'd29;/
s/{2'd1, 3'd3}: return 6'd54;/{2'd1, 3'd3}: return 6'd61;/
s/{2'd2, 3'd1}: return 6'd28;/{2'd2, 3'd1}: return 6'd29;/
s/{2'd2, 3'd2}: return 6'd58;/{2'd2, 3'd2}: return 6'd61;/
s/{2'd3, 3'd1}: return 6'd44;/{2'd3, 3'd1}: return 6'd45;/
