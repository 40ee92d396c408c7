# -----------------------------------------------------------------------------
# spares.tcl: spare cell groups, placed fixed before global placement
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $threads

read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Regions
# =============================================================================

# The logic column runs from the core's west edge to the halo of the SRAM
# column. Each gap of the column is a region of its own, from the macro
# below it to the macro above it and from the column's west edge to the
# core's east edge.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [lindex [split [$inst getName] .] 0] $inst
    }
}

set column_x0 [$core xMax]
set gaps      [dict create]
set above     [$core yMax]
set pending   ""
foreach item $sram_column {
    lassign $item kind name
    if {$kind ne "macro"} {
        if {$kind eq "gap"} {
            set pending $name
        }
        continue
    }
    if {![dict exists $macros $name]} {
        error "spares: no SRAM $name in the layout"
    }
    set box [[dict get $macros $name] getBBox]
    set column_x0 [expr {min($column_x0, [$box xMin])}]
    if {$pending ne ""} {
        dict set gaps $pending [list [$box yMax] $above]
        set pending ""
    }
    set above [$box yMin]
}

set regions [dict create]
foreach plan $spare_regions {
    lassign $plan name across up copies
    if {$name eq "logic"} {
        set box [list [$core xMin] [$core yMin] [expr {$column_x0 - round($macro_halo * $dbu)}] [$core yMax]]
    } elseif {[dict exists $gaps $name]} {
        lassign [dict get $gaps $name] y0 y1
        set box [list $column_x0 $y0 [$core xMax] $y1]
    } else {
        error "spares: no region $name in the layout"
    }
    dict set regions $name [list $box $across $up $copies]
}

# =============================================================================
# Group layout
# =============================================================================

# The group's cells are dealt to spare_group_rows rows, widest first, each to
# the row with the least width so far
set cells {}
foreach entry $spare_group {
    lassign $entry kind master count
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "spares: no cell $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $index $lib_master [$lib_master getWidth]]
    }
}
set rows_of_group {}
set widths {}
for {set row 0} {$row < $spare_group_rows} {incr row} {
    lappend rows_of_group {}
    lappend widths 0
}
foreach cell [lsort -integer -decreasing -index 3 $cells] {
    set row 0
    for {set k 1} {$k < $spare_group_rows} {incr k} {
        if {[lindex $widths $k] < [lindex $widths $row]} {
            set row $k
        }
    }
    lset rows_of_group $row [concat [lindex $rows_of_group $row] [list $cell]]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 3]}]
}

# Row segments of the core by height; a macro's keep-out cuts a row in two
set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]

proc row_free {row x0 x1} {
    global taken
    set key [$row getName]
    if {![dict exists $taken $key]} {
        return 1
    }
    foreach span [dict get $taken $key] {
        lassign $span a b
        if {$x0 < $b && $a < $x1} {
            return 0
        }
    }
    return 1
}

