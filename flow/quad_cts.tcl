# -----------------------------------------------------------------------------
# quad_cts.tcl: clock tree to the four copies and repair after it
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source $::env(FLOW_HOOKS)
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

# One buffer for each copy, all four beside the clock port on the middle row
# of the south margin, which lies at the mean offset of the copies' clk pins.
# Copies 0 and 3 are thus 1,944 um of wire and one buffer from the port.
# Extraction takes a wire's resistance at its layer's default width, so the
# long wires are split between drivers rather than widened. An H-tree of two
# levels, a single root and a buffer at each pin were all slower at copy 3.
set sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} continue
    set box [[$inst findITerm clk] getBBox]
    lappend sinks [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [$inst getName]/clk]
}
set sinks [lsort -real -index 0 $sinks]
if {[llength $sinks] != 4} {
    error "clock: [llength $sinks] copy clock pins, not 4"
}

set port   [[$block findBTerm clk] getBBox]
set port_x [um [expr {([$port xMin] + [$port xMax]) / 2}]]
set tree_y [expr {$margin_south / 2.0}]
set tree {}
foreach sink $sinks {
    lassign $sink x pin
    set copy [lindex [split $pin /] 0]
    lappend tree [insert_buffer -load_pins [list $pin] -buffer_cell $quad_clock_cell \
        -location [list $port_x $tree_y] -buffer_name clock_$copy -net_name clock_$copy]
}
detailed_placement

# The tree's cells stay, and its nets get twice the width and spacing
create_ndr -name clock_wide -width *2 -spacing *2
foreach buffer $tree {
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus FIRM
    set_dont_touch [get_full_name $buffer]
    set net [[$inst findITerm X] getNet]
    assign_ndr -ndr clock_wide -net [$net getName]
    puts [format "clock: %-14s at (%.2f, %.2f) drives %s" [$inst getName] \
        {*}[lmap value [$inst getLocation] { um $value }] [$net getName]]
}

# Port delays now count from the tree, as sign-off reads them
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

# Port buffers stay, one for each port, through every repair
set_opt_config -keep_port_buffers 1

repair_quad_design
repair_timing -setup -setup_margin $quad_setup_margin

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
