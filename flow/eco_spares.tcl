# -----------------------------------------------------------------------------
# eco_spares.tcl: metal-only change wired into spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source $::env(FLOW_HOOKS)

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

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# =============================================================================
# Connections
# =============================================================================

source $::env(ECO_CONNECTIONS)

foreach name $eco_new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "eco_spares: net $name is in the layout already"
    }
    odb::dbNet_create $block $name
}

# Each pin leaves its old net, a spare input its group's tie net
set touched $eco_new_nets
foreach connection $eco_connections {
    lassign $connection cell pin net
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "eco_spares: no cell $cell"
    }
    set iterm [$inst findITerm $pin]
    set target [$block findNet $net]
    if {$iterm eq "NULL" || $target eq "NULL"} {
        error "eco_spares: no pin $cell/$pin or net $net"
    }
    # Spares are kept from repair by dont_touch, and keep it once wired
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $target setDoNotTouch 0
    $iterm connect $target
    $inst setDoNotTouch $kept
    lappend touched $net
}
set touched [lsort -unique $touched]
puts "eco_spares: [llength $eco_connections] pins connected, [llength $touched] nets touched"

# =============================================================================
# Routing of the touched nets
# =============================================================================

# Only the touched nets lose their wires. They stay on the lower metals, so
# that the change reaches as few masks as it can.
set nets {}
foreach name $touched {
    lappend nets [$block findNet $name]
}
eco_route_layers $nets Metal2-Metal3

# A net that gains a pin is routed again whole, even where its old wires
# stay, so every touched net loses them here.
global_route -start_incremental
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Antennas are cured in metal, since no diode or repeater can be added
eco_detailed_route $::env(FLOW_OUTPUT)_drc.rpt

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} {
    error "eco_spares: the layout had $cells_before cells and now has $cells_after"
}

check_placement
check_antennas
write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# =============================================================================
# Timing on estimated wires
# =============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
