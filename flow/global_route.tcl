# -----------------------------------------------------------------------------
# global_route.tcl: global routes, repair on them, antennas and fill
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/hold.tcl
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
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# =============================================================================
# Global routes
# =============================================================================

dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "global route: before repair"
foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min
report_tns

# =============================================================================
# Repair on the global routes
# =============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# Setup is repaired here only if it is missed. On a design that met it,
# repair once sized a path 0.014 ns short and then buffered 900 nets far
# past zero; the rounds on extracted wires aim at the margin instead.
set setup_before [sta::worst_slack -max]
puts [format "global route: setup %.3f ns after design repair" $setup_before]
if {$setup_before < 0.0} {
    repair_timing -setup
}
repair_hold $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt

# =============================================================================
# Antennas and fill
# =============================================================================

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement
filler_placement $fill_cells
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -global_routing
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

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
