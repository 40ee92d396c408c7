# -----------------------------------------------------------------------------
# views.tcl: hand-off views of the macro, one step a session
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/views_procs.tcl
set_thread_count $::env(FLOW_THREADS)

set step   $::env(VIEWS_STEP)
set stage  $::env(VIEWS_STAGE)
set output $::env(FLOW_OUTPUT)

if {$stage ni {routed placed}} {
    error "views: VIEWS_STAGE must be routed or placed, not '$stage'"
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
    write_abstract_lef $output/acq.lef
    write_verilog -remove_cells [spacer_masters] $output/acq.v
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

set spef $output/acq_$corner.spef
if {$stage eq "routed"} {
    extract_parasitics -ext_model_file [corner_rules $platform/rcx_patterns.rules $corner $output]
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
