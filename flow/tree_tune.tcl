# -----------------------------------------------------------------------------
# tree_tune.tcl: a variant's changes behind the built tree
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source $::env(FLOW_HOOKS)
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
set_dont_use $dont_use

# =============================================================================
# Repair settings
# =============================================================================

variant_repair_settings $repair_area_per_period

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
