# -----------------------------------------------------------------------------
# hold.tcl: hold repair with the cells that give the most delay
# -----------------------------------------------------------------------------

# Hold cells are drawn from hold_cells alone, which give the most delay for
# their area and power; every other buffer is barred while hold is
# repaired, and the flow's own bars hold again after it. Sizing of the
# logic stays free.
proc repair_hold {margin} {
    set barred {}
    foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
        set name [get_name $cell]
        if {[lsearch -exact $::hold_cells $name] < 0 && [lsearch -exact $barred $name] < 0} {
            lappend barred $name
        }
    }
    set_dont_use $barred
    repair_timing -hold -hold_margin $margin
    unset_dont_use $barred
    set_dont_use $::dont_use
}
