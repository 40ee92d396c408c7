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
    dict set ::tree_sinks $name [tree_expand $loads]
    dict lappend ::tree_nodes $level $name
    return $net
}

# =============================================================================
# Leaf gates
# =============================================================================

# A clock gate that synthesis put in for the enable of a few registers drives
# at most tree_cluster_size of them and no other gate. It stands in the tree
# in place of a leaf, so that its registers sit as deep as all others.
proc tree_leaf_gate {iterm} {
    set inst [$iterm getInst]
    if {![string match $::clock_gate_cells [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        return 0
    }
    set loads 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[string match $::clock_gate_cells [[[$load getInst] getMaster] getName]]} {
            return 0
        }
        incr loads
    }
    expr {$loads <= $::tree_cluster_size}
}

# Sinks below a load: a leaf gate and the tree's own cells are walked
# through to the registers and SRAMs behind them
proc tree_expand {iterms} {
    set sinks {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match clock_tree_* [$inst getName]]} {
            set output [$inst findITerm X]
        } elseif {[tree_leaf_gate $iterm]} {
            set output [$inst findITerm GCLK]
        } else {
            lappend sinks $iterm
            continue
        }
        set below [lmap load [[$output getNet] getITerms] { if {[$load isOutputSignal]} continue; set load }]
        lappend sinks {*}[tree_expand $below]
    }
    return $sinks
}

