# ==========================================================================
# synth.tcl -- gatesyn script for both levels
# ==========================================================================

set setup_file [lindex $argv 0]
set out_dir    [lindex $argv 1]
source flow/lib/platform.tcl
source $setup_file

set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first Liberty file sets the time unit (ps), so the SRAMs in ns go last.
foreach lib $liberty_ss {
    read_liberty $lib
}
foreach lib $sram_liberty {
    read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$sram_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

set rtl_options [list -top $design]
foreach module $synth_blackboxes {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)

# Registers must pair by name and polarity with the RTL for equivalence,
# and constant or twin registers stay so that scan sees every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $synth_reset_inputs

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Build and write
# --------------------------------------------------------------------------

# The inner stages guide the equivalence proof of the level's netlists.
synthesize -effort $synth_effort -stages $out_dir/stages
write_netlist $out_dir/$design.v
write_register_record $out_dir/$design.registers.tsv
report_results       > $out_dir/results.rpt
report_estimate      > $out_dir/estimate.rpt
report_cell_usage    > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
