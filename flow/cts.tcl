# -----------------------------------------------------------------------------
# cts.tcl: clock trunk and tree, repair against the built tree
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/hold.tcl
source flow/scan.tcl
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

# Every register sits the same number of cells below the root: its clock
# gate, or a stand-in for one, a delay cell and a head next to it, and
# tree_levels levels of full nodes built from the sinks up, at most
# tree_cluster_size loads to a node. A clock gate that synthesis put in for
# a few registers takes the place of a node just above the leaves and drives
# a leaf of its own. The SRAM clock pins form a group of their own with one
# pin to a leaf. Gates and heads go to the middle of their loads, so that no
# branch starts far from its sinks.
source flow/clock_tree.tcl
tree_blocks $macro_halo
tree_regroup_gates $tree_leaf_span

set root_net [[[lindex $trunk end] findITerm X] getNet]
set free  {}
set srams {}
set gates {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match $clock_gate_cells [$master getName]] && ![tree_leaf_gate $iterm]} {
        lappend gates [$iterm getInst]
    } else {
        lappend free $iterm
    }
}

foreach gate $gates {
    set gated  [[$gate findITerm GCLK] getNet]
    set loads  [lmap iterm [$gated getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set points [tree_points $loads]
    set middle [tree_middle $points]
    $gate setLocation {*}$middle
    set name   clock_tree_[string map {. _ [ _ ] _ \\ {}} [regsub {\.u_cell$} [$gate getName] {}]]
    set delay  [tree_cell $gated $loads $tree_delay_cell ${name}_delay $middle delay]
    set head   [tree_cell $delay $loads $tree_head_cell ${name}_head $middle 0]
    set counts [tree_build $head $loads $tree_levels $tree_cluster_size $name $tree_branch_cell $tree_leaf_cell]
    puts "tree: [$gate getName], [llength $loads] loads, [llength [tree_expand $loads]] sinks, nodes by level $counts"
}

# Free sinks and leaf gates in as many groups as keep each node's fanout
# within tree_cluster_size, cut across the longer side. A leaf gate stands
# one level above the leaves.
set gate_count [llength [lmap iterm $free { if {![tree_leaf_gate $iterm]} continue; set iterm }]]
set above      [expr {$gate_count + int(ceil(([llength $free] - $gate_count) / pow($tree_cluster_size, 2)))}]
set groups     [expr {max(1, int(ceil($above / pow($tree_cluster_size, $tree_levels - 1))))}]
set parts      [tree_split [tree_points $free] $groups]
set trees      {}
set k 0
foreach part $parts {
    lappend trees [expr {$groups == 1 ? "free" : "free_$k"}] [lmap point $part { lindex $point 2 }] $tree_cluster_size
    incr k
}
lappend trees sram $srams 1

foreach {group sinks cluster} $trees {
    set points [tree_points $sinks]
    set middle [tree_middle $points]
    set name   clock_tree_$group
    set gate   [tree_cell $root_net $sinks $tree_gate_stand_in ${name}_gate $middle -1]
    set delay  [tree_cell $gate $sinks $tree_delay_cell ${name}_delay $middle delay]
    set head   [tree_cell $delay $sinks $tree_head_cell ${name}_head $middle 0]
    set counts [tree_build $head $sinks $tree_levels $cluster $name $tree_branch_cell $tree_leaf_cell]
    puts "tree: $group, [llength $sinks] loads, [llength [tree_expand $sinks]] sinks, nodes by level $counts"
}
puts "tree: [llength $tree_made] cells"
detailed_placement

# Each group's delay cell and then each leaf is made slower where its sinks
# are early, until they catch up with the latest sink. Delays come from
# global routes, since the tree's nets detour round the SRAMs where
# estimates from placement cross them.
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route
set tree_estimate -global_routing
estimate_parasitics -global_routing
set sink_pins {}
foreach node [dict get $tree_nodes 0] {
    lappend sink_pins {*}[tree_sink_pins $node]
}
set latest [tree_latest $sink_pins]
tree_balance_level delay $tree_delay_sizes $latest $tree_max_slew
for {set level 1} {$level < $tree_levels} {incr level} {
    tree_balance_level $level $tree_branch_sizes $latest $tree_max_slew
}
tree_balance_level $tree_levels $tree_leaf_sizes $latest $tree_max_slew

foreach inst $tree_made {
    $inst setPlacementStatus FIRM
}

# Chains again, leaf by leaf, now that every flop has its leaf
scan_reorder

# =============================================================================
# Scan enable tree
# =============================================================================

# scan_en reaches every scan flop and clock gate through a delay cell and a
# head at its pin, and levels of full nodes below, at most
# tree_cluster_size loads to a cell. The delay holds each flop's scan enable past the
# clock's latest arrival at the fast corner, since both modes hold scan_en by
# case analysis and hold repair never sees it.
set scan_port   [$block findBTerm scan_en]
set scan_net    [$scan_port getNet]
set scan_loads  [tree_flatten $scan_net]
set scan_points [tree_points $scan_loads]
set port_box    [$scan_port getBBox]
set port_point  [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$port_box yMax]]
set scan_delay  [tree_cell $scan_net $scan_loads $scan_tree_delay_cell scan_tree_delay $port_point -1]
set scan_head   [tree_cell $scan_delay $scan_loads $scan_tree_head_cell scan_tree_head $port_point 0]
set depth       [tree_packed $scan_head $scan_loads $tree_cluster_size scan_tree $scan_tree_cells $tree_leaf_span]
puts "scan tree: [llength $scan_loads] loads, $depth levels of full nodes"
detailed_placement

# The spare flops hang on their leaves and scan tree by now, and are kept
# from repair as every other spare is
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "spares: $spare_flops flops kept from repair"

# =============================================================================
# Constraints behind the tree
# =============================================================================

# Port budgets count from the mean clock arrival, which only now is known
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

# scan_en is held by case analysis in both modes, so only -case_ports repairs
# the nets of its tree
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# As on the global routes, setup is repaired here only if it is missed: on
# a tree that met it by 0.58 ns, repair still swapped a thousand buffers
# and added 236
set setup_before [sta::worst_slack -max]
puts [format "tree: setup %.3f ns after design repair" $setup_before]
if {$setup_before < 0.0} {
    repair_timing -setup
}
repair_hold $hold_margin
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
