# -----------------------------------------------------------------------------
# quad_trial.tcl: trial abstract and timing model of the placed macro
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count 4

# One corner a session, so that no view takes another corner's delays
set corner $::env(TRIAL_CORNER)
read_liberty [dict get [list slow $std_lib_slow fast $std_lib_fast] $corner]
foreach lib [dict get [list slow $sram_libs_slow fast $sram_libs_fast] $corner] {
    read_liberty $lib
}
read_db $::env(FLOW_INPUT)

# The constraints come without their driving cells, which would otherwise be
# counted into every arc of the model
read_sdc $::env(TRIAL_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# The placed macro has no tree yet, and its clock pin would carry the load of
# every flop (about 7 pF). A plain tree, built in this session only, stands in
# for the macro's own, so that the model has a buffer's load on clk and some
# insertion delay.
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_8 sg13g2_buf_16}
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
estimate_parasitics -placement
report_clock_latency

# Every layer that the macro uses is closed over its whole outline, as routing
# will close them, so the top routes only in its margins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TRIAL_OUTPUT).lef
}
write_timing_model -library_name acq_$corner $::env(TRIAL_OUTPUT)_$corner.lib
