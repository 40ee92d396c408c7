# -----------------------------------------------------------------------------
# acq_quad.sdc: four-copy test top constraints, both modes
# -----------------------------------------------------------------------------

if {![info exists ACQ_MODE]} {
    if {[info exists ::env(ACQ_MODE)]} {
        set ACQ_MODE $::env(ACQ_MODE)
    } else {
        set ACQ_MODE func
    }
}
if {$ACQ_MODE ni {func shift}} {
    error "acq_quad.sdc: ACQ_MODE must be func or shift, not '$ACQ_MODE'"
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
set south_inputs [get_ports {rst_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port delays count from the mean clock arrival at the copies' registers,
# from which each copy's own budgets count too. Flat, the registers are
# timed and at_mean_arrival takes the one nearest that mean. On the copies'
# Liberty views the registers lie behind each clk pin, whose min and max
# clock tree path arcs give their earliest and latest insertion.
#
# Sign-off reads the budgets of this top as written and counts them from its
# own registers, of which it has none, so on the views the budgets count
# from copy 1's clk pin. That puts the reference before the copies'
# registers by their insertion, and the edge inputs get hold cells that
# flat timing does not need. With acq_quad_reference set to registers, as
# in flat timing's runs of the views and in a chip's own constraints, the
# reference moves on by the midpoint of that insertion, which
# report_clock_latency gives with and without it.
source /opt/signoff/sdc.tcl

proc copy_insertion {clock} {
    if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
        error "acq_quad.sdc: the copies' insertion is taken with one scene loaded, not [llength [sta::scenes]]"
    }
    set number {(-?[0-9]+\.[0-9]+)}
    set middle {}
    foreach internal {{-include_internal_latency} {}} {
        with_output_to_variable text \
            [list report_clock_latency {*}$internal -clock $clock -digits 6]
        if {![regexp "rise -> rise\n.*?\n\\s*$number\\s+$number\\s+latency\n" $text -> early late]} {
            error "acq_quad.sdc: no rising latency of $clock in report_clock_latency $internal:\n$text"
        }
        lappend middle [expr {($early + $late) / 2.0}]
    }
    set insertion [expr {[lindex $middle 0] - [lindex $middle 1]}]
    if {$insertion <= 0} {
        error "acq_quad.sdc: the copies' views give $clock no insertion to their registers"
    }
    return $insertion
}

set reference 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength [get_lib_cells -quiet */acq]]} {
    set outside [list -clock clk -reference_pin [get_pins u_copy1/clk]]
    if {[info exists ::acq_quad_reference] && $::acq_quad_reference eq "registers"} {
        set reference [copy_insertion clk]
    }
} else {
    set outside [at_mean_arrival clk]
}
puts [format "acq_quad.sdc: port delays count %.3f ns after the clock at %s" $reference \
    [expr {[llength $outside] > 2 ? [get_full_name [lindex $outside 3]] : "the ideal edge"}]]

# =============================================================================
# West and east edges: the array's neighbours
# =============================================================================

# The array's edges keep the budgets of one copy's edges, so the copies at
# both ends see the same hop as the inner ones.
set_input_delay  {*}$outside -max  [expr {4.25 + $reference}] $west_inputs
set_input_delay  {*}$outside -min  [expr {0.00 + $reference}] $west_inputs
set_input_delay  {*}$outside -max  [expr {4.25 + $reference}] $east_inputs
set_input_delay  {*}$outside -min  [expr {0.00 + $reference}] $east_inputs
set_output_delay {*}$outside -max  [expr {4.25 - $reference}] $west_outputs
set_output_delay {*}$outside -min [expr {-0.15 - $reference}] $west_outputs
set_output_delay {*}$outside -max  [expr {4.25 - $reference}] $east_outputs
set_output_delay {*}$outside -min [expr {-0.15 - $reference}] $east_outputs

# =============================================================================
# South edge: reset and scan
# =============================================================================

set_input_delay  {*}$outside -max [expr {3.40 + $reference}] $south_inputs
set_input_delay  {*}$outside -min [expr {0.00 + $reference}] $south_inputs
set_output_delay {*}$outside -max [expr {3.40 - $reference}] $south_outputs
set_output_delay {*}$outside -min [expr {0.00 - $reference}] $south_outputs
