# -----------------------------------------------------------------------------
# cts.tcl: clock trunk and tree, repair against the built tree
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
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Port buffers
# =============================================================================

# Every switching port meets a buffer of its own. scan_en is held by case
# analysis, which buffer_ports skips, and gets its tree in the repair below.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# =============================================================================
# Trunk
# =============================================================================

# The root lies in the middle of the logic column, which runs from the west
# edge of the core to the halo of the SRAM column
set core      [$block getCoreArea]
set column_x0 [um [$core xMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set column_x0 [expr {min($column_x0, [um [[$inst getBBox] xMin]])}]
    }
}
set root_x [expr {([um [$core xMin]] + $column_x0 - $macro_halo) / 2.0}]
set root_y [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]

set clock_pin [$block findBTerm clk]
set pin_box   [$clock_pin getBBox]
set pin_x     [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y     [um [$pin_box yMax]]

# One buffer at the pin and one every trunk_step up to the root. Each goes in
# after the driver of the loads' net, which keeps its name.
set steps [expr {max(1, int(ceil(($root_y - $pin_y) / $trunk_step)))}]
set loads [[$clock_pin getNet] getName]
set trunk {}
for {set k 0} {$k <= $steps} {incr k} {
    set x [expr {$pin_x + ($root_x - $pin_x) * $k / $steps}]
    set y [expr {$pin_y + ($root_y - $pin_y) * $k / $steps}]
    set buffer [insert_buffer -buffer_cell $trunk_cell -net $loads -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk [$block findInst [get_full_name $buffer]]
    if {$k == 0} {
        set loads [[[[lindex $trunk 0] findITerm X] getNet] getName]
    }
}
set root_net [[[lindex $trunk end] findITerm X] getNet]
puts [format "trunk: %d buffers from (%.1f, %.1f) to the root at (%.1f, %.1f), root net %s" \
    [llength $trunk] $pin_x $pin_y $root_x $root_y [$root_net getName]]

# The trunk keeps its places and cells, and its nets take the wide rule
detailed_placement
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst $trunk {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
    set net [[$inst findITerm A] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# =============================================================================
# Tree
# =============================================================================

# Inverters and large buffers alone keep the tree shallow. The tree builder
# balances the SRAM clock pins and the branches behind the clock gates
# against the flops. A narrow cluster keeps each leaf net on one side of an
# SRAM, since a leaf that spans one routes round it and its edges slow down.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $tree_cells -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
    -max_skew $tree_max_skew -apply_ndr $tree_ndr
report_cts

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port budgets count from the mean clock arrival, which only now is known
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
check_constraints

estimate_parasitics -placement
puts "tree: before repair"
foreach corner {slow fast} {
    report_clock_latency -corner $corner
}
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================

# scan_en is held by case analysis in both modes, so only -case_ports gives it
# a buffer tree within the fanout limit
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies
check_constraints

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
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

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
