# -----------------------------------------------------------------------------
# flat_timing.tcl: hop and edge paths of acq_quad, flat against Liberty
# -----------------------------------------------------------------------------

set step $::env(FLAT_STEP)
if {$step ni {extract flat model compare}} {
    error "flat_timing: FLAT_STEP must be extract, flat, model or compare, not '$step'"
}

# =============================================================================
# Timed pins
# =============================================================================

# Each timed pin of a copy is listed with the place where its path must start
# and the place where it must end: a copy, or top for a port of the top.
# Forward signals hop into copies 1 to 3 from the west, and the ready into
# copies 0 to 2 from the east. In mode shift the scan chains hop from each
# copy's scan_out into the next one's scan_in too.

# The constraints set globals of their own (east_outputs and the like) when
# they are read, so the port lists live in procs
proc forward_ports {} {
    return {w_smp_data 32 w_smp_valid 1 w_smp_first 1 w_ring_data 8 w_ring_valid 1}
}

proc east_ports {} {
    return {e_smp_data 32 e_smp_valid 1 e_smp_first 1 e_ring_data 8 e_ring_valid 1}
}

proc port_bits {ports} {
    set bits {}
    foreach {port width} $ports {
        if {![string is integer -strict $width]} {
            error "flat_timing: port $port has width '$width'"
        }
        if {$width == 1} {
            lappend bits $port
        } else {
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits "$port\[$bit\]"
            }
        }
    }
    return $bits
}

proc hop_pins {mode} {
    set ports [forward_ports]
    if {$mode eq "shift"} {
        lappend ports scan_in 8
    }
    set pins {}
    foreach copy {1 2 3} {
        foreach bit [port_bits $ports] {
            lappend pins [list u_copy$copy/$bit u_copy[expr {$copy - 1}] u_copy$copy]
        }
    }
    foreach copy {0 1 2} {
        lappend pins [list u_copy$copy/e_smp_ready u_copy[expr {$copy + 1}] u_copy$copy]
    }
    return $pins
}

# Edge pins join a copy to the top's ports, whose delays count from the mean
# clock arrival at the copies' registers in both designs. scan_en and
# copy_id are constant in both modes and have no path.
proc edge_pins {mode} {
    set pins {}
    foreach bit [port_bits [forward_ports]] {
        lappend pins [list u_copy0/$bit top u_copy0]
    }
    lappend pins {u_copy0/w_smp_ready u_copy0 top}
    foreach bit [port_bits [east_ports]] {
        lappend pins [list u_copy3/$bit u_copy3 top]
    }
    lappend pins {u_copy3/e_smp_ready top u_copy3}
    foreach copy {0 1 2 3} {
        lappend pins [list u_copy$copy/rst_n top u_copy$copy]
    }
    foreach bit [port_bits {scan_out 8}] {
        lappend pins [list u_copy3/$bit u_copy3 top]
    }
    if {$mode eq "shift"} {
        foreach bit [port_bits {scan_in 8}] {
            lappend pins [list u_copy0/$bit top u_copy0]
        }
    }
    return $pins
}

