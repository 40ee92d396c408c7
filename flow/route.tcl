# -----------------------------------------------------------------------------
# route.tcl: detailed routing on the global routes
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
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Detailed routes
# =============================================================================

detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies
check_antennas

# =============================================================================
# Save
# =============================================================================

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
