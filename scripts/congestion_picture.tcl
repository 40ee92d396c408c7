# -----------------------------------------------------------------------------
# congestion_picture.tcl: heat map of global-route demand
# -----------------------------------------------------------------------------

source $::env(PICTURE_SETTINGS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Demand from the gcell table
# =============================================================================

# The DEF carries the gcell grid but not its demand, which comes from the
# table that scripts/floorplan_demand.tcl writes from the routed database.
# Capacity and usage are given without the tracks held back for detailed
# routing, so 100% is a layer's adjusted capacity, as in the router's
# congestion report.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "picture: $::env(PICTURE_DEF) has no gcell grid"
}
set table [open $::env(PICTURE_GCELLS)]
if {[gets $table] ne "layer\tx0\ty0\tx1\ty1\tcapacity\tusage\theld"} {
    error "picture: $::env(PICTURE_GCELLS) is not a gcell table"
}

# Gcells over the macros are left empty, so that the macros show
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
proc over_macro {x y} {
    foreach box $::macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set count 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] layer_name x0 y0 x1 y1 capacity usage held
    incr count
    if {[over_macro [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]} continue
    set layer [$tech findLayer $layer_name]
    set i [$grid getXIdx [expr {round($x0 * $dbu)}]]
    set j [$grid getYIdx [expr {round($y0 * $dbu)}]]
    $grid setCapacity $layer $i $j [expr {max(0, $capacity - $held)}]
    $grid setUsage    $layer $i $j [expr {max(0, $usage - $held)}]
}
close $table
if {$count != 5 * [llength [$grid getGridX]] * [llength [$grid getGridY]]} {
    error "picture: $count gcells in $::env(PICTURE_GCELLS), the grid has\
        [llength [$grid getGridX]] x [llength [$grid getGridY]] on 5 layers"
}

# =============================================================================
# Picture
# =============================================================================

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer     $::env(PICTURE_LAYER)
gui::set_heatmap Routing ShowLegend 1
gui::fit

set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
    -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
