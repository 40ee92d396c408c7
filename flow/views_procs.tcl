# -----------------------------------------------------------------------------
# views_procs.tcl: corners and helpers of the views and flat timing
# -----------------------------------------------------------------------------

# Kit corners: cell and SRAM Liberty suffixes and the scale on extracted
# capacitance
set corners {
    slow {cells slow_1p08V_125C SRAMs slow_1p08V_125C capacitance 1.12}
    typ  {cells typ_1p20V_25C   SRAMs typ_1p20V_25C   capacitance 1.00}
    fast {cells fast_1p32V_m40C SRAMs fast_1p32V_m55C capacitance 0.88}
}

# The kit has one set of extraction rules, at nominal. The slow and fast
# corners take a copy with every capacitance scaled by 1.12 and 0.88 and the
# resistance kept, which is how sign-off makes maximum and minimum RC from
# these rules.
proc corner_rules {source corner folder} {
    set scale  [dict get $::corners $corner capacitance]
    set target $folder/rules_$corner.rules
    set in     [open $source]
    set out    [open $target w]
    set resistance_only 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance_only [expr {$kind eq "RESOVER"}]
        }
        set fields [split [string trim $line]]
        if {!$resistance_only && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            set coupling [expr {$coupling * $scale}]
            set fringe   [expr {$fringe * $scale}]
            set line "$distance $coupling $fringe $resistance"
        }
        puts $out $line
    }
    close $in
    close $out
    return $target
}

# Fill and decap cells, by their LEF class, which netlists leave out
proc spacer_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}
