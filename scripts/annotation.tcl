# -----------------------------------------------------------------------------
# annotation.tcl: drivers without extracted parasitics
# -----------------------------------------------------------------------------

# The drivers that report_parasitic_annotation lists, split into those on a
# net and those with no net at all, such as a spare cell's open output,
# which has nothing to annotate. Returns {unannotated open}; an unreadable
# report or line is an error.
proc unannotated_drivers {} {
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::redirectStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "no annotation report"
    }
    set unannotated 0
    set open 0
    set lines [split [lindex [regexp -inline {Found \d+ unannotated drivers.*} $annotation] 0] \n]
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} break
        set slash [string last / $name]
        set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
        if {$iterm eq "NULL" || $iterm eq ""} {
            error "unparsed line '$name'"
        }
        if {[$iterm getNet] eq "NULL"} {
            incr open
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $open != $listed} {
        error "$listed drivers reported, [expr {$unannotated + $open}] read"
    }
    return [list $unannotated $open]
}
