# -----------------------------------------------------------------------------
# pdn.tcl: power grid of the macro and its SRAMs
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
set_thread_count $threads

read_liberty $std_lib_slow
foreach lib $sram_libs_slow {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)

# =============================================================================
# Supplies
# =============================================================================

# The SRAMs' array supply runs from the same VDD as their periphery
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Rails on Metal1, joined by via stacks to TopMetal1 straps over the whole
# macro, which are its VDD and VSS pins for the chip's TopMetal2 grid. Metal5
# runs along the rails and could join them nowhere, so it carries straps only
# over the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch \
    -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAMs' supply pins run north to south on Metal4. Metal5 straps cross
# them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch \
    -offset $sram_metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Checks and save
# =============================================================================

check_supplies

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
