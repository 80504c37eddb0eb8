# ============================================================================
# bseq_part.shift.sdc -- partition constraints, scan shift mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000.0 [get_ports core_clk]
create_clock -name lane_clk -period 10000.0 [get_ports lane_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks lane_clk]
set_clock_uncertainty -hold   8 [all_clocks]

# The tester drives the two clocks independently, and no chain mixes them.
# Every path between the two passes a synchroniser and keeps its own
# set_max_delay below, which -allow_paths leaves in force.
set_clock_groups -asynchronous -allow_paths \
    -group [get_clocks core_clk] \
    -group [get_clocks lane_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held high
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# lane_clk interface
# ----------------------------------------------------------------------------

# Lane word against lane_clk at its pin. The die pin allows 1040 ps, and the
# top spends up to 40 ps in its strip buffer and wire, so 1080 ps at this pin.
# The minimum takes no credit for that path.
set_input_delay -clock lane_clk -max 1080 [get_ports lane_data*]
set_input_delay -clock lane_clk -min  240 [get_ports lane_data*]

# ----------------------------------------------------------------------------
# core_clk interface
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# These groups are registered on both sides of the boundary. The top gets 40%
# of the period (271 of 677.9 ps) between its flop and this pin, and 60% stay
# inside. The minimums take no hold credit from the top.
set core_inputs [get_ports {
    eb_pop cmd_* env_valid env_channel* env_tag* env_first env_data*
    frame_* time_*
}]
set core_outputs [get_ports {eb_count* eb_data* env_credit* stat_*}]
set_input_delay  {*}$core_outside -max 271 $core_inputs
set_input_delay  {*}$core_outside -min   0 $core_inputs
set_output_delay {*}$core_outside -max 271 $core_outputs
set_output_delay {*}$core_outside -min   0 $core_outputs

# DAC samples. The die pin allows 300 ps, and the top spends up to 40 ps in
# its strip buffer and wire, so 340 ps at this pin.
set_output_delay {*}$core_outside -max 340 [get_ports dac_sample*]
set_output_delay {*}$core_outside -min 300 [get_ports dac_sample*]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 0 runs on lane_clk, chains 1 to 7 on core_clk.
set lane_outside   [at_mean_arrival lane_clk]
set lane_scan_in   [get_ports {scan_in[0]}]
set lane_scan_out  [get_ports {scan_out[0]}]
set core_scan_in   [get_ports {
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
}]
set core_scan_out  [get_ports {
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
}]

# The die pin allows 3000 ps, and the route across the band up to 200 ps.
set_input_delay  {*}$lane_outside -max 3200 $lane_scan_in
set_input_delay  {*}$lane_outside -min    0 $lane_scan_in
set_output_delay {*}$lane_outside -max 3200 $lane_scan_out
set_output_delay {*}$lane_outside -min    0 $lane_scan_out
set_input_delay  {*}$core_outside -max 3200 $core_scan_in
set_input_delay  {*}$core_outside -min    0 $core_scan_in
set_output_delay {*}$core_outside -max 3200 $core_scan_out
set_output_delay {*}$core_outside -min    0 $core_scan_out

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# Gray write pointer into core_clk. One bit moves per write, and a 600 ps
# bound keeps the bits well inside one lane cycle of each other.
set wr_gray      [get_pins -hierarchical *.wr_gray*/CLK]
set wr_gray_sync [get_pins -hierarchical *u_wr_gray_sync.meta*/D]
set_max_delay 600 -ignore_clock_latency -from $wr_gray -to $wr_gray_sync
set_false_path -hold -from $wr_gray -to $wr_gray_sync

# Gray read pointer into lane_clk. One bit moves per pop, at most once a core
# cycle, and the 600 ps bound settles each change before the next one.
set rd_gray      [get_pins -hierarchical *.rd_gray*/CLK]
set rd_gray_sync [get_pins -hierarchical *u_rd_gray_sync.meta*/D]
set_max_delay 600 -ignore_clock_latency -from $rd_gray -to $rd_gray_sync
set_false_path -hold -from $rd_gray -to $rd_gray_sync

# Buffer slots read into the core_clk head register. A slot is read only
# after its write has come through the synchronised write pointer, two core
# cycles after the 600 ps bound has settled it, and it is written again only
# after the read has come back through the synchronised read pointer.
set head [get_pins -hierarchical *.eb_data*/D]
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk] -to $head
set_false_path -hold -from [get_clocks lane_clk] -to $head

# Reset state of each side of the buffer into the other, and the deframer
# lock flag and the buffer's overflow flag into core_clk, each through a
# synchroniser
set lane_state_sync [get_pins -hierarchical {
    *u_lane_rst_sync.meta*/D *u_lane_side_sync.meta*/D *u_lock_sync.meta*/D
    *u_overflow_sync.meta*/D
}]
set core_state_sync [get_pins -hierarchical *u_core_rst_sync.meta*/D]
set_max_delay 600 -ignore_clock_latency -from [get_clocks lane_clk] -to $lane_state_sync
set_false_path -hold -from [get_clocks lane_clk] -to $lane_state_sync
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $core_state_sync
set_false_path -hold -from [get_clocks core_clk] -to $core_state_sync

# Lane reset, asserted asynchronously at its reset synchroniser. The top
# spends up to 40 ps of its 600 ps bound before this pin.
set_max_delay 560 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]
