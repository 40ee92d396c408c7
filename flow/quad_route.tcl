# -----------------------------------------------------------------------------
# quad_route.tcl: global and detailed routing of the test top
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

# =============================================================================
# Diodes at the copies' inputs
# =============================================================================

# A copy's input reaches its gate only on Metal5, and the router, which sees
# no gate below that layer, may leave a long wire of the top on the pin's
# side of a bridge. Every copy input whose driver stands farther off than
# quad_diode_reach gets a diode beside its pin, so that the wire never hangs
# on the gate alone. Hop nets between abutted copies have no wire here.

set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $quad_antenna_diode]
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set from {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set from [[$other getInst] getLocation]
                if {[[[$other getInst] getMaster] getName] eq $copy_master} {
                    set from abutted
                }
            }
        }
        foreach bterm [$net getBTerms] {
            set box  [$bterm getBBox]
            set from [list [$box xMin] [$box yMin]]
        }
        if {$from eq "abutted" || $from eq ""} continue
        set box [$iterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [$box yMin]
        if {[um [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]] <= $quad_diode_reach} continue
        set name [string map {/ _ [ _ ] _} "antenna_[$inst getName]_[[$iterm getMTerm] getName]"]
        set cell [odb::dbInst_create $block $diode $name]
        [$cell findITerm A] connect $net
        $cell setLocation $x [expr {$y - 2 * [$diode getHeight]}]
        $cell setPlacementStatus PLACED
        incr placed
    }
}
detailed_placement
global_connect
puts "antenna: $placed diodes beside copy inputs with far drivers"

# =============================================================================
# Global route
# =============================================================================

foreach {layer adjust} $quad_layer_adjust {
    set_global_routing_layer_adjustment $layer $adjust
}
global_route -verbose -congestion_report_file $::env(FLOW_OUTPUT)_congestion.rpt

# Repair on the global routes, whose edits are routed again at the end.
# Hold waits for the extracted wires of the routed top.
estimate_parasitics -global_routing
global_route -start_incremental
repair_quad_design
repair_timing -setup -setup_margin $quad_setup_margin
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
