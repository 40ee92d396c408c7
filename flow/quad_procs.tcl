# -----------------------------------------------------------------------------
# quad_procs.tcl: database units of the test top
# -----------------------------------------------------------------------------

# Database units to microns
proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
