# -----------------------------------------------------------------------------
# check_clock.tcl: clock insertion delay and skew of the routed macro
# -----------------------------------------------------------------------------

source $::env(CHECK_SETTINGS)
source scripts/annotation.tcl

set failures 0
proc verdict {name passed detail} {
    global failures
    puts [format "%-4s  %-24s  %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

# Any error ends the check as failed, never as a pass
proc fail {message} {
    puts "FAIL  $message"
    puts "check_clock: failed"
    exit 1
}

# =============================================================================
# Corner
# =============================================================================

# Libraries of each corner: the cells' and the SRAMs' file suffixes
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corner $::env(CHECK_CORNER)
if {![dict exists $corners $corner]} {
    fail "corner '$corner' is none of [dict keys $corners]"
}
lassign [dict get $corners $corner] cell_suffix sram_suffix
set libraries [list $platform/lib/sg13g2_stdcell_$cell_suffix.lib]
foreach master $sram_masters {
    lappend libraries $platform/lib/${master}_$sram_suffix.lib
}

# =============================================================================
# Design
# =============================================================================

if {[catch {
    read_lef $tech_lef
    read_lef $std_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    foreach library $libraries {
        if {![file readable $library]} {
            error "no library $library"
        }
        read_liberty $library
    }
    read_def $::env(CHECK_DEF)
    set ::clock_tree_built 1
    set ACQ_MODE func
    read_sdc $::env(CHECK_SDC)
} message]} {
    fail "corner $corner does not read: $message"
}

# =============================================================================
# Parasitics
# =============================================================================

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    fail "[file tail $::env(CHECK_DEF)] has no routed wires to extract"
}

# Wires extracted and scaled for the corner. The timer sees them only
# through a SPEF file.
set spef [file join [file dirname [file normalize $::env(CHECK_DEF)]] check_clock_$corner.spef]
if {[catch {
    set factor [dict get $rc_factors $corner]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $spef
    read_spef $spef
} message]} {
    fail "extraction: $message"
}
file delete $spef

if {[catch {unannotated_drivers} counts]} {
    fail "parasitics: $counts"
}
lassign $counts unannotated open_outputs
verdict "parasitics" [expr {$unannotated == 0}] \
    "$unannotated drivers without extracted parasitics, $open_outputs open outputs left out"

# =============================================================================
# Arrivals
# =============================================================================

# Every flop and SRAM clock pin, at its late rising arrival with the SDC's
# derate. A clock gate is no sink and is left out.
set sinks [all_registers -edge_triggered -clock_pins]
set macro_sinks 0
set unclocked {}
set arrivals {}
foreach pin $sinks {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $pin clocks] eq {} || ![string is double -strict $arrival] || $arrival <= 0.0} {
        lappend unclocked $name
        continue
    }
    lappend arrivals [list $arrival $name]
    if {[string match *A_CLK $name]} {
        incr macro_sinks
    }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
verdict "sinks" [expr {[llength $arrivals] > 0 && $unclocked eq {} && $macro_sinks == $macros}] \
    "[llength $arrivals] clock pins, $macro_sinks of $macros SRAMs, [llength $unclocked] without a clock arrival [lrange $unclocked 0 4]"
if {[llength $arrivals] == 0} {
    fail "no clock pin has an arrival"
}

# =============================================================================
# Levels
# =============================================================================

# Cells between the clk port and each sink, counted up the drivers
set block [ord::get_db_block]
set depths [dict create]
foreach pin $sinks {
    set name  [get_full_name $pin]
    set slash [string last / $name]
    set instance [string range $name 0 [expr {$slash - 1}]]
    set inst  [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
    }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
        fail "levels: no database pin for [get_full_name $pin]"
    }
    set cells 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "levels: [get_full_name $pin] hangs on no net"
        }
        if {[$net getBTerms] ne {} && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
            break
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq {} || $cells > 100} {
            fail "levels: no way from [get_full_name $pin] up to clk"
        }
        set inst  [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            fail "levels: [$inst getName] drives the clock from neither CLK nor A"
        }
        incr cells
    }
    dict incr depths $cells
}
set levels [lsort -integer [dict keys $depths]]
verdict "levels" [expr {[llength $levels] == 1}] \
    "cells from clk to each sink: [join [lmap depth $levels { format "%d at %d" [dict get $depths $depth] $depth }] {, }]"

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0]   earliest earliest_pin
lassign [lindex $arrivals end] latest   latest_pin
set skew [expr {$latest - $earliest}]

# =============================================================================
# Limits
# =============================================================================

verdict "insertion $corner" [expr {$latest <= $clock_insertion_max}] \
    [format "%.3f ns at %s, limit %.2f" $latest $latest_pin $clock_insertion_max]
verdict "skew $corner" [expr {$skew <= $clock_skew_max}] \
    [format "%.3f ns from %s (%.3f), limit %.2f" $skew $earliest_pin $earliest $clock_skew_max]

# An ECO keeps the insertion of the layout that it starts from
if {[info exists ::env(CHECK_INSERTION_REFERENCE)] && $::env(CHECK_INSERTION_REFERENCE) ne ""} {
    set reference $::env(CHECK_INSERTION_REFERENCE)
    set tolerance $::env(CHECK_INSERTION_TOLERANCE)
    verdict "insertion against start" [expr {abs($latest - $reference) <= $tolerance}] \
        [format "%.3f ns against %.3f, within %.3f" $latest $reference $tolerance]
}
if {[info exists ::env(CHECK_SKEW_REFERENCE)] && $::env(CHECK_SKEW_REFERENCE) ne ""} {
    set reference $::env(CHECK_SKEW_REFERENCE)
    set tolerance $::env(CHECK_INSERTION_TOLERANCE)
    verdict "skew against start" [expr {abs($skew - $reference) <= $tolerance}] \
        [format "%.3f ns against %.3f, within %.3f" $skew $reference $tolerance]
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
    puts "check_clock: $failures checks failed at corner $corner"
    exit 1
}
puts "check_clock: all checks passed at corner $corner"
