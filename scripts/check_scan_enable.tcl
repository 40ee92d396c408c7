# -----------------------------------------------------------------------------
# check_scan_enable.tcl: timing of scan_en in the shift mode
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
    puts "check_scan_enable: failed"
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
    set ACQ_MODE shift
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
set spef [file join [file dirname [file normalize $::env(CHECK_DEF)]] check_scan_enable_$corner.spef]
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
# Scan enable
# =============================================================================

# Both modes hold scan_en by case analysis, so sign-off never times it. Here
# it is released in the shift mode and timed as a south input.
if {[catch {
    unset_case_analysis [get_ports scan_en]
} message]} {
    fail "scan_en: $message"
}

set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$scan_flops == 0} {
    fail "the layout has no scan flop"
}

foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                  -group_path_count 100000 -endpoint_path_count 1]
    set worst {}
    set worst_pin {}
    set misses 0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            fail "scan_en $check: unparsed slack '$slack'"
        }
        if {$slack < 0.0} {
            incr misses
        }
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [get_property $path_end endpoint]]
        }
    }
    set count [llength $ends]
    verdict "endpoints $check" [expr {$count >= $scan_flops}] \
        "$count timed from scan_en, $scan_flops scan flops"
    if {$count == 0} {
        fail "scan_en $check: no path"
    }
    verdict "$check $corner" [expr {$worst >= 0.0}] \
        [format "%.3f ns at %s, %d endpoints miss" $worst $worst_pin $misses]
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
    puts "check_scan_enable: $failures checks failed at corner $corner"
    exit 1
}
puts "check_scan_enable: all checks passed at corner $corner"
