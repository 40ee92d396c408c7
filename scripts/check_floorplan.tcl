# -----------------------------------------------------------------------------
# check_floorplan.tcl: placed macro against floorplan and scan targets
# -----------------------------------------------------------------------------

# =============================================================================
# Targets
# =============================================================================

set target_die_width     1296.00
set target_die_height    1946.70
set die_area_limit       2523000.0
set target_chains        8
set least_channel        {A 130.0 W0 60.0 W1 60.0 W2 60.0}
set top_layer            TopMetal1
set chip_layer           TopMetal2

# SRAMs from north to south with their orientation; the feedthrough band
# lies between the second and the third pair
set target_column {
    u_acc    R0
    u_lt     MX
    u_wb0_hi R0
    u_wb0_lo MX
    u_wb1_hi R0
    u_wb1_lo MX
    u_wb2_hi R0
    u_wb2_lo MX
}

# =============================================================================
# Design
# =============================================================================

source $::env(CHECK_SETTINGS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set failures 0
proc verdict {name passed detail} {
    global failures
    puts [format "%-4s  %-24s  %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# =============================================================================
# Outline and utilization
# =============================================================================

verdict "settings: outline" \
    [expr {$die_width == $target_die_width && $die_height == $target_die_height}] \
    "die $die_width x $die_height um"

set die_area [expr {$die_w * $die_h}]
verdict "outline" \
    [expr {abs($die_w - $target_die_width) < 0.005 && abs($die_h - $target_die_height) < 0.005 \
        && $die_area <= $die_area_limit}] \
    [format "die %.2f x %.2f um, %.0f um2, height/width %.4f" $die_w $die_h $die_area [expr {$die_h / $die_w}]]

# Utilization that the fixed outline holds at the start counts the
# synthesized cells, before scan, repair and buffering, and the macros
set netlist [open $::env(CHECK_NETLIST)]
set start_area 0.0
set counted 0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell name]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr counted
}
close $netlist
if {$counted == 0} {
    verdict "utilization at start" 0 "no cell found in $::env(CHECK_NETLIST)"
} else {
    set start [expr {$start_area / ($core_w * $core_h)}]
    verdict "utilization at start" [expr {$start > 0.0 && $start < 1.0}] \
        [format "%.2f%% (%d cells and macros, %.0f um2 over %.0f um2)" \
            [expr {100.0 * $start}] $counted $start_area [expr {$core_w * $core_h}]]
}

# =============================================================================
# SRAM column
# =============================================================================

set column {}
foreach inst $macros {
    lappend column [list [um [[$inst getBBox] yMax]] $inst]
}
set column [lmap item [lsort -real -decreasing -index 0 $column] { lindex $item 1 }]

set names  [lmap inst $column { lindex [split [$inst getName] .] 0 }]
set orient [lmap inst $column { $inst getOrient }]
set placed {}
foreach name $names o $orient {
    lappend placed $name $o
}
verdict "macro order, orientation" [expr {$placed eq [lrange $target_column 0 end]}] $placed

set settings_column {}
foreach item $sram_column {
    if {[lindex $item 0] eq "macro"} {
        lappend settings_column [lindex $item 1] [lindex $item 2]
    }
}
verdict "settings: macro column" [expr {$settings_column eq [lrange $target_column 0 end]}] $settings_column

set flush 1
foreach inst $column {
    if {[[$inst getBBox] xMax] != [$core xMax]} {
        set flush 0
    }
}
verdict "macros flush east" $flush "east edges at the core's east edge"

# Channels between facing pairs, and the band
set spans {}
for {set i 0} {$i < [llength $column] - 1} {incr i} {
    set top    [[lindex $column $i] getBBox]
    set bottom [[lindex $column [expr {$i + 1}]] getBBox]
    lappend spans [um [expr {[$top yMin] - [$bottom yMax]}]]
}
# Pairs face across gaps 0, 2, 4 and 6; gap 3 is the feedthrough band
set channels [dict create A [lindex $spans 0] W0 [lindex $spans 2] W1 [lindex $spans 4] W2 [lindex $spans 6]]
set band [lindex $spans 3]
set wide 1
dict for {name least} $least_channel {
    if {[dict get $channels $name] < $least} {
        set wide 0
    }
}
verdict "channel heights" $wide [join [lmap {name h} $channels { format "%s %.1f" $name $h }] ", "]

# =============================================================================
# Keep-outs
# =============================================================================

set inside 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set halo [ord::microns_to_dbu $macro_halo]
        if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
            && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
            incr inside
            set example "[$inst getName] by [$macro getName]"
            break
        }
    }
}
verdict "keep-outs" [expr {$macro_halo > 0 && $inside == 0}] \
    [format "halo %.1f um, %d cells inside %s" $macro_halo $inside $example]

