# -----------------------------------------------------------------------------
# clock_tree.tcl: fixed-depth distribution trees and their balance
# -----------------------------------------------------------------------------

# =============================================================================
# Building
# =============================================================================

set tree_made  {}
set tree_estimate -placement
set tree_blocked  {}
set tree_sinks [dict create]
set tree_nodes [dict create]

proc tree_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y $iterm
}

proc tree_points {iterms} {
    lmap iterm $iterms { tree_point $iterm }
}

# Middle of the points' bounding box, so that a node lies as far from its
# nearest load as from its farthest. A middle that falls on an SRAM or its
# halo moves to the edge on the side of most of the loads, since the rows
# there would otherwise push it across the SRAM.
proc tree_middle {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach box $::tree_blocked {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set below 0
            foreach load_y $ys {
                if {$load_y < ($y0 + $y1) / 2} {
                    incr below
                }
            }
            set y [expr {2 * $below > [llength $ys] ? $y0 : $y1}]
            break
        }
    }
    list $x $y
}

# SRAMs with their halo, in database units
proc tree_blocks {halo} {
    set block [ord::get_db_block]
    set grow  [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set ::tree_blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::tree_blocked [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
        }
    }
}

# Equal counts across the longer side of the bounding box
proc tree_split {points parts} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set count  [llength $sorted]
    set groups {}
    for {set k 0} {$k < $parts} {incr k} {
        set first [expr {($k * $count) / $parts}]
        set last  [expr {(($k + 1) * $count) / $parts - 1}]
        if {$last >= $first} {
            lappend groups [lrange $sorted $first $last]
        }
    }
    return $groups
}

# Smallest branching at which the levels hold every sink
proc tree_branching {sinks cluster levels} {
    set branching 1
    while {pow($branching, $levels) * $cluster < $sinks} {
        incr branching
    }
    return $branching
}

# One buffer between the parent net and the given loads
proc tree_cell {parent loads master name location level} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType [$parent getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$inst findITerm A] connect $parent
    [$inst findITerm X] connect $net
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend ::tree_made $inst
    dict set ::tree_sinks $name $loads
    dict lappend ::tree_nodes $level $name
    return $net
}

# Levels below a head: each node splits its sinks in equal parts and the
# last level drives the sinks
proc tree_levels {net points levels branching prefix branch_cell leaf_cell {level 1}} {
    set cell [expr {$level == $levels ? $leaf_cell : $branch_cell}]
    set k 0
    foreach part [tree_split $points $branching] {
        set name  ${prefix}_$k
        set loads [lmap point $part { lindex $point 2 }]
        set child [tree_cell $net $loads $cell $name [tree_middle $part] $level]
        if {$level < $levels} {
            tree_levels $child $part $levels $branching $name $branch_cell $leaf_cell [expr {$level + 1}]
        }
        incr k
    }
}

# Loads behind the buffers and inverters that repair put on a net, with those
# cells taken out and the loads joined to the net again. Every load must
# see the net's own polarity.
proc tree_flatten {net} {
    set loads  {}
    set cells  {}
    set nets   [list [list $net 0]]
    while {[llength $nets]} {
        set next {}
        foreach item $nets {
            lassign $item current inverted
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_inv_* $master]} {
                    lappend cells $inst
                    lappend next [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
                } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                    lappend cells $inst
                    lappend next [list [[$inst findITerm X] getNet] $inverted]
                } elseif {$inverted} {
                    error "tree_flatten: [$inst getName] sees [$net getName] inverted"
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next
    }
    foreach inst $cells {
        set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }] 0]
        odb::dbInst_destroy $inst
        if {$output ne $net} {
            odb::dbNet_destroy $output
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "tree: [$net getName], [llength $cells] cells taken out, [llength $loads] loads"
    return $loads
}

# =============================================================================
# Balance
# =============================================================================

# Levels and sinks of a saved tree, walked down from its heads
proc tree_recover {pattern} {
    set ::tree_nodes [dict create]
    set ::tree_sinks [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            tree_walk $inst 0
        }
    }
}

proc tree_walk {inst level} {
    set name  [$inst getName]
    set sinks {}
    dict lappend ::tree_nodes $level $name
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[string match clock_tree_* [$load getName]]} {
            lappend sinks {*}[tree_walk $load [expr {$level + 1}]]
        } else {
            lappend sinks $iterm
        }
    }
    dict set ::tree_sinks $name $sinks
    return $sinks
}

proc tree_sink_pins {name} {
    set pins {}
    foreach iterm [dict get $::tree_sinks $name] {
        set cell [get_cells [[$iterm getInst] getName]]
        lappend pins [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
    }
    return $pins
}

proc tree_latest {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

proc tree_load_slew {name} {
    set net  [[[ord::get_db_block] findInst $name] findITerm X]
    set slew 0.0
    foreach iterm [[$net getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [get_cells [[$iterm getInst] getName]]
        set pin  [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return $slew
}

# Masters of a level's nodes, with the routes of their nets made again
proc tree_swap {swaps} {
    set block [ord::get_db_block]
    if {$::tree_estimate eq "-global_routing"} {
        global_route -start_incremental
    }
    foreach {node master} $swaps {
        [$block findInst $node] swapMaster [[ord::get_db] findMaster $master]
    }
    if {$::tree_estimate eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental
    }
    estimate_parasitics $::tree_estimate
}

# Each node of a level takes the weakest cell that keeps its sinks' latest
# arrival within the target and the slew at its loads within the limit, so
# early branches catch up with the latest one
proc tree_balance_level {level sizes target slew_limit} {
    set nodes [dict get $::tree_nodes $level]
    set pins  [dict create]
    foreach node $nodes {
        dict set pins $node [tree_sink_pins $node]
    }

    set latest [dict create]
    set slew   [dict create]
    foreach master $sizes {
        tree_swap [concat {*}[lmap node $nodes { list $node $master }]]
        foreach node $nodes {
            dict set latest $node $master [tree_latest [dict get $pins $node]]
            dict set slew $node $master [tree_load_slew $node]
        }
    }

    set chosen [dict create]
    set swaps  {}
    foreach node $nodes {
        set best [lindex $sizes 0]
        foreach master $sizes {
            if {[dict get $latest $node $master] <= $target && [dict get $slew $node $master] <= $slew_limit} {
                set best $master
            }
        }
        lappend swaps $node $best
        dict incr chosen $best
    }
    tree_swap $swaps
    puts [format "tree: level %s, %d nodes within %.3f ns: %s" $level [llength $nodes] $target $chosen]
}
