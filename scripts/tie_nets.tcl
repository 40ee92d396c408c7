# -----------------------------------------------------------------------------
# tie_nets.tcl: tie nets of a routed macro, by fanout, span and load
# -----------------------------------------------------------------------------

# A report, not a check: it lists the tie nets of TIE_DEF with extracted
# wires (TIE_SPEF, slow corner) and prints the widest ones with their pin
# and wire capacitance and the slew that the timer gives at their pins. A tie
# cell has no timing arc, so the timer carries no slew on its net; the
# capacitance against the kit's default limit is the figure that counts.
# It stops with an error where an input is missing or a net has no driver.

source $::env(TIE_SETTINGS)

foreach name {TIE_DEF TIE_SPEF TIE_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        error "tie_nets: $name is not set or not readable"
    }
}

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_def $::env(TIE_DEF)
set ::clock_tree_built 1
set ACQ_MODE func
read_sdc $::env(TIE_SDC)
read_spef $::env(TIE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set rows  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master]} continue
    set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
        error "tie_nets: [$inst getName] drives no net"
    }
    set xs {}
    set ys {}
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "tie_nets: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
        }
        lappend xs $x
        lappend ys $y
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    lappend rows [list [$net getName] $master [llength $loads] $span $loads]
}
if {![llength $rows]} {
    error "tie_nets: no tie cell in $::env(TIE_DEF)"
}

set fanouts [lmap row $rows { lindex $row 2 }]
puts [format "tie_nets: %d tie cells, %d tied pins, at most %d pins on one net" \
    [llength $rows] [tcl::mathfunc::round [::tcl::mathop::+ {*}$fanouts]] [tcl::mathfunc::max {*}$fanouts]]

# Capacitance and slew that the timer sees on every tie net
proc tie_load {name loads} {
    utl::redirectStringBegin
    report_net -digits 5 $name
    set text [utl::redirectStringEnd]
    if {![regexp {Pin capacitance:\s*(\S+)} $text -> pin_cap] || ![regexp {Wire capacitance:\s*(\S+)} $text -> wire_cap]} {
        error "tie_nets: report_net of $name not understood: $text"
    }
    # A rise and fall pair prints as LOW-HIGH: the higher counts
    set pin_cap  [lindex [lsort -real [split $pin_cap -]] end]
    set wire_cap [lindex [lsort -real [split $wire_cap -]] end]
    if {![string is double -strict $pin_cap] || ![string is double -strict $wire_cap]} {
        error "tie_nets: capacitance of $name not understood: $text"
    }
    set slew 0.0
    foreach iterm $loads {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    list [expr {$pin_cap + $wire_cap}] $pin_cap $wire_cap $slew
}

set measured {}
foreach row $rows {
    lassign $row name master fanout span loads
    lappend measured [list $name $master $fanout $span {*}[tie_load $name $loads]]
}
proc tie_line {label row} {
    lassign $row name master fanout span total pin_cap wire_cap slew
    puts [format "tie_nets: %-14s %-26s %-12s %d pins, half perimeter %5.1f um, %.4f pF (pins %.4f, wire %.4f), slew %.4f ns" \
        $label $name $master $fanout $span $total $pin_cap $wire_cap $slew]
}
tie_line "widest" [lindex [lsort -real -decreasing -index 3 $measured] 0]
tie_line "most load" [lindex [lsort -real -decreasing -index 4 $measured] 0]
tie_line "worst slew" [lindex [lsort -real -decreasing -index 7 $measured] 0]
puts [format "tie_nets: limits of the kit: fanout %s, capacitance %s pF" 8 0.3]
