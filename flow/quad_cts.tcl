# -----------------------------------------------------------------------------
# quad_cts.tcl: clock tree to the four copies and repair after it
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
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# =============================================================================
# Clock tree
# =============================================================================

# The sinks are the copies' clk pins, 1,296 um apart along the south margin
clock_tree_synthesis -buf_list $quad_clock_buffers -root_buf $quad_clock_root \
    -max_skew $quad_max_skew

# Port delays now count from the tree, as sign-off reads them
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# Port buffers stay, one for each port, through every repair
set_opt_config -keep_port_buffers 1

repair_design
repair_timing -setup -setup_margin $quad_setup_margin

repair_quad_hold

detailed_placement
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_macros
check_supplies

# =============================================================================
# Clock arrivals at the copies
# =============================================================================

estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $copy_master"] -filter "name == clk"] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals $late
    puts [format "clock: %-12s latest %.3f ns, earliest %.3f ns" [get_full_name $pin] $late $early]
}
set latest   [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "clock: latency %.3f to %.3f ns, spread %.3f ns" $earliest $latest [expr {$latest - $earliest}]]

# =============================================================================
# Reports and save
# =============================================================================

report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "cells: [llength [get_cells *]] placed, of which [llength [get_cells -filter "ref_name == $copy_master"]] copies"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay min -group_path_count 10 -format end -corner slow
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