# The place of each row of the group: spare_group_rows rows one above the
# other, each with free sites for its cells centred on the target, whose
# middle lies nearest the target
proc group_rows {target_x target_y} {
    global levels widths spare_group_rows row_height
    set best {}
    set best_distance {}
    foreach y0 [lsort -integer [dict keys $levels]] {
        set placements {}
        for {set k 0} {$k < $spare_group_rows} {incr k} {
            set y [expr {$y0 + $k * $row_height}]
            if {![dict exists $levels $y]} break
            set width [lindex $widths $k]
            set found {}
            foreach segment [dict get $levels $y] {
                lassign $segment x0 x1 row
                set site_w [[$row getSite] getWidth]
                set x [expr {$target_x - $width / 2}]
                set x [expr {$x0 + (($x - $x0) / $site_w) * $site_w}]
                if {$x >= $x0 && $x + $width <= $x1 && [row_free $row $x [expr {$x + $width}]]} {
                    set found [list $row $x $y]
                    break
                }
            }
            if {![llength $found]} break
            lappend placements $found
        }
        if {[llength $placements] < $spare_group_rows} continue
        set distance [expr {abs($y0 + $spare_group_rows * $row_height / 2 - $target_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $placements
            set best_distance $distance
        }
    }
    return $best
}

# =============================================================================
# Groups
# =============================================================================

proc spare_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

set clock_net  [[$block findBTerm clk] getNet]
set enable_net [$block findNet scan_en]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: clk or scan_en has no net"
}

set group 0
set group_table [list "group\tregion\tx_um\ty_um"]
set made  0
set area  0.0
set flops 0
foreach plan $spare_regions {
    set name [lindex $plan 0]
    lassign [dict get $regions $name] box across up copies
    lassign $box rx0 ry0 rx1 ry1
    for {set j 0} {$j < $up} {incr j} {
        for {set i 0} {$i < $across * $copies} {incr i} {
            set place [expr {$i / $copies}]
            set target_x [expr {round($rx0 + ($place + 0.5) * ($rx1 - $rx0) / double($across))}]
            set target_y [expr {round($ry0 + ($j + 0.5) * ($ry1 - $ry0) / double($up))}]
            set placements [group_rows $target_x $target_y]
            if {![llength $placements]} {
                error [format "spares: no room for group %d in %s at (%.1f, %.1f)" \
                    $group $name [um $target_x] [um $target_y]]
            }
            set prefix [format "%sg%02d" $spare_prefix $group]

            # Tie cells first, so that their nets exist
            set low_nets {}
            set high_net [spare_net ${prefix}_high]
            set members {}
            foreach placement $placements cells_of_row $rows_of_group {
                lassign $placement row x y
                foreach cell $cells_of_row {
                    lassign $cell kind index master width
                    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
                    set x [expr {$x + $width}]
                    lappend members [list $kind $inst]
                    set area [expr {$area + [um $width] * [um [$master getHeight]]}]
                    incr made
                    if {$kind eq "tielo"} {
                        set net [spare_net ${prefix}_low_$index]
                        [$inst findITerm [lindex $tie_low 1]] connect $net
                        lappend low_nets $net
                    } elseif {$kind eq "tiehi"} {
                        [$inst findITerm [lindex $tie_high 1]] connect $high_net
                    }
                }
            }

            # Inputs on the low nets, at most tie_fanout to a net; the flop
            # takes the clock, the scan enable and the high tie on its reset
            set low_pins {}
            foreach member [lsort -index 0 $members] {
                lassign $member kind inst
                if {$kind in {tielo tiehi}} continue
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    set pin [$mterm getName]
                    if {$kind eq "sdff"} {
                        switch $pin {
                            CLK     { $iterm connect $clock_net }
                            SCE     { $iterm connect $enable_net }
                            RESET_B { $iterm connect $high_net }
                            SCD     {}
                            default { lappend low_pins $iterm }
                        }
                        incr flops [expr {$pin eq "CLK"}]
                    } else {
                        lappend low_pins $iterm
                    }
                }
            }
            if {[llength $low_pins] > $tie_fanout * [llength $low_nets]} {
                error "spares: [llength $low_pins] tied inputs for [llength $low_nets] low ties in $prefix"
            }
            set k 0
            foreach iterm $low_pins {
                $iterm connect [lindex $low_nets [expr {$k / $tie_fanout}]]
                incr k
            }

            # Kept from repair, all but the flop, whose clock pin the tree
            # builder must still be free to take
            foreach member $members {
                lassign $member kind inst
                if {$kind ne "sdff"} {
                    $inst setDoNotTouch 1
                }
            }
            foreach net [concat $low_nets [list $high_net]] {
                $net setDoNotTouch 1
            }

            puts [format "spares: group %s in %-5s at (%.1f, %.1f)" $prefix $name [um $target_x] [um $target_y]]
            lappend group_table [format "%d\t%s\t%.2f\t%.2f" $group $name [um $target_x] [um $target_y]]
            incr group
        }
    }
}
puts [format "spares: %d groups, %d cells, %d flops, %.1f um2" $group $made $flops $area]

# =============================================================================
# Save
# =============================================================================

set table [open $::env(FLOW_OUTPUT)_groups.tsv w]
puts $table [join $group_table \n]
close $table

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
