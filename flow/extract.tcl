# -----------------------------------------------------------------------------
# extract.tcl: parasitics of a routed DEF for the repair that follows
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(FLOW_INPUT)

# One file for each corner of the repair, from a fresh extraction each
define_process_corner -ext_model_index 0 nominal
foreach corner {slow fast} {
    set factor [dict get $rc_factors $corner]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    write_spef $::env(FLOW_OUTPUT)_$corner.spef
}
