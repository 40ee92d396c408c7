# -----------------------------------------------------------------------------
# spare_map.tcl: gatesyn mapping of ECO logic onto spare kinds
# -----------------------------------------------------------------------------

# SPARE_PATCH names the patch module's Verilog, SPARE_KINDS the spare cells'
# masters and SPARE_OUT the netlist. Every other cell of the kit is barred,
# ties too, so each gate of the result has a spare to go to.
source flow/settings.tcl

set_thread_count 1
read_liberty $std_lib_slow
read_lef $tech_lef
read_lef $std_lef

set kinds $::env(SPARE_KINDS)
set barred {}
foreach cell [get_lib_cells *] {
    if {[lsearch -exact $kinds [get_name $cell]] < 0} {
        lappend barred [get_name $cell]
    }
}
set_dont_use $barred
set_port_buffer -none

read_rtl -top eco_patch $::env(SPARE_PATCH)
synthesize -goal area -effort max
report_cell_usage -flat
write_netlist -flat $::env(SPARE_OUT)
