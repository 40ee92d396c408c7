# -----------------------------------------------------------------------------
# quad_eco.tcl: hold repair of the routed test top on extracted wires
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
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set_opt_config -keep_port_buffers 1

set block [ord::get_db_block]

# =============================================================================
# Extracted timing
# =============================================================================

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)_$corner.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end -corner fast

# Hold of every endpoint at the fast corner, which sets the hold margin
# against sign-off's own figures
report_checks -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 4 > $::env(FLOW_OUTPUT)_hold_before.rpt

# =============================================================================
# Repair
# =============================================================================

# Pins and places of each routed net, to find the nets that repair changes
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        dict set routed [$net getName] [net_pins $net]
    }
}

global_route -start_incremental
repair_quad_hold
detailed_placement

# The same after repair, with the nets that it added on estimated wires
report_checks -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 4 > $::env(FLOW_OUTPUT)_hold_repaired.rpt

# A net whose pins changed or moved loses its wire, so that it is routed anew
set rerouted 0
dict for {name pins} $routed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [net_pins $net] eq $pins} continue
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco: $rerouted routed nets changed by repair lose their wires"

global_route -end_incremental -verbose
repair_antennas $quad_antenna_diode
check_placement

detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt -verbose 1

detailed_route -check_only
check_antennas
check_wiring

# =============================================================================
# Reports and save
# =============================================================================

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# Estimated wires; the extraction in the finish stage gives the figures
estimate_parasitics -global_routing
puts "eco: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner fast
