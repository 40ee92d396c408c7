# -----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level, scan ready
# -----------------------------------------------------------------------------

# Kit, macro views and thread count, from the layout settings
source flow/settings.tcl

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set ACQ_MODE func

set_thread_count $threads

# Slow corner only. The first library sets the units, so the cells come
# first and the SRAMs' Liberty last.
read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}

# Wire loads from the kit's layers, not Liberty's wire load model
read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}

# =============================================================================
# Cells
# =============================================================================

# Scan flops are swapped in by the layout scripts, so synthesis maps to plain
# flops. Beside the RTL's acq_clkgate wrappers, each register enable shared
# by at least tree_cluster_size bits becomes clock gates of at most that many
# registers each, which the layout's clock tree takes in place of a leaf; the
# layout joins their test enables to scan_en.
set_dont_use [lsearch -all -inline -not $dont_use sg13g2_slgcp_1]
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $tree_cluster_size -max_bits $tree_cluster_size
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# =============================================================================
# Registers
# =============================================================================

# Sign-off pairs registers by name with the RTL: keep every register as
# written, in its own polarity, including constant and duplicate ones.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs rst_n

# =============================================================================
# Design
# =============================================================================

set rtl_options [list -top $top]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates with a constant enable would be dropped otherwise
set gates [get_cells -quiet -hierarchical -filter "ref_name == acq_clkgate"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# =============================================================================
# Build and write
# =============================================================================

# An ECO's synthesis follows the operator choices of the release's run, so
# that its netlist differs from the release's only where the RTL does
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -stages $out/stages {*}$like_options
report_choices              > $out/choices.txt
report_results              > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_estimate             > $out/estimate.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/synth.v
