# -----------------------------------------------------------------------------
# floorplan_demand.tcl: cell, route and register demand by region
# -----------------------------------------------------------------------------

source $::env(DEMAND_SETTINGS)

read_db $::env(DEMAND_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set out   $::env(DEMAND_OUT)
file mkdir $out

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Regions
# =============================================================================

# A channel or the band spans the core from the logic column's east edge, the
# macros' west edge less the halo, to the core's east edge, and from the top of
# the macro below it to the bottom of the macro above it
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[dict size $macros] != 8} {
    error "demand: [dict size $macros] macros in $::env(DEMAND_DB), 8 expected"
}

set column_x0 $core_x1
dict for {name inst} $macros {
    set column_x0 [expr {min($column_x0, [um [[$inst getBBox] xMin]])}]
}
set logic_x1 [expr {$column_x0 - $macro_halo}]

set regions [list [list logic $core_x0 $core_y0 $logic_x1 $core_y1]]
set above ""
set pending ""
foreach item $sram_column {
    lassign $item kind name
    if {$kind eq "macro"} {
        set box [[dict get $macros $name] getBBox]
        if {$pending ne ""} {
            lappend regions [list $pending $logic_x1 [um [$box yMax]] $core_x1 $above]
            set pending ""
        }
        set above [um [$box yMin]]
    } elseif {$kind eq "gap"} {
        set pending $name
    }
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return other
}

# =============================================================================
# Placement density
# =============================================================================

# Free area is the rows' area in the region, cell area that of every standard
# cell but fill whose centre lies in it
set fill_masters [dict create]
foreach name $fill_cells {
    dict set fill_masters $name 1
}

set free [dict create]
foreach region $regions {
    dict set free [lindex $region 0] 0.0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set w [expr {min($x1, [um [$box xMax]]) - max($x0, [um [$box xMin]])}]
        set h [expr {min($y1, [um [$box yMax]]) - max($y0, [um [$box yMin]])}]
        if {$w > 0 && $h > 0} {
            dict set free $name [expr {[dict get $free $name] + $w * $h}]
        }
    }
}

