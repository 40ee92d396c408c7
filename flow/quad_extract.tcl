# -----------------------------------------------------------------------------
# quad_extract.tcl: parasitics of the routed test top by corner
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/views_procs.tcl

read_lef $tech_lef
read_lef $std_lef
read_lef $copy_lef
read_def $::env(FLOW_INPUT)

# One file for each corner of the repair, each from a copy of the rules with
# the corner's capacitance scale, as sign-off takes them
define_process_corner -ext_model_index 0 nominal
foreach corner {slow fast} {
    set rules [corner_rules $platform/rcx_patterns.rules $corner [file dirname $::env(FLOW_OUTPUT)]]
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_OUTPUT)_$corner.spef
}