# =============================================================================
# Pins
# =============================================================================

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set band_top    [[lindex $column 3] getBBox]
set band_bottom [[lindex $column 4] getBBox]
set logic_east  [[[lindex $column 0] getBBox] xMin]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    if {[string match w_* $name] || [string match e_* $name]} {
        set edge [expr {[string match w_* $name] ? $x0 == [$die xMin] : $x1 == [$die xMax]}]
        set height [expr {$y0 >= [$band_bottom yMax] && $y1 <= [$band_top yMin]}]
        if {!$edge || !$height || $layer ne $edge_pin_layer} {
            lappend wrong "$name $layer"
        }
        if {[string match w_* $name]} {
            set twin [$block findBTerm e_[string range $name 2 end]]
            if {$twin eq "NULL" || [lindex [pin_box $twin] 2] != $y0} {
                lappend wrong "$name has no twin at its height"
            }
        }
    } else {
        if {$y0 != [$die yMin] || $x1 > $logic_east || $layer ni {Metal2 Metal4}} {
            lappend wrong "$name $layer"
        }
    }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "west and east twins in the band on $edge_pin_layer, others south"}]

# =============================================================================
# Scan chains
# =============================================================================

# From a net, follow buffers, inverters and delay cells to the scan data pins
# and scan output ports that it reaches
proc scan_reach {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found flop $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[dict exists $scan_twins [$master getName]]} {
        incr plain_flops
    }
}

set lengths {}
set broken {}
set visited [dict create]
for {set k 0} {$k < $target_chains} {incr k} {
    set bterm [$block findBTerm scan_in\[$k\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$k\] open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set reached [scan_reach $net]
        if {[llength $reached] != 2} {
            lappend broken "chain $k forks or stops after $length flops ([lmap {kind item} $reached { expr {$kind eq "flop" ? [$item getName] : $item} }])"
            break
        }
        lassign $reached kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$k\]"} {
                lappend broken "chain $k ends at $item"
            }
            break
        }
        if {[dict exists $visited [$item getName]]} {
            lappend broken "chain $k meets [$item getName] twice"
            break
        }
        dict set visited [$item getName] $k
        incr length
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $k stops at [$item getName]"
            break
        }
    }
    lappend lengths $length
}
set chained [dict size $visited]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict "settings: scan" [expr {$scan_chains == $target_chains}] "$scan_chains chains"
verdict "scan chains" \
    [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains && $plain_flops == 0
           && $chained == $scan_flops && $spread <= 1}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] ", "] :
        "$chained of $scan_flops scan flops, $plain_flops plain flops, lengths [join $lengths {, }]"}]

# =============================================================================
# Layers
# =============================================================================

set layers [lmap layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { $layer getName } else continue }]
proc within {range} {
    global layers top_layer
    lassign [split $range -] low high
    set low_at  [lsearch -exact $layers $low]
    set high_at [lsearch -exact $layers $high]
    expr {$low_at >= 0 && $high_at >= $low_at && $high eq $top_layer}
}
verdict "settings: routing layers" [expr {[within $signal_layers] && [within $clock_layers]}] \
    "signals $signal_layers, clocks $clock_layers"

set on_chip_layer 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $chip_layer} {
                incr on_chip_layer
            }
        }
    }
}
set supply_names  {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
        lappend supply_names [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq $chip_layer} {
                incr on_chip_layer
            }
            if {$supply} {
                lappend supply_layers $layer
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {[llength $supply_names] == 2 && $supply_layers eq $top_layer}] \
    "[join [lsort $supply_names] {, }] on [join $supply_layers {, }]"
verdict "nothing on $chip_layer" [expr {$on_chip_layer == 0}] "$on_chip_layer pin and grid shapes"

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
