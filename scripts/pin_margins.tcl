# -----------------------------------------------------------------------------
# pin_margins.tcl: arrival and slack at chosen pins of a layout
# -----------------------------------------------------------------------------

# Environment: MARGIN_NETLIST, MARGIN_SPEF (prefix of _slow.spef and
# _fast.spef), MARGIN_PINS (pins, space-separated), MARGIN_PLATFORM.

foreach name {MARGIN_NETLIST MARGIN_SPEF MARGIN_PINS MARGIN_PLATFORM} {
    if {![info exists ::env($name)]} {
        error "pin_margins: $name is not set"
    }
}
set platform $::env(MARGIN_PLATFORM)

# Libraries and layout
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -corner slow $platform/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${master}_fast_1p32V_m55C.lib
}
read_verilog $::env(MARGIN_NETLIST)
link_design acq
set ::clock_tree_built 1
read_sdc constraints/acq.sdc
read_spef -corner slow $::env(MARGIN_SPEF)_slow.spef
read_spef -corner fast $::env(MARGIN_SPEF)_fast.spef

# Whole design, to compare with sign-off
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Pins: latest arrival and setup slack at slow, earliest arrival and hold slack at fast
puts "pin\tslow_arrival_ns\tsetup_slack_ns\tfast_arrival_ns\thold_slack_ns"
foreach name $::env(MARGIN_PINS) {
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
        error "pin_margins: $name matches [llength $pin] pins"
    }
    set late  [get_property $pin arrival_max_rise]
    set late  [expr {max($late, [get_property $pin arrival_max_fall])}]
    set early [get_property $pin arrival_min_rise]
    set early [expr {min($early, [get_property $pin arrival_min_fall])}]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name $late $setup $early $hold]
}
