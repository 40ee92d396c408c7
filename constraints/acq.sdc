# -----------------------------------------------------------------------------
# acq.sdc: correlator macro constraints, functional and scan shift
# -----------------------------------------------------------------------------

if {![info exists ACQ_MODE]} {
    if {[info exists ::env(ACQ_MODE)]} {
        set ACQ_MODE $::env(ACQ_MODE)
    } else {
        set ACQ_MODE func
    }
}
if {$ACQ_MODE ni {func shift}} {
    error "acq.sdc: ACQ_MODE must be func or shift, not '$ACQ_MODE'"
}

# =============================================================================
# Clock clk
# =============================================================================

set period [dict get {func 8.51 shift 40.0} $ACQ_MODE]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Mode selection
# scan_en selects the scan data of every flop and opens every clock gate, so
# each mode holds it at its own value: 0 for the functional clock, 1 for shift.
set_case_analysis [dict get {func 0 shift 1} $ACQ_MODE] [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Electrical limits
# Slews stay where the cells' delay tables are dense: data within 1.0 ns,
# 12% of the functional period and short of the 1.263 ns table point, and
# clock pins within 0.33 ns, the table point below which the registers'
# clock-to-output and setup arcs are characterised. Left to the library's
# 2.5 ns, one data net reached 2.14 ns.
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.33 [get_clocks clk]

# =============================================================================
# Ports: drivers and loads
# =============================================================================

set west_inputs  [get_ports {w_smp_data[*] w_smp_valid w_smp_first w_ring_data[*] w_ring_valid}]
set west_outputs [get_ports {w_smp_ready}]
set east_inputs  [get_ports {e_smp_ready}]
set east_outputs [get_ports {e_smp_data[*] e_smp_valid e_smp_first e_ring_data[*] e_ring_valid}]
set south_inputs [get_ports {rst_n copy_id[*] scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the registers, so that
# they follow the clock tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# =============================================================================
# West and east edges: the neighbouring copy
# =============================================================================

# Inputs meet hold with data at the mean arrival. Outputs hold 0.15 ns past
# it, which covers the clock difference between two abutted copies.
set_input_delay  {*}$outside -max  4.25 $west_inputs
set_input_delay  {*}$outside -min  0.00 $west_inputs
set_input_delay  {*}$outside -max  4.25 $east_inputs
set_input_delay  {*}$outside -min  0.00 $east_inputs
set_output_delay {*}$outside -max  4.25 $west_outputs
set_output_delay {*}$outside -min -0.15 $west_outputs
set_output_delay {*}$outside -max  4.25 $east_outputs
set_output_delay {*}$outside -min -0.15 $east_outputs

# =============================================================================
# South edge: reset, copy ID straps and scan
# =============================================================================

set_input_delay  {*}$outside -max 3.40 $south_inputs
set_input_delay  {*}$outside -min 0.00 $south_inputs
set_output_delay {*}$outside -max 3.40 $south_outputs
set_output_delay {*}$outside -min 0.00 $south_outputs