# A path point lies in a copy by its name, or at the top as a bare port name
proc lies_in {point place} {
    if {$place eq "top"} {
        return [expr {[string first / $point] < 0}]
    }
    return [string match $place/* $point]
}

# A slack is a finite number, so an infinite or missing one fails to parse
set slack_pattern {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat_timing: missing or empty file '$path'"
    }
}

# =============================================================================
# Comparison of the tables
# =============================================================================

# A table has one line a pin and check: pin, check, slack in ns, startpoint
# and endpoint, separated by tabs, after header lines that start with '#'.
proc read_table {path} {
    require_file $path
    set rows {}
    set file [open $path]
    set line_number 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 5 || [lindex $fields 1] ni {setup hold}
            || ![regexp $::slack_pattern [lindex $fields 2]]} {
            close $file
            error "flat_timing: $path line $line_number does not parse: '$line'"
        }
        lassign $fields pin check slack
        if {[dict exists $rows $pin,$check]} {
            close $file
            error "flat_timing: $path line $line_number repeats $pin $check"
        }
        dict set rows $pin,$check $slack
    }
    close $file
    return $rows
}

# One line of the summary for each corner, mode and check: the least slack
# of either design and the largest difference over the pins. A pin misses
# where the designs differ by more than the limit, or on a repaired layout
# where the flat slack is negative.
proc compare_group {corner mode check pins flat model} {
    set worst  -1.0
    set where  ""
    set misses {}
    set flat_least  1e9
    set model_least 1e9
    foreach entry $pins {
        set pin [lindex $entry 0]
        foreach {name table} [list flat $flat model $model] {
            if {![dict exists $table $pin,$check]} {
                error "flat_timing: no $check row for $pin in the $name table of $corner $mode"
            }
        }
        set flat_slack  [dict get $flat $pin,$check]
        set model_slack [dict get $model $pin,$check]
        set difference  [expr {abs($model_slack - $flat_slack)}]
        set flat_least  [expr {min($flat_least, $flat_slack)}]
        set model_least [expr {min($model_least, $model_slack)}]
        if {$difference > $worst} {
            set worst $difference
            set where $pin
        }
        if {$difference > $::env(FLAT_LIMIT) || ($::slack_judged && $flat_slack < 0)} {
            lappend misses "$corner $mode $check $pin flat $flat_slack model $model_slack"
        }
    }
    set line [format "%-6s %-6s %-6s %6d %10.3f %10.3f %10.3f %9d  %s" \
        $corner $mode $check [llength $pins] $flat_least $model_least $worst [llength $misses] $where]
    return [list $line $misses $worst]
}

if {$step eq "compare"} {
    set folder  $::env(FLAT_TABLES)
    set limit   $::env(FLAT_LIMIT)
    if {![info exists ::env(FLAT_SLACK_JUDGED)] || $::env(FLAT_SLACK_JUDGED) ni {0 1}} {
        error "flat_timing: FLAT_SLACK_JUDGED must be 0 or 1"
    }
    set slack_judged $::env(FLAT_SLACK_JUDGED)
    set heading [format "%-6s %-6s %-6s %6s %10s %10s %10s %9s  %s" \
        corner mode check pins "flat (ns)" "model (ns)" "worst diff" "over" "worst pin"]
    set judged  "judged within $limit ns"
    if {$slack_judged} {
        append judged " and on flat slack of 0 or better"
    }
    set lines   [dict create hop [list "Hop pins, $judged" $heading] edge [list "" "Edge pins, $judged" $heading]]
    set misses  0
    set worst   0.0
    set rows    [dict create hop 0 edge 0]
    foreach corner $::env(FLAT_CORNERS) {
        foreach mode $::env(FLAT_MODES) {
            set flat  [read_table $folder/${corner}_${mode}_flat.tsv]
            set model [read_table $folder/${corner}_${mode}_model.tsv]
            foreach check {setup hold} {
                foreach {kind pins} [list hop [hop_pins $mode] edge [edge_pins $mode]] {
                    lassign [compare_group $corner $mode $check $pins $flat $model] line group_misses group_worst
                    dict lappend lines $kind $line
                    foreach miss $group_misses {
                        puts "MISS $kind $miss"
                    }
                    incr misses [llength $group_misses]
                    dict incr rows $kind [llength $pins]
                    set worst [expr {max($worst, $group_worst)}]
                }
            }
        }
    }
    set text [join [concat [dict get $lines hop] [dict get $lines edge]] \n]
    set summary [open $::env(FLAT_SUMMARY) w]
    puts $summary $text
    close $summary
    puts $text
    set total [expr {[dict get $rows hop] + [dict get $rows edge]}]
    if {[dict get $rows hop] == 0 || [dict get $rows edge] == 0} {
        puts "flat_timing: FAIL, no hop or no edge path compared"
        exit 1
    }
    if {$misses} {
        puts "flat_timing: FAIL, $misses of $total checks differ by more than $limit ns[expr {$slack_judged ? { or miss flat} : {}}]"
        exit 1
    }
    puts [format "flat_timing: pass, %d hop and %d edge checks within %s ns%s (worst difference %.3f ns)" \
        [dict get $rows hop] [dict get $rows edge] $limit [expr {$slack_judged ? " and met flat" : ""}] $worst]
    exit 0
}

# =============================================================================
# Netlist and parasitics of the routed top
# =============================================================================

# The top's wires are extracted at every corner with the rules that the
# macro's views were made with
if {$step eq "extract"} {
    source $::env(FLOW_SETTINGS)
    source flow/views_procs.tcl
    set_thread_count $::env(FLOW_THREADS)
    require_file $::env(FLAT_TOP_DB)
    read_db $::env(FLAT_TOP_DB)
    set output $::env(FLAT_OUTPUT)
    write_verilog -remove_cells [spacer_masters] $output.v
    foreach corner [dict keys $corners] {
        extract_parasitics -ext_model_file [corner_rules $platform/rcx_patterns.rules $corner [file dirname $output]]
        write_spef ${output}_$corner.spef
    }
    exit
}

# =============================================================================
# Design of one corner and mode
# =============================================================================

set_thread_count $::env(FLOW_THREADS)
set corner $::env(FLAT_CORNER)
set mode   $::env(ACQ_MODE)
set ::clock_tree_built [expr {$::env(FLAT_STAGE) eq "routed"}]

# Flat: every copy is the macro's own netlist with its own parasitics
set lefs $::env(FLAT_LEFS)
set libs $::env(FLAT_LIBS)
if {$step eq "flat"} {
    require_file $::env(FLAT_MACRO_NETLIST)
    require_file $::env(FLAT_MACRO_SPEF)
} else {
    lappend lefs $::env(FLAT_MACRO_LEF)
    lappend libs $::env(FLAT_MACRO_LIB)
}
foreach lef $lefs {
    require_file $lef
    read_lef $lef
}
foreach lib $libs {
    require_file $lib
    read_liberty $lib
}
if {$step eq "flat"} {
    read_verilog $::env(FLAT_MACRO_NETLIST)
}
require_file $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier acq_quad

# =============================================================================
# Parasitics
# =============================================================================

# Abutted pins meet with no wire between them, so a net of the top that only
# joins copies and ports has no resistor in any extracted file. Each copy's
# half of such a net then stays apart from the other, and its loads take no
# wire delay. A milliohm between each pair of pins on the net joins them.
proc write_abutment_spef {path} {
    set file [open $path w]
    foreach line {
        {*SPEF "ieee 1481-1999"} {*DESIGN "acq_quad"} {*DATE ""} {*VENDOR ""} {*PROGRAM ""}
        {*VERSION ""} {*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :}
        {*BUS_DELIMITER [ ]} {*T_UNIT 1 NS} {*C_UNIT 1 PF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
    } {
        puts $file $line
    }
    set count 0
    foreach net [get_nets *] {
        set nodes {}
        set connections {}
        foreach port [get_ports -quiet -of_objects $net] {
            set name [get_full_name $port]
            lappend nodes $name
            lappend connections "*P $name [dict get {input I output O} [get_property $port direction]]"
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [string map {/ :} [get_full_name $pin]]
            lappend nodes $name
            lappend connections "*I $name [dict get {input I output O} [get_property $pin direction]]"
        }
        if {[llength $nodes] < 2} continue
        puts $file "\n*D_NET [get_full_name $net] 0\n*CONN\n[join $connections \n]\n*RES"
        for {set index 1} {$index < [llength $nodes]} {incr index} {
            puts $file "$index [lindex $nodes [expr {$index - 1}]] [lindex $nodes $index] 0.001"
        }
        puts $file "*END"
        incr count
    }
    close $file
    return $count
}

if {$step eq "flat"} {
    foreach copy {0 1 2 3} {
        read_spef -path u_copy$copy $::env(FLAT_MACRO_SPEF)
    }
}
set abutment [file rootname $::env(FLAT_OUTPUT)]_abutment.spef
puts "flat_timing: [write_abutment_spef $abutment] nets of the top joined at the copies' pins"
read_spef $abutment

# The top's extracted nets replace their abutment entries. Only before the
# top is routed may they be left out, and only when asked for by name.
if {$::env(FLAT_TOP_SPEF) ne "none"} {
    require_file $::env(FLAT_TOP_SPEF)
    read_spef $::env(FLAT_TOP_SPEF)
}

# The copies' views count the port delays from the copies' registers, as
# the flat design does
require_file $::env(FLAT_SDC)
set ::acq_quad_reference registers
read_sdc $::env(FLAT_SDC)

# The constraints set globals of their own, so the session's names are set
# again after them
set step   $::env(FLAT_STEP)
set corner $::env(FLAT_CORNER)
set mode   $::env(ACQ_MODE)

# =============================================================================
# Hop slacks
# =============================================================================

# Every path is found through the copy's pin, and must start and end where
# its entry says and be the one path of its kind, so that a report that is
# empty or unparsed stops the check.
set table [open $::env(FLAT_OUTPUT) w]
puts $table "# corner $corner, mode $mode, $step, top parasitics $::env(FLAT_TOP_SPEF)"
set pins [concat [hop_pins $mode] [edge_pins $mode]]
foreach entry $pins {
    lassign $entry pin from to
    if {[llength [get_pins -quiet $pin]] != 1} {
        error "flat_timing: no pin $pin in the $step design"
    }
    foreach {check delay} {setup max hold min} {
        utl::redirectStringBegin
        report_checks -through [get_pins $pin] -path_delay $delay -format json -digits 6
        set text [utl::redirectStringEnd]
        set paths [regexp -all {"type": "(check|output_delay)"} $text]
        if {$paths != 1} {
            error "flat_timing: $check report of $pin holds $paths paths"
        }
        foreach {key pattern} {start {"startpoint": "([^"]+)"} end {"endpoint": "([^"]+)"} slack {"slack": ([^,\s]+)}} {
            if {![regexp $pattern $text -> $key]} {
                error "flat_timing: $check report of $pin does not parse, no $key"
            }
        }
        if {![lies_in $start $from]} {
            error "flat_timing: $check path through $pin starts at $start, not in $from"
        }
        if {![lies_in $end $to]} {
            error "flat_timing: $check path through $pin ends at $end, not in $to"
        }
        if {![regexp $::slack_pattern $slack]} {
            error "flat_timing: $check slack of $pin is '$slack'"
        }
        puts $table [join [list $pin $check [format %.4f [expr {$slack * 1e9}]] $start $end] "\t"]
    }
}
close $table
puts "flat_timing: [llength $pins] pins timed into $::env(FLAT_OUTPUT)"
