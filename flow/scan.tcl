# -----------------------------------------------------------------------------
# scan.tcl: scan flop swap and chain stitching by location
# -----------------------------------------------------------------------------

# =============================================================================
# Swap, after the floorplan
# =============================================================================

# Every flop is remade as its scan twin of the same drive, under its own name
# and with its own connections. The scan enable of each joins scan_en; its
# scan data stays open until the chains are stitched.
proc scan_swap {} {
    global scan_twins
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $enable
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $scan_twins [$master getName]]} continue
        set twin  [$db findMaster [dict get $scan_twins [$master getName]]]
        set name  [$inst getName]
        set nets  {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"

    # Clock gates that synthesis put in for register enables come with their
    # test enable tied off: each joins scan_en, so that shift clocks every
    # flop behind it
    global clock_gate_cells
    set joined 0
    foreach inst [$block getInsts] {
        if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq $enable} continue
        $pin disconnect
        $pin connect $enable
        incr joined
    }
    puts "scan: $joined clock gates take scan_en on their test enable"
    return $swapped
}

# =============================================================================
# Stitch, after a first global placement
# =============================================================================

# The core is cut into scan_chains strips of equal flop count from west to
# east. Chain k runs from scan_in[k] north through the west half of strip k
# and back south through its east half to scan_out[k], so both of its ends
# lie near the south edge where the scan pins are.
proc scan_stitch {} {
    global scan_chains scan_out_buffer spare_prefix
    set block [ord::get_db_block]

    # Spare flops stand fixed in their groups and join the chains
    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[$inst isFixed] && ![string match ${spare_prefix}* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $flops]
    if {$count < $scan_chains} {
        error "scan: $count scan flops for $scan_chains chains"
    }
    set flops [lsort -integer -index 0 $flops]

    set lengths {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set first [expr {$k * $count / $scan_chains}]
        set last  [expr {($k + 1) * $count / $scan_chains - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
        set chain [lmap flop [concat $north $south] { lindex $flop 2 }]

        set source [scan_port_net scan_in\[$k\]]
        foreach inst $chain {
            [$inst findITerm SCD] connect $source
            set source [scan_output_net $inst]
        }
        scan_drive_output $k $source [lindex $chain end]
        lappend lengths [llength $chain]
    }
    puts "scan: $scan_chains chains of [join $lengths {, }] flops"
    return $lengths
}

# The net of an input port, made if the netlist left the port open
proc scan_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net on a flop's Q, made if Q is open
proc scan_output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
        $iterm connect $net
    }
    return $net
}

# The RTL ties each scan output low. Its tie cell goes, and a buffer beside
# the last flop of the chain drives the port, so the functional net on Q
# carries no port load.
proc scan_drive_output {k source last} {
    global scan_out_buffer
    set block [ord::get_db_block]
    set name  scan_out\[$k\]
    set net   [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
                error "scan: $name is driven by [$driver getName], not by a tie cell"
            }
            odb::dbInst_destroy $driver
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] scan_out_buffer_$k]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

# =============================================================================
# Reorder, once the clock tree stands
# =============================================================================

# Each chain keeps its flops and its ends, and takes them again leaf by
# leaf: flops that share a clock leaf follow each other, and the leaves
# follow the nearest one from the scan input on. A scan path between two
# flops of one leaf sees no skew, which saves most hold cells on the chains.
proc scan_reorder {} {
    global scan_chains
    set block [ord::get_db_block]

    set flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL"} {
            incr flops
        }
    }
    set traced  0
    set lengths {}
    for {set k 0} {$k < $scan_chains} {incr k} {
        set chain  [scan_trace [scan_port_net scan_in\[$k\]]]
        set source [[[lindex $chain 0] findITerm SCD] getNet]
        set out_buffer [$block findInst scan_out_buffer_$k]
        if {$out_buffer eq "NULL"} {
            error "scan: chain $k has no scan_out_buffer_$k"
        }
        set ends [lmap iterm [scan_loads [[[lindex $chain end] findITerm Q] getNet]] { $iterm getInst }]
        if {$out_buffer ni $ends} {
            error "scan: chain $k ends at [[lindex $chain end] getName], away from scan_out_buffer_$k"
        }
        incr traced [llength $chain]

        # Flops by clock leaf, each leaf at the middle of its flops
        set leaves [dict create]
        foreach inst $chain {
            set clock [[$inst findITerm CLK] getNet]
            dict lappend leaves [expr {$clock eq "NULL" ? "" : [$clock getName]}] $inst
        }
        set port_box [[$block findBTerm scan_in\[$k\]] getBBox]
        set at [list [$port_box xMin] [$port_box yMin]]
        set order {}
        set groups [dict keys $leaves]
        while {[llength $groups]} {
            set best ""
            set best_distance {}
            foreach leaf $groups {
                foreach inst [dict get $leaves $leaf] {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            set members [dict get $leaves $best]
            while {[llength $members]} {
                set pick 0
                set pick_distance {}
                for {set i 0} {$i < [llength $members]} {incr i} {
                    lassign [[lindex $members $i] getLocation] x y
                    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                    if {$pick_distance eq "" || $distance < $pick_distance} {
                        set pick $i
                        set pick_distance $distance
                    }
                }
                set inst [lindex $members $pick]
                lappend order $inst
                set at [$inst getLocation]
                set members [lreplace $members $pick $pick]
            }
            set groups [lsearch -all -inline -not -exact $groups $best]
        }

        # The old links go, then the chain is stitched in the new order
        foreach inst $chain {
            [$inst findITerm SCD] disconnect
        }
        [$out_buffer findITerm A] disconnect
        foreach inst $order {
            [$inst findITerm SCD] connect $source
            set source [scan_output_net $inst]
        }
        [$out_buffer findITerm A] connect $source
        $out_buffer setLocation {*}[[lindex $order end] getLocation]
        $out_buffer setPlacementStatus PLACED
        lappend lengths [llength $order]
    }
    if {$traced != $flops} {
        error "scan: the chains hold $traced of $flops scan flops"
    }
    scan_drop_dangling
    puts "scan: $scan_chains chains of [join $lengths {, }] flops"
    return $lengths
}

# Flops of a chain in order, from its scan input net on through buffers
proc scan_trace {net} {
    set chain {}
    set seen [dict create]
    while {1} {
        set next ""
        foreach iterm [scan_loads $net] {
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} break
        dict set seen [$next getName] 1
        lappend chain $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    if {![llength $chain]} {
        error "scan: no flop behind [$net getName]"
    }
    return $chain
}

# Loads of a net, through the buffers, delay cells and inverters that repair
# put in; an odd count of inverters on the way is an error
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            lappend loads $iterm
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out $inverted]
            }
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend loads {*}[scan_loads $out [expr {!$inverted}]]
            }
        } else {
            if {$inverted && [[$iterm getMTerm] getName] eq "SCD"} {
                error "scan: [$inst getName] takes its scan data through an odd count of inverters"
            }
            lappend loads $iterm
        }
    }
    return $loads
}

# Buffers left driving nothing, and their nets
proc scan_drop_dangling {} {
    set block [ord::get_db_block]
    set dropped 1
    set count 0
    while {$dropped} {
        set dropped 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [$inst findITerm [expr {[string match sg13g2_inv* [[$inst getMaster] getName]] ? "Y" : "X"}]]
            set net [$output getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
            if {$net ne "NULL" && [llength [$net getBTerms]] > 0} continue
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            incr count
            set dropped 1
        }
    }
    puts "scan: $count buffers left without loads removed"
}
