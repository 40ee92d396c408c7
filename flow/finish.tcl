# -----------------------------------------------------------------------------
# finish.tcl: final DEF and netlist of the routed macro
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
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

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies
check_constraints
check_antennas

# =============================================================================
# Views
# =============================================================================

set final [file dirname $::env(FLOW_OUTPUT)]/final
write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_def     $final.def
write_verilog -remove_cells $fill_cells $final.v
