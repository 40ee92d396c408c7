# -----------------------------------------------------------------------------
# variant.tcl: layout settings of a trial variant of the macro
# -----------------------------------------------------------------------------

# A variant keeps every setting of the macro and changes only those named in
# its environment, so that an unset variable leaves the committed layout.
source flow/settings.tcl

proc variant_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set threads         [variant_value FLOW_THREADS $threads]

# =============================================================================
# Clock tree
# =============================================================================

# Trunk and upper tree levels on the thick metals
set clock_layers    [variant_value VARIANT_CLOCK_LAYERS $clock_layers]
set trunk_step      [variant_value VARIANT_TRUNK_STEP $trunk_step]

# =============================================================================
# Repair
# =============================================================================

# Price of setup slack in area for the repairs after the tree; empty keeps
# the tool's own
set repair_area_per_period [variant_value VARIANT_AREA_PER_PERIOD ""]

# Scan flops stay out of synthesis, but once the scan swap is done repair may
# size them. Without this every flop keeps the drive that synthesis chose.
if {[variant_value VARIANT_SIZE_FLOPS 0]} {
    set dont_use [lsearch -all -inline -not $dont_use sg13g2_sdf*]
    lappend dont_use sg13g2_sdfbbp_1
}

# Path repair on extracted wires: passes, the delay of one driver (ns) and
# the load of a launching flop (F, as STA gives it) above which it is sized
# up or buffered
set eco_passes      4
set eco_stage_limit 0.30
set eco_flop_cap    40e-15
set eco_buffer      sg13g2_buf_4
