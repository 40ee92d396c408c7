# -----------------------------------------------------------------------------
# variant_hooks.tcl: laypnr's repair settings of a layout variant
# -----------------------------------------------------------------------------

# laypnr's repairs weigh each gain in slack against the area it costs, and
# stop where the default price of 1.2 % of area for 1 % of period is not met.
# The price is kept in the database, so the later stages repair by it too.
proc variant_repair_settings {area_per_period} {
    if {$area_per_period ne ""} {
        set_opt_config -area_per_period $area_per_period
    }
    report_opt_config
}
