# -----------------------------------------------------------------------------
# guides.tcl: placement regions that follow the data flow
# -----------------------------------------------------------------------------

# The netlist is flat: only registers, clock gates and ties keep the name of
# their unit. A cell whose loads all belong to one unit is taken into it, so
# each unit takes the logic that computes its registers' inputs, and a cell
# that feeds two units stays at the top level. Nets of more than
# region_net_limit pins, such as resets and selects, are not followed.
proc unit_labels {} {
    global place_regions region_net_limit
    set block  [ord::get_db_block]
    set labels [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || ![string match u_* $name]} continue
        set label [lindex [split $name .] 0]
        foreach region $place_regions {
            lassign $region region_name patterns
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set label $region_name
                }
            }
        }
        dict set labels $name $label
    }

    set growing 1
    while {$growing} {
        set found {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set master [$inst getMaster]
            if {[dict exists $labels $name] || [$master isBlock] || [$master isSequential]} continue
            set near {}
            set waiting 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set terms [$net getITerms]
                if {[llength $terms] > $region_net_limit} continue
                foreach other $terms {
                    if {![$other isInputSignal]} continue
                    set other_name [[$other getInst] getName]
                    if {[dict exists $labels $other_name]} {
                        lappend near [dict get $labels $other_name]
                    } elseif {![[[$other getInst] getMaster] isBlock]} {
                        set waiting 1
                    }
                }
            }
            if {!$waiting && [llength [lsort -unique $near]] == 1} {
                lappend found $name [lindex $near 0]
            }
        }
        set growing [llength $found]
        foreach {name label} $found {
            dict set labels $name $label
        }
    }
    return $labels
}

# A region's box spans the gaps of the SRAM column named by its y range, from
# the foot of the first to the head of the second, and in x either the
# channels (from the logic column's east edge to the core's) or the logic
# column from the given x to its east edge
proc region_box {first last span} {
    global sram_column macro_halo
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]

    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [lindex [split [$inst getName] .] 0] $inst
        }
    }

    set column_x0 [$core xMax]
    set gaps [dict create]
    set above [$core yMax]
    set pending ""
    foreach item $sram_column {
        lassign $item kind name
        if {$kind ne "macro"} {
            if {$kind eq "gap"} {
                set pending $name
            }
            continue
        }
        set box [[dict get $macros $name] getBBox]
        set column_x0 [expr {min($column_x0, [$box xMin])}]
        if {$pending ne ""} {
            dict set gaps $pending [list [$box yMax] $above]
            set pending ""
        }
        set above [$box yMin]
    }
    set logic_x1 [expr {$column_x0 - round($macro_halo * $dbu)}]

    foreach gap [list $first $last] {
        if {![dict exists $gaps $gap]} {
            error "guides: the SRAM column has no gap $gap"
        }
    }
    set y0 [lindex [dict get $gaps $first] 0]
    set y1 [lindex [dict get $gaps $last] 1]
    if {$span eq "channel"} {
        return [list $logic_x1 $y0 [$core xMax] $y1]
    }
    return [list [expr {max([$core xMin], round($span * $dbu))}] $y0 $logic_x1 $y1]
}

# Regions hold their cells through global placement only. A region keeps
# every other cell out, also the buffers of repair and the hold cells at the
# SRAM pins, which would then be moved far away, so the regions are removed
# before repair.
proc create_place_regions {} {
    global place_regions
    if {[llength $place_regions] == 0} {
        return
    }
    set block  [ord::get_db_block]
    set labels [unit_labels]
    foreach region $place_regions {
        lassign $region name patterns first last span
        set box [region_box $first $last $span]
        set db_region [odb::dbRegion_create $block $name]
        odb::dbBox_create $db_region {*}$box
        set count 0
        set area 0.0
        dict for {inst_name label} $labels {
            if {$label ne $name} continue
            set inst [$block findInst $inst_name]
            $db_region addInst $inst
            incr count
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        }
        if {$count == 0} {
            error "guides: region $name takes no cell"
        }
        set dbu [$block getDbUnitsPerMicron]
        set box_area [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
        puts [format "guides: region %-7s %6d cells, %7.0f um2 in (%.2f %.2f) (%.2f %.2f) um, %.0f%% of its box" \
            $name $count [expr {$area / $dbu / $dbu}] {*}[lmap value $box { expr {double($value) / $dbu} }] \
            [expr {100.0 * $area / $box_area}]]
    }
}

proc remove_place_regions {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}

# =============================================================================
# Edge registers
# =============================================================================

# The four-copy top reads each edge output against its own budget, which
# counts the macro's clock-to-output in full, while the register that drives
# the output has a whole cycle for its own inputs. So every register that
# drives a west or east output directly goes to its port, inset um inside
# the core from the edge, for legal placement to settle.
proc place_edge_registers {patterns inset} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {round($inset * $dbu)}]
    set moved 0
    set ports 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {![string match $pattern $name]} continue; set pattern }]]} continue
        incr ports
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm SCD] eq "NULL"} {
            puts "guides: $name is driven by no register, left where it is"
            continue
        }
        set box [$bterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [expr {([$box yMin] + [$box yMax]) / 2}]
        if {2 * $x > [$core xMin] + [$core xMax]} {
            set x [expr {[$core xMax] - $step}]
        } else {
            set x [expr {[$core xMin] + $step}]
        }
        $driver setLocation $x $y
        incr moved
    }
    if {$ports == 0} {
        error "guides: no output port matches $patterns"
    }
    puts "guides: $moved of $ports edge output registers moved to their ports"
}
