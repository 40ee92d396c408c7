# -----------------------------------------------------------------------------
# quad_floorplan.tcl: abutted copies, rows, tracks and pins of the test top
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/quad_procs.tcl
source $::env(FLOW_HOOKS)
set_thread_count $threads

read_lef $tech_lef
read_lef $std_lef
read_lef $copy_lef
read_liberty $std_lib_slow
read_liberty $copy_lib_slow
read_verilog $::env(FLOW_INPUT)
link_design $top
read_constraints $::env(FLOW_SDC)
check_quad_constraints

set block [ord::get_db_block]

# =============================================================================
# Copies in the order of their IDs
# =============================================================================

# A copy's ID is read from the tie cells on its copy_id pins, so the copy
# tied to k is placed k-th from the west whatever its instance name.
proc copy_index {inst} {
    set index 0
    foreach bit {1 0} {
        set iterm [$inst findITerm "copy_id\[$bit\]"]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "floorplan: [$inst getName]/copy_id\[$bit\] is open"
        }
        set value ""
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set value [dict get {sg13g2_tiehi 1 sg13g2_tielo 0} [[[$driver getInst] getMaster] getName]]
        }
        if {$value eq ""} {
            error "floorplan: [$inst getName]/copy_id\[$bit\] has no tie cell"
        }
        set index [expr {2 * $index + $value}]
    }
    return $index
}

set copies {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $copy_master} continue
    dict set copies [copy_index $inst] $inst
}
set count [dict size $copies]
if {$count != 4 || [lsort -integer [dict keys $copies]] ne {0 1 2 3}} {
    error "floorplan: expected copies 0 to 3, found IDs [lsort [dict keys $copies]]"
}

# =============================================================================
# Outline
# =============================================================================

# The die is the row of copies and its margins
foreach lib [[ord::get_db] getLibs] {
    set core_site [$lib findSite $site]
    if {$core_site ne "NULL"} break
}
foreach {name value step} [list margin_west $margin_west $track_pitch_x margin_east $margin_east $track_pitch_x \
                               margin_south $margin_south $track_pitch_y margin_north $margin_north $track_pitch_y \
                               core_edge_x $core_edge_x [um [$core_site getWidth]]] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        error "floorplan: $name of $value um is not a whole number of $step um steps"
    }
}
if {$core_edge_y > $margin_north} {
    error "floorplan: the core edge of $core_edge_y um would cut the copies off the core"
}

set master [[dict get $copies 0] getMaster]
set copy_w [um [$master getWidth]]
set copy_h [um [$master getHeight]]
set die_w  [expr {$margin_west + $count * $copy_w + $margin_east}]
set die_h  [expr {$margin_south + $copy_h + $margin_north}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_edge_x $core_edge_y [expr {$die_w - $core_edge_x}] [expr {$die_h - $core_edge_y}]]

puts [format "outline: die %.2f x %.2f um, copies %.2f x %.2f um" $die_w $die_h $copy_w $copy_h]
puts [format "outline: margins west %.2f, east %.2f, south %.2f, north %.2f um" \
    $margin_west $margin_east $margin_south $margin_north]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# =============================================================================
# Copies
# =============================================================================

dict for {index inst} $copies {
    set x [expr {$margin_west + $index * $copy_w}]
    place_macro -macro_name [$inst getName] -location [list $x $margin_south] -orientation $copy_orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: copy %d is %s at x %.2f" $index [$inst getName] $x]
}
check_macros

# Rows only in the margins
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# =============================================================================
# Pins
# =============================================================================

# A port that feeds one copy pin faces it on the die edge, at that pin's
# height or offset and on its layer. A port that feeds a pin of every copy
# (clock, reset, scan enable) sits on the south edge at the mean offset of its
# pins, so that a tree from it can be balanced.
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port   [$bterm getName]
    set facing {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} {
            lappend facing $iterm
        }
    }
    if {[llength $facing] ni [list 1 $count]} {
        error "floorplan: port $port reaches [llength $facing] copy pins, not one or $count"
    }
    set xs {}
    set ys {}
    set layers {}
    foreach iterm $facing {
        set box [$iterm getBBox]
        lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lappend layers [[$shape getTechLayer] getName]
    }
    set layer [lindex $layers 0]
    set x     [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y     [lindex $ys 0]
    if {[llength $facing] > 1 || abs([um [[[lindex $facing 0] getBBox] yMin]] - $margin_south) < 1e-3} {
        set location [list [expr {round($x / $track_pitch_x) * $track_pitch_x}] 0]
    } elseif {$x < $die_w / 2.0} {
        set location [list 0 $y]
    } else {
        set location [list $die_w $y]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr placed
}
puts "floorplan: $placed ports placed"

# =============================================================================
# Save
# =============================================================================

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
