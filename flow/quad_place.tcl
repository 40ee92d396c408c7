# -----------------------------------------------------------------------------
# quad_place.tcl: port buffers, copy ID ties and placement of the test top
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source $::env(FLOW_HOOKS)
set_thread_count $threads

read_liberty $std_lib_slow
read_liberty $copy_lib_slow
read_db $::env(FLOW_INPUT)
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set block [ord::get_db_block]

# =============================================================================
# Copy ID ties
# =============================================================================

# One tie cell beside each copy_id pin, so no tie net runs between copies
repair_tie_fanout -separation 2.0 [join $quad_tie_high /]
repair_tie_fanout -separation 2.0 [join $quad_tie_low /]

# =============================================================================
# Port buffers
# =============================================================================

buffer_ports -inputs -outputs -buffer_cell $quad_port_buffer

# scan_en is held by case analysis, which buffer_ports passes over
set scan_port [get_property [get_nets -of_objects [get_ports scan_en]] name]
insert_buffer -net $scan_port -buffer_cell $quad_port_buffer \
    -buffer_name scan_en_port -net_name scan_en_buffered

# Every input but the clock, and every output, now meets exactly one buffer
set missing 0
set ports   0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq "clk" || [$bterm getSigType] in {POWER GROUND}} continue
    incr ports
    set cells [lmap iterm [[$bterm getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {$cells ne [list $quad_port_buffer]} {
        puts "buffers: port $port meets $cells"
        incr missing
    }
}
if {$missing} {
    error "buffers: $missing ports have no buffer of their own"
}
puts "buffers: $ports ports buffered"

# =============================================================================
# Placement
# =============================================================================

global_placement -density $quad_density

estimate_parasitics -placement
repair_quad_design
repair_timing -setup -setup_margin $quad_setup_margin

detailed_placement
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_macros
check_supplies

# =============================================================================
# Reports and save
# =============================================================================

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3

write_db      $::env(FLOW_OUTPUT).odb
write_def     $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
