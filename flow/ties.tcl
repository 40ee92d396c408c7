# -----------------------------------------------------------------------------
# ties.tcl: shared tie cells, each for a few nearby pins
# -----------------------------------------------------------------------------

# After global placement every tied pin has a tie cell of its own. The pins
# are walked in bands of tie_band um, west to east and back, and taken in
# runs of at most tie_fanout pins whose half perimeter stays within tie_span
# um; each run shares one tie cell, placed at its middle. A tie net so stays
# short and within the kit's fanout limit. Its net is kept from repair: a tie
# net carries no edge, but repair would otherwise buffer it as a slow net
# and grow a tree of buffers across the die.

proc tie_share {master pin fanout band_um span_um} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_um * $dbu)}]
    set span  [expr {round($span_um * $dbu)}]

    # Loads of every tie cell of the master
    set ties   {}
    set points {}
    global spare_prefix
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match ${spare_prefix}* [$inst getName]]} continue
        lappend ties $inst
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend points [list $row $key $x $y $iterm]
        }
    }
    foreach inst $ties {
        set net [[$inst findITerm $pin] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    set points [lsort -integer -index 1 $points]
    set points [lsort -integer -index 0 $points]

    # Runs along the walk
    set runs {}
    set run  {}
    foreach point $points {
        lassign $point row key x y
        if {[llength $run]} {
            set x0 [expr {min($rx0, $x)}]
            set x1 [expr {max($rx1, $x)}]
            set y0 [expr {min($ry0, $y)}]
            set y1 [expr {max($ry1, $y)}]
            if {[llength $run] < $fanout && ($x1 - $x0) + ($y1 - $y0) <= $span} {
                lappend run $point
                lassign [list $x0 $x1 $y0 $y1] rx0 rx1 ry0 ry1
                continue
            }
            lappend runs $run
        }
        set run [list $point]
        lassign [list $x $x $y $y] rx0 rx1 ry0 ry1
    }
    if {[llength $run]} {
        lappend runs $run
    }

    # One tie cell for each run
    set nets  {}
    set made  0
    set loads 0
    set lib_master [[ord::get_db] findMaster $master]
    foreach run $runs {
        set name "tie_share_[string range $master 7 end]_$made"
        set tie  [odb::dbInst_create $block $lib_master $name]
        set net  [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $pin] connect $net
        set sx 0
        set sy 0
        foreach point $run {
            lassign $point row key x y iterm
            $iterm connect $net
            incr sx $x
            incr sy $y
        }
        set n [llength $run]
        $tie setLocation [expr {$sx / $n}] [expr {$sy / $n}]
        $tie setPlacementStatus PLACED
        lappend nets [$net getName]
        incr made
        incr loads $n
    }
    puts [format "ties: %s, %d tie cells for %d pins, at most %d to a cell within %.0f um of half perimeter" \
        $master $made $loads $fanout $span_um]
    return $nets
}

# Tie cells and nets as they stand, kept from repair
proc tie_keep {nets} {
    foreach name $nets {
        set_dont_touch [get_nets $name]
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}

# Worst tied pin: most pins and longest spread of any tie net
proc tie_report {nets} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set worst_fanout 0
    set worst_span   0.0
    set worst_net    ""
    foreach name $nets {
        set net [$block findNet $name]
        set xs {}
        set ys {}
        set loads 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            lappend xs $x
            lappend ys $y
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                               [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set worst_fanout [expr {max($worst_fanout, $loads)}]
        if {$span > $worst_span} {
            set worst_span $span
            set worst_net  $name
        }
    }
    puts [format "ties: %d tie nets, at most %d pins on one, widest %s with a half perimeter of %.1f um" \
        [llength $nets] $worst_fanout $worst_net $worst_span]
}
