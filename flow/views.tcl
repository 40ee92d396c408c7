# -----------------------------------------------------------------------------
# views.tcl: hand-off views of the macro, one step a session
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $::env(FLOW_THREADS)

set step   $::env(VIEWS_STEP)
set stage  $::env(VIEWS_STAGE)
set output $::env(FLOW_OUTPUT)

if {$stage ni {routed placed}} {
    error "views: VIEWS_STAGE must be routed or placed, not '$stage'"
}

# Kit corners: cell and SRAM Liberty suffixes and the scale on extracted
# resistance and capacitance
set corners {
    slow {cells slow_1p08V_125C SRAMs slow_1p08V_125C rc 1.11}
    typ  {cells typ_1p20V_25C   SRAMs typ_1p20V_25C   rc 1.00}
    fast {cells fast_1p32V_m40C SRAMs fast_1p32V_m55C rc 0.89}
}
if {$step ni [list abstract sdc {*}[dict keys $corners]]} {
    error "views: unknown VIEWS_STEP '$step'"
}

# Behind a built tree the SDC propagates the clock and counts port delays
# from the registers' mean arrival
set ::clock_tree_built [expr {$stage eq "routed"}]

# =============================================================================
# Abstract and netlist
# =============================================================================

# Fill cells have no function and no timing, so the netlist leaves them out
if {$step eq "abstract"} {
    read_db $::env(FLOW_INPUT)
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} {
                lappend fillers [$master getName]
            }
        }
    }
    write_abstract_lef $output/acq.lef
    write_verilog -remove_cells $fillers $output/acq.v
    exit
}

# =============================================================================
# Libraries of the corner
# =============================================================================

set corner [expr {$step eq "sdc" ? "slow" : $step}]
set kit    [dict get $corners $corner]
read_liberty $platform/lib/sg13g2_stdcell_[dict get $kit cells].lib
foreach master $sram_masters {
    read_liberty $platform/lib/${master}_[dict get $kit SRAMs].lib
}
read_db $::env(FLOW_INPUT)

# =============================================================================
# Hand-off constraints
# =============================================================================

# The macro's own constraints, in the mode of ACQ_MODE, written flat
if {$step eq "sdc"} {
    read_constraints $::env(FLOW_SDC)
    set name [dict get {func acq.sdc shift acq_shift.sdc} $::env(ACQ_MODE)]
    write_sdc -digits 4 $output/$name
    exit
}

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, at nominal. The slow and fast
# corners take a copy with every resistance and capacitance scaled to the
# maximum and minimum RC, 11% from nominal as sign-off takes them.
proc scaled_rules {source scale target} {
    set in  [open $source]
    set out [open $target w]
    set resistance_only 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance_only [expr {$kind eq "RESOVER"}]
        }
        set fields [split [string trim $line]]
        if {[llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
            lassign $fields distance coupling fringe resistance
            if {!$resistance_only} {
                set coupling [expr {$coupling * $scale}]
                set fringe   [expr {$fringe * $scale}]
            }
            set resistance [expr {$resistance * $scale}]
            set line "$distance $coupling $fringe $resistance"
        }
        puts $out $line
    }
    close $in
    close $out
}

set spef $output/acq_$corner.spef
if {$stage eq "routed"} {
    set rules $output/rules_$corner.rules
    scaled_rules $platform/rcx_patterns.rules [dict get $kit rc] $rules
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
} else {
    # Before routing the wires are estimated from placement at nominal RC
    source $wire_rc
    estimate_parasitics -placement -spef_file $spef
}

# =============================================================================
# Timing model
# =============================================================================

# write_timing_model counts the clock port's driving cell into every arc, so
# the model is made from the constraints without set_driving_cell. The case
# analysis on scan_en goes too, so that one model serves both modes at the
# top, with the scan and enable arcs of the shift mode kept.
set source_sdc $::env(FLOW_SDC)
set views_sdc  $output/views_$corner.sdc
set file [open $source_sdc]
set text [read $file]
close $file
set dropped [regsub -all -line {^\s*(set_driving_cell|set_case_analysis)\s.*$} $text {} text]
if {$dropped != 2} {
    error "views: expected one set_driving_cell and one set_case_analysis line in $source_sdc, found $dropped"
}
set file [open $views_sdc w]
puts -nonewline $file $text
close $file
read_constraints $views_sdc

write_timing_model -library_name acq_$corner -cell_name acq $output/acq_$corner.lib