# Points cut into parts of at most size, as few as the count allows, by
# halving across the longer side. With a span in database units, a part is
# halved further until its half perimeter is within it.
proc tree_clusters {points size {span 0}} {
    set count  [llength $points]
    set xs     [lmap point $points { lindex $point 0 }]
    set ys     [lmap point $points { lindex $point 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count <= 1 || ($count <= $size && ($span == 0 || $span_x + $span_y <= $span))} {
        return [list $points]
    }
    set parts  [expr {max(2, ($count + $size - 1) / $size)}]
    set first  [expr {$parts / 2}]
    set cut    [expr {($count * $first) / $parts}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    concat [tree_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
           [tree_clusters [lrange $sorted $cut end] $size $span]
}

# Net that a net copies: up through the buffers that repair put on it
proc tree_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Leaf gates that open on one enable and hang on one clock net are alike, so
# their registers are shared out among them anew by place: parts of at most
# tree_cluster_size registers within a half perimeter of span um, one gate
# for each part. Gates are copied or taken out as the parts need.
proc tree_regroup_gates {span_um} {
    set block   [ord::get_db_block]
    set span    [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    set classes [dict create]
    foreach inst [$block getInsts] {
        if {![string match $::clock_gate_cells [[$inst getMaster] getName]]} continue
        set clock [$inst findITerm CLK]
        if {![tree_leaf_gate $clock]} continue
        set enable [tree_source [[$inst findITerm GATE] getNet]]
        dict lappend classes [list [$enable getName] [[$clock getNet] getName]] $inst
    }
    set before 0
    set after  0
    set made   0
    foreach {key gates} $classes {
        set flops {}
        foreach gate $gates {
            foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} {
                    lappend flops $load
                }
            }
        }
        set parts    [tree_clusters [tree_points $flops] $::tree_cluster_size $span]
        set template [lindex $gates 0]
        while {[llength $gates] < [llength $parts]} {
            set name [$template getName]_$made
            set gate [odb::dbInst_create $block [$template getMaster] $name]
            foreach pin {GATE SCE CLK} {
                [$gate findITerm $pin] connect [[$template findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect [odb::dbNet_create $block ${name}_clock]
            $gate setLocation {*}[$template getLocation]
            $gate setPlacementStatus PLACED
            lappend gates $gate
            incr made
        }
        incr before [llength $gates]
        set used [lrange $gates 0 [expr {[llength $parts] - 1}]]
        foreach part $parts gate $used {
            set gated [[$gate findITerm GCLK] getNet]
            foreach point $part {
                set iterm [lindex $point 2]
                if {[$iterm getNet] ne $gated} {
                    $iterm disconnect
                    $iterm connect $gated
                }
            }
        }
        foreach gate [lrange $gates [llength $parts] end] {
            set gated [[$gate findITerm GCLK] getNet]
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $gated
        }
        incr after [llength $parts]
    }
    puts [format "tree: %d leaf gates on %d enables shared out by place, %d gates now (%d copies made)" \
        [expr {$before - $made}] [dict size $classes] $after $made]
}

# One level of full nodes over the given input pins, all on the net parent:
# each node takes at most size of them. Returns the nodes' input pins.
proc tree_pack_level {parent pins size cell prefix level {span 0}} {
    set block [ord::get_db_block]
    set inputs {}
    set k 0
    foreach part [tree_clusters [tree_points $pins] $size $span] {
        set name ${prefix}_${level}_$k
        tree_cell $parent [lmap point $part { lindex $point 2 }] $cell $name [tree_middle $part] $level
        lappend inputs [[$block findInst $name] findITerm A]
        incr k
    }
    return $inputs
}

# Levels 1 to levels below a head, built from the sinks up with full nodes:
# leaves of at most cluster sinks within tree_leaf_span um, then nodes of at most tree_cluster_size
# below them. A leaf gate takes the place of a node of level levels - 1 and
# drives one leaf of its own, so that its registers lie as deep as all
# others. Every load of the head is on its net when this starts. Returns
# the count of nodes on each level.
proc tree_build {head loads levels cluster prefix branch_cell leaf_cell} {
    set block [ord::get_db_block]
    set gates {}
    set sinks {}
    foreach iterm $loads {
        if {[tree_leaf_gate $iterm]} {
            lappend gates $iterm
        } else {
            lappend sinks $iterm
        }
    }
    set counts {}
    set pins {}
    set span [expr {round($::tree_leaf_span * [$block getDbUnitsPerMicron])}]
    if {[llength $sinks]} {
        set pins [tree_pack_level $head $sinks $cluster $leaf_cell $prefix $levels $span]
    }
    set k 0
    foreach iterm $gates {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        set below [lmap load [$gated getITerms] { if {[$load isOutputSignal]} continue; set load }]
        set middle [tree_middle [tree_points $below]]
        [$iterm getInst] setLocation {*}$middle
        tree_cell $gated $below $leaf_cell ${prefix}_${levels}_g$k $middle $levels
        incr k
    }
    lappend counts [expr {[llength $pins] + [llength $gates]}]
    for {set level [expr {$levels - 1}]} {$level >= 1} {incr level -1} {
        if {[llength $pins]} {
            set pins [tree_pack_level $head $pins $::tree_cluster_size $branch_cell $prefix $level]
        }
        if {$level == $levels - 1} {
            lappend pins {*}$gates
            lappend counts [expr {[llength $pins] - [llength $gates]}]
        } else {
            lappend counts [llength $pins]
        }
    }
    if {[llength $pins] > $::tree_cluster_size} {
        error "tree_build: $prefix has [llength $pins] nodes on level 1, over $::tree_cluster_size"
    }
    return [lreverse $counts]
}

# A tree of full nodes from the loads up: leaves of at most cluster loads,
# then nodes of at most cluster leaves, until the head drives at most
# cluster nodes. Every load lies equally deep. cells names the cell of each
# level from the leaves up, the last for all higher ones; a leaf's loads lie
# within a half perimeter of span_um where their places allow.
proc tree_packed {head loads cluster prefix cells {span_um 0}} {
    set block [ord::get_db_block]
    set span  [expr {round($span_um * [$block getDbUnitsPerMicron])}]
    set depth 0
    while {[llength $loads] > $cluster} {
        set cell [lindex $cells [expr {min($depth, [llength $cells] - 1)}]]
        set next {}
        set k 0
        foreach part [tree_clusters [tree_points $loads] $cluster [expr {$depth == 0 ? $span : 0}]] {
            set name ${prefix}_${depth}_$k
            tree_cell $head [lmap point $part { lindex $point 2 }] $cell $name [tree_middle $part] packed
            lappend next [[$block findInst $name] findITerm A]
            incr k
        }
        puts "tree: $prefix, [llength $next] cells of $cell at depth $depth from the loads"
        set loads $next
        incr depth
    }
    return $depth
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

    # The SRAM clock pins aim early: their data, mask and address pins need
    # about 1 ns of hold, which an early clock shortens, and their read
    # paths bind, which an early clock relieves
    set chosen [dict create]
    set swaps  {}
    foreach node $nodes {
        set node_target $target
        foreach iterm [dict get $::tree_sinks $node] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set node_target [expr {$target - $::tree_sram_advance}]
                break
            }
        }
        set best [lindex $sizes 0]
        foreach master $sizes {
            if {[dict get $latest $node $master] <= $node_target && [dict get $slew $node $master] <= $slew_limit} {
                set best $master
            }
        }
        lappend swaps $node $best
        dict incr chosen $best
    }
    tree_swap $swaps
    puts [format "tree: level %s, %d nodes within %.3f ns: %s" $level [llength $nodes] $target $chosen]
}
