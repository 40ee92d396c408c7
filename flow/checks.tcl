# -----------------------------------------------------------------------------
# checks.tcl: constraint, macro and supply checks of every stage
# -----------------------------------------------------------------------------

# Constraints are read with their messages kept. An object that matches
# nothing, or a command that then does nothing, stops the stage.
proc read_constraints {file} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $file does not read: $message"
    }
    set unmatched [regexp -all -line {^.*(not found|does nothing).*$} $text]
    if {$unmatched} {
        error "constraints: $unmatched lines of $file match nothing"
    }
}

# Every endpoint is timed, every input and output has its delays, every
# register has its clock, and no logic loops
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::redirectStringEnd]
    if {[string trim $text] ne ""} {
        puts -nonewline $text
        error "constraints: check_setup finds gaps"
    }
    puts "constraints: check_setup is clean"
}

# Macros are placed and fixed, lie inside the core and overlap no other macro
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set boxes  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed inside the core, none overlapping"
}

# Every supply pin of every instance is on the supply net of its kind, and
# each supply net forms one connected grid
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open
                if {$open <= 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
                }
            }
        }
    }
    if {$open} {
        error "supplies: $open supply pins are open"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "supplies: every supply pin is connected"
}

# Sign-off holds the slew, capacitance and fanout limits on every net, also
# on those that case analysis holds constant. Repair reads no slew on such
# a net, so scan_en's tree is repaired with its case analysis lifted, and
# the constraints are read again after.
proc repair_limits {slew_margin cap_margin} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_constraints $::env(FLOW_SDC)
}