set cell_area [dict create]
set cell_count [dict create]
set flop_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $fill_masters [$master getName]]} continue
    set box  [$inst getBBox]
    set name [region_of [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict incr cell_count $name
    if {[$master isSequential]} {
        dict incr flop_count $name
    }
    dict set cell_area $name [expr {([dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0)
        + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set file [open $out/density.tsv w]
puts $file "region\tx0\ty0\tx1\ty1\theight\tfree_um2\tcell_um2\tdensity\tcells\tflops"
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0.0}]
    set row_area [dict get $free $name]
    set line [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.0f\t%.0f\t%.3f\t%d\t%d" $name $x0 $y0 $x1 $y1 \
        [expr {$y1 - $y0}] $row_area $area [expr {$row_area > 0 ? $area / $row_area : 0.0}] \
        [expr {[dict exists $cell_count $name] ? [dict get $cell_count $name] : 0}] \
        [expr {[dict exists $flop_count $name] ? [dict get $flop_count $name] : 0}]]
    puts $file $line
    puts "density: $line"
}
close $file

# =============================================================================
# Routing demand
# =============================================================================

# The grid holds each layer's tracks in a gcell as capacity, and as usage the
# wires plus the tracks lost to blockages and to the layer adjustments, so a
# gcell overflows the adjusted capacity where usage passes capacity. It has
# no wires before global routing, and a routed layout without them stops.
set routed 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set routed 1
        break
    }
}
set grid [$block getGCellGrid]
if {$::env(DEMAND_ROUTED) && (!$routed || $grid eq "NULL")} {
    error "demand: $::env(DEMAND_DB) has no global routes"
}
if {$::env(DEMAND_ROUTED)} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$block getDieArea]
    set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}

    set file [open $out/gcells.tsv w]
    puts $file "layer\tx0\ty0\tx1\ty1\tcapacity\tusage\theld"
    set stats [dict create]

    # Wires along a channel: the horizontal layers' wires and adjusted
    # capacity summed over each gcell column of the region
    set crossing_layers {Metal3 Metal5}
    set wires  [dict create]
    set tracks [dict create]
    foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set share [dict get $layer_adjustments $layer_name]
        for {set i 0} {$i < [llength $xs]} {incr i} {
            set x0 [lindex $xs $i]
            set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
            for {set j 0} {$j < [llength $ys]} {incr j} {
                set y0 [lindex $ys $j]
                set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
                set capacity [$grid getCapacity $layer $i $j]
                set usage    [$grid getUsage $layer $i $j]
                # The tracks held back are taken as the layer's share of
                # the gcell's tracks, which is exact where no blockage lies.
                # Wires past all tracks leave a gcell short of tracks.
                set held [expr {$capacity - floor($capacity * (1.0 - $share))}]
                puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%g\t%g\t%g" $layer_name \
                    [um $x0] [um $y0] [um $x1] [um $y1] $capacity $usage $held]
                if {$capacity <= 0} continue
                set name [region_of [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]]]
                set key [list $name $layer_name]
                if {$layer_name in $crossing_layers} {
                    set column [list $name $i]
                    dict set wires $column [expr {([dict exists $wires $column] ? [dict get $wires $column] : 0)
                        + max(0, $usage - $held)}]
                    dict set tracks $column [expr {([dict exists $tracks $column] ? [dict get $tracks $column] : 0)
                        + max(0, $capacity - $held)}]
                }
                set ratio [expr {double($usage) / $capacity}]
                dict lappend stats $key [list $ratio [expr {max(0, $usage - $capacity)}] \
                    [expr {$usage > $capacity}] [expr {$usage - $held > $capacity}]]
            }
        }
    }
    close $file

    set file [open $out/congestion.tsv w]
    puts $file "region\tlayer\tgcells\tmean_usage\tworst_usage\tover\toverflow\tshort"
    # Gcells outside every region lie over the macros and their halos
    foreach name [concat [lmap region $regions { lindex $region 0 }] other] {
        foreach layer_name $layers {
            set key [list $name $layer_name]
            if {![dict exists $stats $key]} continue
            set sum 0.0
            set worst 0.0
            set overflow 0
            set over 0
            set short 0
            foreach entry [dict get $stats $key] {
                lassign $entry ratio extra is_over is_short
                set sum [expr {$sum + $ratio}]
                set worst [expr {max($worst, $ratio)}]
                incr overflow [expr {int($extra)}]
                incr over $is_over
                incr short $is_short
            }
            set count [llength [dict get $stats $key]]
            set line [format "%s\t%s\t%d\t%.3f\t%.3f\t%d\t%d\t%d" $name $layer_name $count \
                [expr {$sum / $count}] $worst $over $overflow $short]
            puts $file $line
            puts "congestion: $line"
        }
    }
    close $file

    # The busiest column of each channel and of the band, and the height at
    # which its wires would take 90% of the adjusted capacity
    set file [open $out/crossing.tsv w]
    puts $file "region\theight\tbusiest_x\twires\ttracks\tusage\ttracks_per_um\theight_at_90"
    foreach region [lrange $regions 1 end] {
        lassign $region name x0 y0 x1 y1
        set best -1
        dict for {column count} $wires {
            lassign $column column_region i
            if {$column_region eq $name && $count > $best} {
                set best $count
                set busiest $i
            }
        }
        if {$best < 0} continue
        set capacity [dict get $tracks [list $name $busiest]]
        set per_um [expr {$capacity / ($y1 - $y0)}]
        set line [format "%s\t%.2f\t%.1f\t%.0f\t%.0f\t%.3f\t%.2f\t%.1f" $name [expr {$y1 - $y0}] \
            [um [lindex $xs $busiest]] $best $capacity [expr {double($best) / $capacity}] $per_um \
            [expr {$best / (0.9 * $per_um)}]]
        puts $file $line
        puts "crossing: $line"
    }
    close $file
}

