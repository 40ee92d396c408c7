# -----------------------------------------------------------------------------
# eco_paths.tcl: slow drivers of the worst paths sized or buffered
# -----------------------------------------------------------------------------

source $::env(FLOW_SETTINGS)
source flow/checks.tcl
source flow/hold.tcl
set_thread_count $threads

define_corners slow fast
read_liberty -corner slow $std_lib_slow
read_liberty -corner fast $std_lib_fast
foreach slow $sram_libs_slow fast $sram_libs_fast {
    read_liberty -corner slow $slow
    read_liberty -corner fast $fast
}
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)
source $wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)_$corner.spef
}

set block [ord::get_db_block]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# =============================================================================
# Cell sizes
# =============================================================================

# Sizes of each cell family in the slow library, smallest first, without the
# cells that repair may not use
set families [dict create]
foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_name $cell]
    if {![regexp {^(.*)_([0-9]+)$} $name -> family size]} continue
    set barred 0
    foreach pattern $dont_use {
        if {[string match $pattern $name]} {
            set barred 1
        }
    }
    if {!$barred} {
        dict lappend families $family $size
    }
}
dict for {family sizes} $families {
    dict set families $family [lsort -integer -unique $sizes]
}

proc larger_cell {master} {
    global families
    if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
        return ""
    }
    if {![dict exists $families $family]} {
        return ""
    }
    foreach next [dict get $families $family] {
        if {$next > $size} {
            return ${family}_$next
        }
    }
    return ""
}

# =============================================================================
# Slack
# =============================================================================

# Worst and total negative setup slack, in ns
proc setup_state {} {
    list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]
}

proc path_slack {endpoint} {
    set paths [find_timing_paths -path_delay max -to $endpoint]
    get_property [lindex $paths 0] slack
}

# =============================================================================
# Drivers to change
# =============================================================================

# On each path under the target, a driver whose own delay passes the limit
# gets the next size of its cell, or where there is none a buffer of
# eco_buffer beside it that takes its loads. The launching flop counts by the
# capacitance of its output net. A change stays only if the worst of its
# paths gains and the worst slack of the macro does not fall.
proc slow_drivers {target stage_limit flop_cap} {
    set drivers [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 \
            -endpoint_path_count 1 -slack_max $target] {
        set endpoint [get_property $path endpoint]
        set last_input ""
        set first 1
        foreach point [get_property $path points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "input"} {
                set last_input $arrival
                set first 0
                continue
            }
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {![string match sg13g2_* [get_property $inst ref_name]]} {
                set first 0
                continue
            }
            set net [get_nets -of_objects $pin]
            if {$first} {
                set cap [sta::Net_capacitance $net [sta::cmd_scene] max]
                set slow [expr {$cap > $flop_cap}]
            } else {
                set slow [expr {$last_input ne "" && $arrival - $last_input > $stage_limit}]
            }
            set first 0
            if {$slow} {
                dict lappend drivers [get_full_name $pin] $endpoint
            }
        }
    }
    return $drivers
}

# =============================================================================
# Passes
# =============================================================================

# Legal cells stay, and only the nets of new and changed cells are routed
# again, as in the repair rounds
remove_fillers
global_route -start_incremental
repair_limits $eco_slew_margin $cap_margin

# The target is zero under the variant's constraints, whose setup margin
# stands in the clock uncertainty
set target      0.0
set sized       0
set buffered    0
set kept_back   0

