# -----------------------------------------------------------------------------
# place.tcl: global placement, scan chains, repair and legal placement
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/scan.tcl
source flow/guides.tcl
source flow/ties.tcl
set_thread_count $threads

read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# =============================================================================
# Global placement
# =============================================================================

# One tie cell for each load while the cells are spread, shared among nearby
# loads once they have their places
foreach tie [list $tie_high $tie_low] {
    repair_tie_fanout -separation 2.0 [join $tie /]
}

# Placement buffers nothing: repair below buffers and sizes only what a
# limit or the clock asks for
create_place_regions
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $place_resize
remove_place_regions
place_edge_registers {w_* e_*} $edge_register_inset

# Scan chains by location
scan_stitch

# Shared ties, kept from repair
set tie_nets {}
foreach tie [list $tie_high $tie_low] {
    lappend tie_nets {*}[tie_share {*}$tie $tie_fanout $tie_band $tie_span]
}
tie_keep $tie_nets
tie_report $tie_nets

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# =============================================================================
# Legal placement
# =============================================================================

detailed_placement
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_macros
check_supplies
check_constraints

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
