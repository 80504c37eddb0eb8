# ============================================================================
# envelope_fetch.sdc -- envelope fetch alone, for its cell area
# ============================================================================
# Times in ps. Only the area is read, so the ports get a flat budget of
# about a third of the cycle.

create_clock -name core_clk -period 677.9 [get_ports clk]

set_input_delay  200 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock core_clk [all_outputs]