lassign [setup_state] wns tns
puts [format "eco_paths: start, WNS %.3f ns, TNS %.3f ns" $wns $tns]

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    set drivers [slow_drivers $target $eco_stage_limit $eco_flop_cap]
    set changes 0
    dict for {pin_name endpoints} $drivers {
        set pin    [get_pins $pin_name]
        set inst   [get_cells -of_objects $pin]
        set name   [get_full_name $inst]
        set master [get_property $inst ref_name]
        set before {}
        foreach endpoint [lsort -unique $endpoints] {
            lappend before [path_slack $endpoint]
        }
        set worst_before [tcl::mathfunc::min {*}$before]

        set larger [larger_cell $master]
        if {$larger ne ""} {
            replace_cell $name $larger
            set undo [list replace_cell $name $master]
            set kind size
        } else {
            set net  [get_nets -of_objects $pin]
            set box  [[$block findInst $name] getBBox]
            set x    [um [$box xMin]]
            set y    [um [$box yMin]]
            set buffer [insert_buffer -buffer_cell $eco_buffer -net [get_full_name $net] \
                -location [list $x $y] -buffer_name eco_path -net_name eco_path]
            # remove_buffers without a name strips every buffer, the clock
            # tree too, so the undo names the new buffer
            set undo [list remove_buffers [get_full_name $buffer]]
            set kind buffer
        }

        set after {}
        foreach endpoint [lsort -unique $endpoints] {
            lappend after [path_slack $endpoint]
        }
        set worst_after [tcl::mathfunc::min {*}$after]
        lassign [setup_state] wns_now tns_now
        if {$worst_after > $worst_before + 0.005 && $wns_now >= $wns - 0.001} {
            incr changes
            if {$kind eq "size"} {
                incr sized
            } else {
                incr buffered
            }
            set wns $wns_now
            set tns $tns_now
        } else {
            {*}$undo
            incr kept_back
        }
    }
    lassign [setup_state] wns tns
    puts [format "eco_paths: pass %d, %d drivers, %d changed, WNS %.3f ns, TNS %.3f ns" \
        $pass [dict size $drivers] $changes $wns $tns]
    if {$changes == 0} {
        break
    }
}
puts "eco_paths: $sized cells sized up, $buffered buffers, $kept_back changes taken back"

# =============================================================================
# Hold, legal places and routes
# =============================================================================

repair_hold $hold_margin

# =============================================================================
# Hold buffers left over on the edge outputs
# =============================================================================

# Hold buffers put on an edge output in an earlier round stay there when a
# later round slows the path ahead of them, and they then cost the four-copy
# top's output budget, which counts the macro's clock-to-output in full. A
# hold buffer on the setup path to an edge output goes when the output's hold
# slack at the fast corner, less the buffer's delay on the hold path, stays
# at the hold margin or above; so does the delay of a repair buffer that hold
# repair sized into a delay cell, which becomes a buffer again. Setup at the
# output is read before and after.
proc path_arrivals {path} {
    set arrivals [dict create]
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $arrivals
}

set edge_outputs [get_ports -filter "direction == output" {e_* w_*}]
set removed 0
foreach port $edge_outputs {
    set name [get_full_name $port]
    set setup_path [lindex [find_timing_paths -path_delay max -to $port] 0]
    set setup_before [get_property $setup_path slack]
    set holds {}
    foreach point [get_property $setup_path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {[regexp {^(hold[0-9]+)/X$} $pin_name -> inst]} {
            lappend holds $inst
        } elseif {[regexp {^(\S+)/X$} $pin_name -> inst] &&
                  [string match sg13g2_dlygate* [get_property [get_cells $inst] ref_name]]} {
            lappend holds $inst
        }
    }
    if {$holds eq {}} continue
    # Nearest the port first, so that each test reads the path as it is
    foreach inst [lreverse $holds] {
        set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to $port] 0]
        set hold_slack [get_property $hold_path slack]
        set arrivals [path_arrivals $hold_path]
        if {![dict exists $arrivals $inst/A] || ![dict exists $arrivals $inst/X]} {
            continue
        }
        set delay [expr {[dict get $arrivals $inst/X] - [dict get $arrivals $inst/A]}]
        if {$hold_slack - $delay < $hold_margin} {
            continue
        }
        if {[string match hold* $inst]} {
            remove_buffers $inst
        } else {
            # A repair buffer that hold repair sized into a delay cell
            # becomes a buffer again
            replace_cell $inst $eco_buffer
        }
        incr removed
    }
    set setup_after [path_slack $port]
    set hold_after [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $port] 0] slack]
    puts [format "eco_paths: %-16s setup %.3f to %.3f ns, hold %.3f ns at the fast corner" \
        $name $setup_before $setup_after $hold_after]
    if {$hold_after < 0} {
        error "eco_paths: $name misses hold by [format %.3f $hold_after] ns after its hold buffers went"
    }
}
puts "eco_paths: $removed hold buffers and delay cells taken off the edge outputs"

