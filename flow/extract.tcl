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

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
