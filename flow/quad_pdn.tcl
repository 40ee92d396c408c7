# -----------------------------------------------------------------------------
# quad_pdn.tcl: TopMetal2 grid of the test top over the copies
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/quad_procs.tcl
set_thread_count $threads

read_liberty $std_lib_slow
read_liberty $copy_lib_slow
read_db $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Top grid
# =============================================================================

# TopMetal2 pairs run east to west over the whole die. The first pair lies in
# the south margin, so that its rows reach it.
# TopMetal1 pairs come down to the rails of the margins; over a copy they are
# cut away by its TopMetal1 obstruction. Their pitch is stretched so that a
# pair lands in the west and in the east margin alike.
set core      [$block getCoreArea]
set core_w    [um [$core dx]]
set tm1_span  [expr {$core_w - 2.0 * $quad_tm1_offset - 2.0 * $quad_tm1_width - 2.0}]
set tm1_count [expr {round($tm1_span / $quad_tm1_pitch)}]
set tm1_pitch [expr {round($tm1_span / $tm1_count * 200.0) / 200.0}]
puts [format "grid: TopMetal1 pairs at %.3f um, %d pitches over the core" $tm1_pitch $tm1_count]

define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid top -layer Metal1 -width $quad_rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $quad_tm1_width -spacing 2.0 \
    -pitch $tm1_pitch -offset $quad_tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $quad_tm2_width -spacing 4.0 \
    -pitch $quad_tm2_pitch -offset $quad_tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# =============================================================================
# Copies
# =============================================================================

# Each copy's TopMetal1 straps are its supply pins, joined from TopMetal2
define_pdn_grid -name copies -macro -cells $copy_master -grid_over_boundary
add_pdn_connect -grid copies -layers {TopMetal1 TopMetal2}

pdngen

# =============================================================================
# Supply pins
# =============================================================================

# A chip in this kit is bonded at a pad ring, and its core ring meets the
# array's TopMetal2 straps where they end at the west and east die edges.
# pdngen makes each whole strap a pin, which holds it at the supply over its
# length, so only the short pin shapes at the die edges are kept.
set die_box [$block getDieArea]
foreach net_name {VDD VSS} {
    set terms [[$block findNet $net_name] getBTerms]
    if {[llength $terms] != 1} {
        error "grid: $net_name has [llength $terms] pins, not 1"
    }
    set term [lindex $terms 0]
    set edge_boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] > [$die_box xMin] && [$box xMax] < [$die_box xMax]} {
                error "grid: $net_name pin shape off the west and east edges"
            }
            if {[$box xMin] == [$die_box xMin] && [$box xMax] == [$die_box xMax]} continue
            lappend edge_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    if {![llength $edge_boxes]} {
        error "grid: $net_name has no pin shape at a die edge"
    }
    set pin [odb::dbBPin_create $term]
    foreach edge_box $edge_boxes {
        odb::dbBox_create $pin {*}$edge_box
    }
    $pin setPlacementStatus FIRM
    puts [format "grid: %s pins on %d strap ends" $net_name [llength $edge_boxes]]
}

# =============================================================================
# Checks and save
# =============================================================================

check_supplies

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
