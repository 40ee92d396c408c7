# -----------------------------------------------------------------------------
# eco.tcl: repair on extracted wires of the routed macro
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/hold.tcl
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
# Extracted timing
# =============================================================================

# Wires of the routed layout as OpenROAD extracts them, scaled for each corner
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)_$corner.spef
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

# =============================================================================
# Repair
# =============================================================================

# Legal cells stay, and only the nets of new and changed cells are routed
# again. Hold goes first, and setup repair then changes a few cells at a
# time, because on a layout that meets setup a full repair resizes it
# wholesale. It aims eco_setup_margin above zero, since the same placement
# has met setup by anything from -0.05 to +0.28 ns at sign-off as the
# trees and repairs before it changed.
remove_fillers
global_route -start_incremental
repair_limits $eco_slew_margin $cap_margin
repair_hold $hold_margin
repair_timing -setup -few_cells -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt

filler_placement $fill_cells
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies
check_antennas

# =============================================================================
# Reports and save
# =============================================================================

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Estimated wires; the next extraction gives the figures that count
estimate_parasitics -global_routing
puts "eco: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
