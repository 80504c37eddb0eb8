# ============================================================================
# bseq_top.func.sdc -- die constraints, functional mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk  -period  677.9 [get_ports core_clk]
create_clock -name lane_clk0 -period 1600.0 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 1600.0 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 1600.0 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 1600.0 [get_ports lane_clk3]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 48 [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -hold   8 [all_clocks]

# Each lane clock is recovered from its own serial lane and has no fixed phase
# to core_clk or to the other lanes. It reaches only its partition, whose own
# constraints bound every crossing, so no path at this level joins two clocks
# and no clock groups are declared.

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAMs have a typical view only, so their own delays take 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held low
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Lane interfaces
# ----------------------------------------------------------------------------

# Lane words are timed against their lane clock at the pin.
set_input_delay -clock lane_clk0 -max 1040 [get_ports lane_data0*]
set_input_delay -clock lane_clk0 -min  240 [get_ports lane_data0*]
set_input_delay -clock lane_clk1 -max 1040 [get_ports lane_data1*]
set_input_delay -clock lane_clk1 -min  240 [get_ports lane_data1*]
set_input_delay -clock lane_clk2 -max 1040 [get_ports lane_data2*]
set_input_delay -clock lane_clk2 -min  240 [get_ports lane_data2*]
set_input_delay -clock lane_clk3 -max 1040 [get_ports lane_data3*]
set_input_delay -clock lane_clk3 -min  240 [get_ports lane_data3*]

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# DAC samples
set_output_delay {*}$core_outside -max 300 [get_ports dac_sample*]
set_output_delay {*}$core_outside -min 300 [get_ports dac_sample*]

# Timebase strobe
set_input_delay {*}$core_outside -max 270 [get_ports sysref]
set_input_delay {*}$core_outside -min 270 [get_ports sysref]

# Reply port
set_input_delay  {*}$core_outside -max 340 [get_ports reply_ready]
set_input_delay  {*}$core_outside -min 340 [get_ports reply_ready]
set_output_delay {*}$core_outside -max 340 [get_ports {reply_data* reply_valid}]
set_output_delay {*}$core_outside -min 340 [get_ports {reply_data* reply_valid}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 8N belongs to the lane clock of partition N, all others to core_clk.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
    if {$bit < 32 && $bit % 8 == 0} continue
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}

# Scan ports idle in this mode. They get the same 100 ps at the pin in both
# directions, which keeps them timed without an exception.
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival lane_clk$lane]
    set_input_delay  {*}$lane_outside 100 [get_ports "scan_in\[[expr {8 * $lane}]\]"]
    set_output_delay {*}$lane_outside 100 [get_ports "scan_out\[[expr {8 * $lane}]\]"]
}
set_input_delay  {*}$core_outside 100 [get_ports $core_scan_in]
set_output_delay {*}$core_outside 100 [get_ports $core_scan_out]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Resets are asserted asynchronously and released through reset
# synchronisers, so only the way up to the synchroniser is bounded. A lane
# reset goes to its partition pin and to the first stage of
# u_lane_reset_sync, which brings it into core_clk for the deskew. Release
# needs no hold check.
set resets [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]
set_max_delay 600 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
