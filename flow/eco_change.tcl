# -----------------------------------------------------------------------------
# eco_change.tcl: functional ECO on the routed macro
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/scan.tcl
set_thread_count $threads

define_corners slow fast
read_liberty -corner slow $std_lib_slow
read_liberty -corner fast $std_lib_fast
foreach slow $sram_libs_slow fast $sram_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

source $::env(ECO_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set start_insts [llength [$block getInsts]]

# =============================================================================
# Nets of the patch
# =============================================================================

# New nets and cells carry the prefix, so that no name of the start database
# is taken again
set eco_prefix eco_
set eco_added  {}
set eco_nets   {}

proc eco_new_net {name} {
    global eco_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name can't be made"
    }
    lappend eco_nets $net
    return $net
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name in the start database"
    }
    return $inst
}

# A released signal is taken where its source cell drives it, so buffers
# that repair put behind that cell don't matter
proc eco_net {reference} {
    global eco_prefix eco_nets
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new {
            set name $eco_prefix[lindex $reference 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [eco_new_net $name]
            }
            return $net
        }
        driver {
            lassign $reference kind name pin
            set iterm [[eco_find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin drives no net"
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : ""}
            }] ""]
            if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq \
                    [[ord::get_db] findMaster $::port_buffer]} {
                return [[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        default {
            error "eco: reference $reference has no net"
        }
    }
}

proc eco_cell {name master} {
    global eco_added
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: cell $name ($master) can't be made"
    }
    lappend eco_added $cell
    return $cell
}

# A constant pin gets a tie cell of its own beside its cell
proc eco_tie {cell pin value} {
    global eco_prefix tie_high tie_low
    lassign [expr {$value ? $tie_high : $tie_low}] master output
    set name ${eco_prefix}tie_[$cell getName]_$pin
    set tie [eco_cell $name $master]
    set net [eco_new_net ${name}_net]
    [$tie findITerm $output] connect $net
    [$cell findITerm $pin] connect $net
    return $tie
}

# Liberty allows eight loads a pin. A released net that has them all gets a
# buffer, which takes over one of its loads and the new one.
set eco_fanout 8

proc eco_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc eco_room {net} {
    global eco_fanout eco_prefix eco_split
    if {[dict exists $eco_split $net]} {
        set net [dict get $eco_split $net]
    }
    if {[eco_loads $net] < $eco_fanout} {
        return $net
    }
    # A register's pin moves, rather than a buffer that leads a subtree
    set moved ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ($moved eq "" || [[[$iterm getInst] getMaster] isSequential])} {
            set moved $iterm
        }
    }
    set buffer [eco_cell ${eco_prefix}split_[$net getName] sg13g2_buf_1]
    set output [eco_new_net ${eco_prefix}split_[$net getName]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $moved disconnect
    $moved connect $output
    dict set eco_split $net $output
    puts "eco: [$net getName] has $eco_fanout loads; [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName]"
    return $output
}
set eco_split {}

proc eco_connect {cell pin reference} {
    if {[lindex $reference 0] eq "constant"} {
        eco_tie $cell $pin [lindex $reference 1]
        return
    }
    set net [eco_net $reference]
    if {[lindex $reference 0] ne "new"} {
        set net [eco_room $net]
    }
    [$cell findITerm $pin] connect $net
}

# =============================================================================
# Logic
# =============================================================================

global_route -start_incremental

foreach entry $eco_cells {
    lassign $entry name master pins
    set cell [eco_cell $eco_prefix$name $master]
    foreach {pin reference} $pins {
        eco_connect $cell $pin $reference
    }
}

# New registers are scan flops from the start. One behind a clock gate in the
# changed netlist holds its value through a multiplexer, because every leaf
# of the tree and every gate already drives its full fanout.
set eco_registers_made {}
foreach entry $eco_registers {
    lassign $entry name master data output clock enable reset
    set flop [eco_cell $name [dict get $scan_twins $master]]
    lappend eco_registers_made $flop
    set output_net [eco_net [list new $output]]
    [$flop findITerm Q] connect $output_net
    if {[llength $enable]} {
        set hold [eco_cell ${eco_prefix}hold_$name sg13g2_mux2_1]
        [$hold findITerm A0] connect $output_net
        eco_connect $hold A1 $data
        eco_connect $hold S $enable
        set hold_net [eco_new_net ${eco_prefix}hold_${name}_net]
        [$hold findITerm X] connect $hold_net
        [$flop findITerm D] connect $hold_net
    } else {
        eco_connect $flop D $data
    }
    eco_connect $flop RESET_B $reset
    if {$clock ne "clk"} {
        error "eco: $name is clocked by $clock"
    }
}

# Registers that take a new next state
set eco_removed {}
set eco_orphans {}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set iterm [[eco_find_inst $name] findITerm $pin]
    lappend eco_orphans [$iterm getNet]
    $iterm disconnect
    $iterm connect [eco_net $reference]
}

