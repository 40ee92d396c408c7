# -----------------------------------------------------------------------------
# floorplan.tcl: outline, SRAM column, rows, tracks and pins
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_verilog $::env(FLOW_INPUT)
link_design $top
read_constraints $::env(FLOW_SDC)
check_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core on whole sites and whole rows inside the fixed die
foreach lib [[ord::get_db] getLibs] {
    set core_site [$lib findSite $site]
    if {$core_site ne "NULL"} break
}
set site_w [um [$core_site getWidth]]
set row_h  [um [$core_site getHeight]]
set die_w  $die_width
set die_h  $die_height
set core_w [expr {floor(($die_w - 2.0 * $core_margin_x) / $site_w + 1e-6) * $site_w}]
set core_h [expr {floor(($die_h - 2.0 * $core_margin_y) / $row_h + 1e-6) * $row_h}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "outline: die %.2f x %.2f um (height/width %.3f), core %.2f x %.2f um" \
    $die_w $die_h [expr {$die_h / $die_w}] $core_w $core_h]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]

# =============================================================================
# Tracks
# =============================================================================

# Metal1 to Metal5 on the cells' grid rather than the layers' own pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# =============================================================================
# SRAM column
# =============================================================================

# The column is flush with the east edge of the core and runs from its north
# edge to its south edge. Height not taken by macros, minimum gaps and the
# halos between back-to-back macros is shared equally by the gaps, in whole
# rows, and the band takes what rounding leaves.
proc find_macro {prefix} {
    global macros
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "$prefix.*"]
    if {[llength $found] != 1} {
        error "floorplan: expected one macro under $prefix, found [llength $found]"
    }
    [ord::get_db_block] findInst [lindex $found 0]
}

set stacked   0.0
set gap_total 0.0
set gap_count 0
foreach item $sram_column {
    lassign $item kind name value
    if {$kind eq "macro"} {
        set stacked [expr {$stacked + [um [[[find_macro $name] getMaster] getHeight]]}]
    } elseif {$kind eq "gap"} {
        set gap_total [expr {$gap_total + $value}]
        incr gap_count
    } else {
        set stacked [expr {$stacked + $macro_halo}]
    }
}
if {[llength $macros] != [llength [lsearch -all -index 0 $sram_column macro]]} {
    error "floorplan: the netlist has [llength $macros] macros, the column lists\
        [llength [lsearch -all -index 0 $sram_column macro]]"
}
set slack [expr {$core_h - $stacked - $gap_total}]
if {$slack < 0} {
    error [format "floorplan: the SRAM column needs %.1f um more core height" [expr {-$slack}]]
}
set share [expr {floor($slack / $gap_count / $row_h) * $row_h}]
set rest  [expr {$slack - $gap_count * $share}]

set y $core_y1
set gaps {}
foreach item $sram_column {
    lassign $item kind name value
    if {$kind eq "macro"} {
        set inst   [find_macro $name]
        set master [$inst getMaster]
        set x      [expr {$core_x1 - [um [$master getWidth]]}]
        set y      [expr {$y - [um [$master getHeight]]}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $value -exact
        $inst setPlacementStatus FIRM
    } elseif {$kind eq "gap"} {
        set height [expr {$value + $share + ($name eq "band" ? $rest : 0.0)}]
        dict set gaps $name [list [expr {$y - $height}] $y]
        set y [expr {$y - $height}]
    } else {
        set y [expr {$y - $macro_halo}]
    }
}
if {abs($y - $core_y0) > 0.01} {
    error [format "floorplan: the SRAM column ends %.3f um off the south edge" [expr {$y - $core_y0}]]
}

set column_x0    [expr {$core_x1 - [um [[[lindex $macros 0] getMaster] getWidth]]}]
set logic_width  [expr {$column_x0 - $macro_halo - $core_x0}]
dict for {name span} $gaps {
    puts [format "floorplan: %-4s %7.2f um high, from y %8.2f to %8.2f" $name \
        [expr {[lindex $span 1] - [lindex $span 0]}] {*}$span]
}
puts [format "floorplan: logic column %.2f um wide" $logic_width]

check_macros

# Keep-outs: no rows within the halo of a macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# =============================================================================
# Pins
# =============================================================================

# West and east: each west port w_NAME faces its east twin e_NAME at the same
# height, so that abutted copies join pin to pin. The pairs are centred in the
# feedthrough band on whole tracks.
set pairs {}
foreach port [lsort -dictionary [lmap port [get_ports w_*] { get_property $port name }]] {
    set twin e_[string range $port 2 end]
    if {[llength [get_ports -quiet $twin]] != 1} {
        error "floorplan: west port $port has no east twin $twin"
    }
    lappend pairs [list $port $twin]
}
if {[llength [get_ports e_*]] != [llength $pairs]} {
    error "floorplan: [llength [get_ports e_*]] east ports against [llength $pairs] west ports"
}

lassign [dict get $gaps band] band_y0 band_y1
set pitch  [expr {$edge_pin_tracks * $track_pitch_y}]
set span   [expr {([llength $pairs] - 1) * $pitch}]
if {$span > $band_y1 - $band_y0 - 2 * $pitch} {
    error [format "floorplan: %d edge pins need %.1f um, the band is %.1f um" \
        [llength $pairs] $span [expr {$band_y1 - $band_y0}]]
}
set y [expr {round(($band_y0 + $band_y1 + $span) / 2.0 / $track_pitch_y) * $track_pitch_y}]
foreach pair $pairs {
    lassign $pair west east
    place_pin -pin_name $west -layer $edge_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer $edge_pin_layer -location [list $die_w $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# South: the remaining ports in the order of the settings, centred under the
# logic column on whole tracks
set south {}
foreach group $south_pins {
    lassign $group pattern layer
    foreach port [lsort -dictionary [lmap item [get_ports $pattern] { get_property $item name }]] {
        lappend south [list $port $layer]
    }
}
set placed [llength [concat $south [join $pairs]]]
if {$placed != [llength [get_ports *]]} {
    error "floorplan: $placed of [llength [get_ports *]] ports have a place"
}
set pitch [expr {$south_pin_sites * $track_pitch_x}]
set x     [expr {$core_x0 + ($logic_width - ([llength $south] - 1) * $pitch) / 2.0}]
set x     [expr {round($x / $track_pitch_x) * $track_pitch_x}]
foreach pin $south {
    lassign $pin port layer
    place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# =============================================================================
# Scan flops
# =============================================================================

source flow/scan.tcl
scan_swap

# =============================================================================
# Save
# =============================================================================

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
