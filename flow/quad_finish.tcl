# -----------------------------------------------------------------------------
# quad_finish.tcl: fill, final checks and timing on extracted wires
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $threads

define_corners slow fast
read_liberty -corner slow $std_lib_slow
read_liberty -corner slow $copy_lib_slow
read_liberty -corner fast $std_lib_fast
read_liberty -corner fast $copy_lib_fast
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# =============================================================================
# Fill
# =============================================================================

# Fill cells alone: the kit's decap cells break its Metal1 rules
filler_placement $quad_fill_cells
global_connect

# =============================================================================
# Hop wires
# =============================================================================

# Abutted copies join a hop net only by their touching pins, and extraction
# writes no parasitics for a net without wire. Each such net gets a wire of
# the top on the pin layer from one pin's centre to the other's, which stays
# inside the two pin shapes.
set block [ord::get_db_block]
set hops  0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] != 2} continue
    set boxes {}
    set layers {}
    foreach pin $pins {
        if {[[[$pin getInst] getMaster] getName] ne $copy_master} break
        set box [$pin getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach shape [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {[llength $boxes] != 2} continue
    lassign $boxes first second
    set low  [expr {max([lindex $first 1], [lindex $second 1])}]
    set high [expr {min([lindex $first 3], [lindex $second 3])}]
    set layer [[ord::get_db_tech] findLayer [lindex $layers 0]]
    if {[llength [lsort -unique $layers]] != 1 || $high - $low < [$layer getWidth]
        || !([lindex $first 2] == [lindex $second 0] || [lindex $second 2] == [lindex $first 0])} {
        error "hop: [$net getName] joins copy pins that do not abut on one layer"
    }
    set y [expr {($low + $high) / 2}]
    set wire    [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {([lindex $first 0] + [lindex $first 2]) / 2}] $y
    $encoder addITerm [lindex $pins 0]
    $encoder addPoint [expr {([lindex $second 0] + [lindex $second 2]) / 2}] $y
    $encoder addITerm [lindex $pins 1]
    $encoder end
    incr hops
}
puts "hop: $hops nets between abutted copies get a wire of the top"

set bare {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare [$net getName]
    }
}
if {[llength $bare]} {
    error "hop: [llength $bare] nets still have no wire: [lrange $bare 0 9]"
}

# =============================================================================
# Checks
# =============================================================================

check_placement
check_macros
check_supplies
detailed_route -check_only
check_antennas
check_wiring

# =============================================================================
# Save
# =============================================================================

# Saved ahead of extraction, which drops the router's patches
write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# =============================================================================
# Reports on extracted wires
# =============================================================================

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_OUTPUT).spef
}
set filler 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr filler
    }
}
set copies [llength [get_cells -filter "ref_name == $copy_master"]]
puts "cells: [expr {[llength [$block getInsts]] - $filler - $copies}] placed, $filler fill cells, $copies copies"

foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $copy_master"] -filter "name == clk"] {
    puts [format "clock: %-12s latest %.3f ns, earliest %.3f ns" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end -corner slow
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