# Logic that now drives nothing goes, back to the registers
while {[llength $eco_orphans]} {
    set net [lindex $eco_orphans 0]
    set eco_orphans [lrange $eco_orphans 1 end]
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads} continue
    foreach driver $drivers {
        set master [$driver getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE" || [$driver findITerm SCD] ne "NULL"} continue
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend eco_orphans [$iterm getNet]
            }
        }
        lappend eco_removed [$driver getName] [$master getName]
        odb::dbInst_destroy $driver
    }
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $eco_added] cells added, [expr {[llength $eco_removed] / 2}] removed"
foreach {name master} $eco_removed {
    puts "eco: removed $name $master"
}

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the cells that it connects, new cells
# included, and is then legalized with every start cell locked
proc eco_neighbours {cell positioned} {
    set points {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && (![dict exists $positioned $inst] || [dict get $positioned $inst])} {
                lappend points [$inst getLocation]
            }
        }
    }
    return $points
}

set positioned {}
proc eco_place_round {} {
    global eco_added positioned
    foreach cell $eco_added {
        if {![dict exists $positioned $cell]} {
            dict set positioned $cell 0
        }
    }
    foreach cell $eco_added {
        set points [eco_neighbours $cell $positioned]
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        $cell setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
        $cell setPlacementStatus PLACED
        dict set positioned $cell 1
    }
}
for {set round 0} {$round < 8} {incr round} {
    eco_place_round
}
foreach cell $eco_added {
    if {![dict get $positioned $cell]} {
        error "eco: [$cell getName] connects to no placed cell"
    }
}

# =============================================================================
# Clock and scan of the new registers
# =============================================================================

# Leaves of the free tree: nets behind clk, reached through buffers alone,
# that clock registers, with their load counts
proc eco_free_leaves {} {
    set block  [ord::get_db_block]
    set leaves {}
    set queue  [list [[$block findBTerm clk] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GATE] eq "NULL"} {
                    incr sinks
                }
            } elseif {[string match sg13g2_buf_* [$master getName]] || \
                          [string match sg13g2_inv_* [$master getName]]} {
                set out [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            }
        }
        if {$sinks} {
            lappend leaves [list $net $loads]
        }
    }
    return $leaves
}

proc eco_distance {inst net} {
    lassign [$inst getLocation] x y
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            return [expr {abs($x - $dx) + abs($y - $dy)}]
        }
    }
    error "eco: leaf [$net getName] has no driver"
}

# Each new flop takes a leaf of its own
set leaves [eco_free_leaves]
puts "eco: [llength $leaves] leaves of the free tree"
set eco_clock_pins {}
foreach flop $eco_registers_made {
    set best ""
    foreach leaf $leaves {
        lassign $leaf net loads
        if {$loads >= $eco_fanout} continue
        set distance [eco_distance $flop $net]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no leaf of the free tree has room for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best

    # The flop moves beside its leaf's buffer, since a long clock wire would
    # slow the edge at every sink of the leaf
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            $flop setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    set index [lsearch -index 0 -exact $leaves $best]
    lset leaves $index 1 $eco_fanout
    lappend eco_clock_pins [$flop getName]/CLK
    puts [format "eco: %s clocked by leaf %s, %.1f um from its logic" [$flop getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# Each new flop goes into its nearest neighbour's chain, just ahead of it
foreach flop $eco_registers_made {
    lassign [$flop getLocation] x y
    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $flop || [$inst findITerm SCD] eq "NULL"} continue
        if {[lsearch -exact $eco_registers_made $inst] >= 0} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($x - $ix) + abs($y - $iy)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$flop findITerm SCD] connect $scan_in
    [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
    [$flop findITerm SCE] connect [eco_room [[$best findITerm SCE] getNet]]
    puts [format "eco: %s joins the chain ahead of %s, %.1f um away" [$flop getName] [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# Split buffers made above start beside their cells as well
for {set round 0} {$round < 4} {incr round} {
    eco_place_round
}

# =============================================================================
# Legalization
# =============================================================================

# Start cells are locked, so only the new cells move into free sites
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Chains as they now stand, in the stitch's own report line, for the flush.
# A chain is followed from its port through buffers and inverters to each
# scan input.
proc eco_next_flop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set lengths {}
for {set k 0} {$k < $scan_chains} {incr k} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set count 0
    while {[set flop [eco_next_flop $net]] ne ""} {
        incr count
        set net [[$flop findITerm Q] getNet]
        if {$count > 100000} {
            error "eco: chain $k does not end"
        }
    }
    lappend lengths $count
}
puts "scan: $scan_chains chains of [join $lengths {, }] flops"

# =============================================================================
# Routing
# =============================================================================

# Only nets whose pins changed are routed again
set touched {}
foreach cell $eco_added {
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
        }
    }
}
foreach entry $eco_reconnect {
    set net [[[eco_find_inst [lindex $entry 0]] findITerm [lindex $entry 1]] getNet]
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $touched] nets to route"
global_connect
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt

filler_placement $fill_cells
global_connect

# =============================================================================
# Checks and save
# =============================================================================

check_placement
check_supplies
check_antennas

set out [open $::env(FLOW_OUTPUT)_cells.txt w]
puts $out "added [llength $eco_added] removed [expr {[llength $eco_removed] / 2}] nets [llength $touched]"
foreach cell $eco_added {
    puts $out "added [$cell getName] [[$cell getMaster] getName]"
}
foreach {name master} $eco_removed {
    puts $out "removed $name $master"
}
foreach pin $eco_clock_pins {
    puts $out "clock $pin"
}
foreach net $eco_nets {
    puts $out "net [$net getName]"
}
close $out

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