# =============================================================================
# Hold cells left over on the edge inputs
# =============================================================================

# The four-copy top's hop from a neighbour counts the macro's input path in
# full, and its edge inputs carry hold cells of their own. A hold cell on a
# setup path from an edge input goes when the worst hold slack through it at
# the fast corner, less its delay there, stays at the hold margin or above;
# a repair buffer that hold repair sized into a delay cell becomes a buffer
# again under the same test.
set edge_inputs [get_ports -filter "direction == input" {e_* w_*}]
set removed 0
foreach port $edge_inputs {
    set holds {}
    foreach setup_path [find_timing_paths -path_delay max -from $port -group_path_count 1000 \
                            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach point [get_property $setup_path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {![regexp {^(\S+)/X$} $pin_name -> inst] || $inst in $holds} continue
            if {[string match hold* $inst] ||
                [string match sg13g2_dlygate* [get_property [get_cells $inst] ref_name]]} {
                lappend holds $inst
            }
        }
    }
    # Nearest the registers first
    foreach inst [lreverse $holds] {
        set hold_path [lindex [find_timing_paths -path_delay min -corner fast -through [get_pins $inst/X]] 0]
        if {$hold_path eq ""} continue
        set arrivals [path_arrivals $hold_path]
        if {![dict exists $arrivals $inst/A] || ![dict exists $arrivals $inst/X]} continue
        set delay [expr {[dict get $arrivals $inst/X] - [dict get $arrivals $inst/A]}]
        if {[get_property $hold_path slack] - $delay < $hold_margin} continue
        if {[string match hold* $inst]} {
            remove_buffers $inst
        } else {
            replace_cell $inst $eco_buffer
        }
        incr removed
    }
}
puts "eco_paths: $removed hold cells and delay cells taken off the edge inputs"

# A delay cell gives more delay at the slow corner, for the same delay at the
# fast one, than buffers do, and the top's output budget reads the slow
# corner. Every delay cell left on the setup path to an edge output goes, a
# hold cell by removal and a repair or port buffer by a buffer in its place,
# and hold is then repaired with buffers alone, which touches only the ends
# that now miss its margin.
set swapped 0
foreach port $edge_outputs {
    set setup_path [lindex [find_timing_paths -path_delay max -to $port] 0]
    foreach point [get_property $setup_path points] {
        set pin_name [get_full_name [get_property $point pin]]
        if {![regexp {^(\S+)/X$} $pin_name -> inst] ||
            ![string match sg13g2_dlygate* [get_property [get_cells $inst] ref_name]]} {
            continue
        }
        if {[string match hold* $inst]} {
            remove_buffers $inst
        } else {
            replace_cell $inst $eco_buffer
        }
        incr swapped
    }
}
set_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $hold_margin
unset_dont_use {sg13g2_dlygate*}
set_dont_use $dont_use
foreach port $edge_outputs {
    set setup_after [path_slack $port]
    set hold_after [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $port] 0] slack]
    if {$setup_after < 0 || $hold_after < $hold_margin} {
        puts [format "eco_paths: %-16s setup %.3f ns, hold %.3f ns at the fast corner, after buffers for hold" \
            [get_full_name $port] $setup_after $hold_after]
    }
}
puts "eco_paths: $swapped delay cells on the edge outputs swapped for buffers, hold repaired with buffers"

detailed_placement
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $::env(FLOW_OUTPUT)_drc.rpt

filler_placement $fill_cells
global_connect

# =============================================================================
# Checks
# =============================================================================

check_placement
check_supplies
check_antennas

# =============================================================================
# Reports and save
# =============================================================================

write_db  $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# Estimated wires; the next extraction gives the figures that count
estimate_parasitics -global_routing
puts "eco_paths: after repair"
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
