# -----------------------------------------------------------------------------
# report.tcl: timing and limits of the final macro on extracted wires
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $threads

define_corners slow fast
read_liberty -corner slow $std_lib_slow
read_liberty -corner fast $std_lib_fast
foreach slow $sram_libs_slow fast $sram_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)_$corner.spef
}

# =============================================================================
# Reports
# =============================================================================

report_design_area
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3
