# -----------------------------------------------------------------------------
# quad_route.tcl: global and detailed routing of the test top
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/quad_procs.tcl
set_thread_count $threads

define_corners slow fast
read_liberty -corner slow $std_lib_slow
read_liberty -corner slow $copy_lib_slow
read_liberty -corner fast $std_lib_fast
read_liberty -corner fast $copy_lib_fast
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1

# =============================================================================
# Global route
# =============================================================================

foreach {layer adjust} $quad_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -verbose -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt

# Repair on the global routes, whose edits are routed again at the end
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $quad_setup_margin
repair_quad_hold
detailed_placement
global_route -end_incremental -verbose

# Antennas on the global routes, before the wires are drawn
repair_antennas $quad_antenna_diode
check_placement

# =============================================================================
# Detailed route
# =============================================================================

detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1

detailed_route -check_only
check_antennas
check_wiring

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner fast

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
