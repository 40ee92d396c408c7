# -----------------------------------------------------------------------------
# quad_hooks.tcl: laypnr's constraint check and repair of the test top
# -----------------------------------------------------------------------------

# Over timing models laypnr's check_setup adds two notes, STA-3792 (pins that
# a model cannot see switch as one: the scan hops) and STA-3793 (tied model
# inputs: the copy IDs). Both are printed and passed over; any other line
# stops the stage.
proc check_quad_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks
    set text [utl::redirectStringEnd]
    set gaps 0
    foreach line [split [string trim $text] "\n"] {
        if {$line eq ""} continue
        puts $line
        if {![regexp {^\[WARNING STA-379[23]\]} $line]} {
            incr gaps
        }
    }
    if {$gaps} {
        error "constraints: check_setup finds $gaps gaps"
    }
    puts "constraints: check_setup is clean but for the models' notes"
}

# laypnr's repair_design leaves the net of a port under case analysis with
# all its loads (RSZ-9702) unless it gets -case_ports. scan_en is such a
# port in both modes, and its one buffer drove all four copies to 1.115 ns
# of slew at the slow corner on sign-off's wires, where the estimate read
# no miss, so its wire is cut by length too.
proc repair_quad_design {} {
    global quad_slew_margin quad_max_wire_length
    repair_design -case_ports -slew_margin $quad_slew_margin -max_wire_length $quad_max_wire_length
}

# The top's ports are timed from copy 1's clk pin, so each input must be held
# back by the copy's own insertion. Each round of hold repair is capped at
# the count of cells already placed, so it takes a few rounds.
# laypnr's repair keeps slack in hand at ends that meet the margin narrowly,
# which put 23 more hold cells (6 of them delay cells) on the top at a margin
# of 0.03 ns; -hold_missed_only leaves those ends as they are, since the
# margin already covers the step from the repair's wires to sign-off's.
proc repair_quad_hold {} {
    global quad_hold_margin quad_hold_buffer_percent quad_hold_rounds
    for {set round 1} {$round <= $quad_hold_rounds} {incr round} {
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $quad_hold_margin} break
        repair_timing -hold -hold_margin $quad_hold_margin -hold_missed_only \
            -max_buffer_percent $quad_hold_buffer_percent -warn_on_max_buffer_count
    }
}
