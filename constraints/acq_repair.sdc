# -----------------------------------------------------------------------------
# acq_repair.sdc: macro constraints with the repair targets of a variant
# -----------------------------------------------------------------------------

source constraints/acq.sdc

proc repair_value {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return ""
}

# Setup margin
# Repair aims this far above zero on every register path. The margin is
# carried as setup uncertainty, which sign-off reads from acq.sdc without it.
set margin [repair_value REPAIR_SETUP_MARGIN]
if {$margin ne ""} {
    set_clock_uncertainty -setup [expr {0.255 + $margin}] [get_clocks clk]
}

# Edge output budget
# The four-copy top counts its outputs from its own ideal clock, so the
# macro's clock-to-output must stay well under the hop budget. Repair reads
# the east outputs and w_smp_ready against a larger external delay.
set edge_delay [repair_value REPAIR_EDGE_DELAY]
if {$edge_delay ne ""} {
    set_output_delay {*}$outside -max $edge_delay $west_outputs
    set_output_delay {*}$outside -max $edge_delay $east_outputs
}

set south_delay [repair_value REPAIR_SOUTH_DELAY]
if {$south_delay ne ""} {
    set_output_delay {*}$outside -max $south_delay $south_outputs
}
