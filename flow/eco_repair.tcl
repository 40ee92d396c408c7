# -----------------------------------------------------------------------------
# eco_repair.tcl: repair of an ECO's own cells on extracted wires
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
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)_$corner.spef
}

set block [ord::get_db_block]

# =============================================================================
# Cells that may change
# =============================================================================

# Only the cells and nets that the ECO added may be sized or buffered.
# Every start cell and start net is held, also where it gained a load.
set added {}
set free_nets {}
set stream [open $::env(ECO_CELLS)]
foreach line [split [read $stream] \n] {
    switch [lindex $line 0] {
        added {
            dict set added [lindex $line 1] 1
        }
        net {
            dict set free_nets [lindex $line 1] 1
        }
    }
}
close $stream
if {![dict size $added] || ![dict size $free_nets]} {
    error "eco repair: $::env(ECO_CELLS) names no added cell or net"
}

set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]
puts "eco repair: [dict size $added] cells and [dict size $free_nets] nets may change"

# =============================================================================
# Repair
# =============================================================================

# Paths through the added cells, before and after
set added_pins [get_pins -of_objects [get_cells [dict keys $added]] -filter "direction == output"]
proc report_added {when} {
    global added_pins
    puts "eco repair: paths through the added cells, $when"
    report_checks -path_delay max -through $added_pins -format end -group_path_count 3
    report_checks -path_delay min -through $added_pins -format end -group_path_count 3
}
report_added before

set margin_setup [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : $eco_setup_margin}]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $margin_setup -sequence size -skip_cell_moves

# Start cells are locked while new and resized cells are legalized
set locked {}
set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed "$name [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set touched [$iterm getNet] 1
            }
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach line $changed {
    puts "eco repair: new or resized $line"
}
if {[llength $changed]} {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco repair: [llength $changed] cells new or resized, [dict size $touched] nets to route"
global_route -end_incremental
if {[llength $changed]} {
    detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt
}
filler_placement $fill_cells
global_connect

estimate_parasitics -global_routing
report_added "after, on estimated wires"

# =============================================================================
# Checks and save
# =============================================================================

unset_dont_touch [get_cells $held_cells]
unset_dont_touch [get_nets $held_nets]
check_placement
check_supplies
check_antennas

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