# =============================================================================
# Registers against their SRAM pins
# =============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan pins are left out, since the chains are stitched by place and carry no
# functional data
proc functional {iterm} {
    expr {[[$iterm getMTerm] getName] ni {SCD SCE}}
}

# Forward from a flop's output through logic, up to depth cells, to the
# flop inputs and macro pins it reaches
proc reached_forward {inst depth} {
    set found {}
    set seen [dict create]
    set front {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {[llength [$net getITerms]] > 40} continue
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal] || ![functional $sink]} continue
                set cell [$sink getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend found $sink
                } else {
                    foreach iterm [$cell getITerms] {
                        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

# Backward from a flop's data input through logic to the flop outputs and
# macro pins that feed it
proc reached_backward {inst depth} {
    set found {}
    set seen [dict create]
    set front {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach source [$net getITerms] {
                if {![$source isOutputSignal]} continue
                set cell [$source getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend found $source
                } else {
                    foreach iterm [$cell getITerms] {
                        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                            lappend next [$iterm getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

proc group_of {name} {
    foreach {pattern group} {
        {u_port_[abc].sram_*}        sram_request
        {u_port_[abc].read_data*}    read_data
        {u_port_[abc].*}             port_control
        {u_fft.word[01]_q*}          fft_word
        {u_fft.write_data_q*}        fft_write_data
        {u_fft.[abc]_*}              fft_request
        {u_fft.twiddle_q*}           fft_twiddle
        {u_fft.g_butterfly*}         butterfly
        {u_fft.*}                    fft_control
    } {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return ""
}

set summary [dict create]
set file [open $out/registers.tsv w]
puts $file "register\tgroup\tregion\tx\ty\tsram_pins\tsram_mean\tsram_max\tport_flops\tport_mean\tport_max\tloads\tload_mean\tload_max"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set name [$inst getName]
    set group [group_of $name]
    if {$group eq ""} continue
    set here [centre $inst]

    # SRAM pins within three cells, and flops of the buffer ports within six
    set pins {}
    set ports {}
    foreach iterm [concat [reached_forward $inst 3] [reached_backward $inst 3]] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [distance $here [pin_point $iterm]]
        }
    }
    if {[string match u_fft.* $name]} {
        foreach iterm [concat [reached_forward $inst 6] [reached_backward $inst 6]] {
            if {[string match u_port_* [[$iterm getInst] getName]]} {
                lappend ports [distance $here [centre [$iterm getInst]]]
            }
        }
    }
    # Distance to the cells that its output drives
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink isInputSignal] && [functional $sink]} {
                lappend loads [distance $here [centre [$sink getInst]]]
            }
        }
    }

    set stats {}
    foreach values [list $pins $ports $loads] {
        if {[llength $values]} {
            lappend stats [llength $values] \
                [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
                [format %.1f [tcl::mathfunc::max {*}$values]]
        } else {
            lappend stats 0 - -
        }
    }
    puts $file [join [list $name $group [region_of {*}$here] {*}[lmap v $here { format %.1f $v }] {*}$stats] \t]

    # Port registers by port, the engine's by group
    if {[regexp {^u_port_([abc])\.} $name -> port]} {
        set key [list port_$port.$group [region_of {*}$here]]
    } else {
        set key [list $group [region_of {*}$here]]
    }
    dict lappend summary $key [list $pins $loads]
}
close $file

set file [open $out/registers_summary.tsv w]
puts $file "group\tregion\tregisters\tsram_mean\tsram_max\tload_mean\tload_max"
foreach key [lsort [dict keys $summary]] {
    set entries [dict get $summary $key]
    set line [list {*}$key [llength $entries]]
    foreach index {0 1} {
        set values [concat {*}[lmap entry $entries { lindex $entry $index }]]
        if {[llength $values]} {
            lappend line [format %.0f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
                [format %.0f [tcl::mathfunc::max {*}$values]]
        } else {
            lappend line - -
        }
    }
    puts $file [join $line \t]
}
close $file
puts "demand: wrote [lsort [glob -tails -directory $out *.tsv]] under $out"
