# -----------------------------------------------------------------------------
# quad_procs.tcl: units and hold repair of the test top
# -----------------------------------------------------------------------------

# Database units to microns
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The top's ports are timed from copy 1's clk pin, so an input must be held
# back by the copy's own insertion. Each round of hold repair is capped at
# the count of cells already placed, so it takes a few rounds.
proc repair_quad_hold {} {
    global quad_hold_margin quad_hold_buffer_percent quad_hold_rounds
    for {set round 1} {$round <= $quad_hold_rounds} {incr round} {
        if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $quad_hold_margin} break
        repair_timing -hold -hold_margin $quad_hold_margin \
            -max_buffer_percent $quad_hold_buffer_percent -warn_on_max_buffer_count
    }
}
