# -----------------------------------------------------------------------------
# eco_hooks.tcl: laypnr's routing of a metal-only change
# -----------------------------------------------------------------------------

# set_net_routing keeps the touched nets on the given layers, which the global
# and detailed routers follow; pins may still be entered from Metal1.
proc eco_route_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# detailed_route with timing may cure an antenna with a repeater, a new cell.
# -no_timing rules that out, and -bridge_antennas cures them with metal
# bridges alone.
proc eco_detailed_route {report} {
    detailed_route -output_drc $report -no_timing -bridge_antennas
}
