# -----------------------------------------------------------------------------
# check_floorplan.tcl: placed macro against floorplan and scan targets
# -----------------------------------------------------------------------------

# =============================================================================
# Targets
# =============================================================================

set target_die_width     1296.00
set target_die_height    1946.70
set die_area_limit       2523000.0
set target_utilization   0.560
set utilization_margin   0.010
set target_chains        8
set least_channel        {A 130.0 W0 60.0 W1 60.0 W2 60.0}
set top_layer            TopMetal1
set chip_layer           TopMetal2
set spare_reach          150.0
set clock_port           clk
set scan_enable_port     scan_en

# SRAMs from north to south with their orientation; the feedthrough band
# lies between the second and the third pair
set target_column {
    u_acc    R0
    u_lt     MX
    u_wb0_hi R0
    u_wb0_lo MX
    u_wb1_hi R0
    u_wb1_lo MX
    u_wb2_hi R0
    u_wb2_lo MX
}

# =============================================================================
# Design
# =============================================================================

source $::env(CHECK_SETTINGS)

read_lef $tech_lef
read_lef $std_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set failures 0
proc verdict {name passed detail} {
    global failures
    puts [format "%-4s  %-24s  %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr failures
    }
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# =============================================================================
# Outline and utilization
# =============================================================================

verdict "settings: outline" \
    [expr {$die_width == $target_die_width && $die_height == $target_die_height}] \
    "die $die_width x $die_height um"

set die_area [expr {$die_w * $die_h}]
verdict "outline" \
    [expr {abs($die_w - $target_die_width) < 0.005 && abs($die_h - $target_die_height) < 0.005 \
        && $die_area <= $die_area_limit}] \
    [format "die %.2f x %.2f um, %.0f um2, height/width %.4f" $die_w $die_h $die_area [expr {$die_h / $die_w}]]

# Utilization at the start counts the synthesized cells at their own size,
# tie cells included, the macros and every spare cell that the layout holds.
# Scan twins, repair and buffering come later and are left out.
set netlist [open $::env(CHECK_NETLIST)]
set start_area 0.0
set counted 0
set unknown {}
set scan_growth 0.0
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell name] || $cell eq "module"} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        lappend unknown $cell
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set start_area [expr {$start_area + $area}]
    incr counted
    if {[info exists scan_twins] && [dict exists $scan_twins $cell]} {
        set twin [$db findMaster [dict get $scan_twins $cell]]
        set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}
close $netlist

set spare_area 0.0
set spares_counted 0
if {[info exists spare_prefix]} {
    foreach inst [$block getInsts] {
        if {![string match ${spare_prefix}* [$inst getName]]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr spares_counted
    }
}

set least [expr {$target_utilization - $utilization_margin}]
set most  [expr {$target_utilization + $utilization_margin}]
set bound [format "bound %.1f%% to %.1f%%" [expr {100.0 * $least}] [expr {100.0 * $most}]]
if {$counted == 0 || [llength $unknown] || $spares_counted == 0} {
    verdict "utilization at start" 0 \
        [format "%d cells of %s, %d unknown (%s), %d spares" $counted $::env(CHECK_NETLIST) \
            [llength $unknown] [join [lrange [lsort -unique $unknown] 0 2] ", "] $spares_counted]
} else {
    set core_area [expr {$core_w * $core_h}]
    set start [expr {($start_area + $spare_area) / $core_area}]
    verdict "utilization at start" [expr {$start >= $least - 1e-9 && $start <= $most + 1e-9}] \
        [format "%.2f%% (%d cells and macros, %d spares, %.0f um2 over %.0f um2), %s" \
            [expr {100.0 * $start}] $counted $spares_counted [expr {$start_area + $spare_area}] $core_area $bound]

    # The scan swap in the floorplan stage grows every flop before placement
    puts [format "note  %-24s  %.2f%% with the flops as scan twins (+%.0f um2)" "utilization at start" \
        [expr {100.0 * ($start_area + $spare_area + $scan_growth) / $core_area}] $scan_growth]
}

# =============================================================================
# SRAM column
# =============================================================================

set column {}
foreach inst $macros {
    lappend column [list [um [[$inst getBBox] yMax]] $inst]
}
set column [lmap item [lsort -real -decreasing -index 0 $column] { lindex $item 1 }]

set names  [lmap inst $column { lindex [split [$inst getName] .] 0 }]
set orient [lmap inst $column { $inst getOrient }]
set placed {}
foreach name $names o $orient {
    lappend placed $name $o
}
verdict "macro order, orientation" [expr {$placed eq [lrange $target_column 0 end]}] $placed

set settings_column {}
foreach item $sram_column {
    if {[lindex $item 0] eq "macro"} {
        lappend settings_column [lindex $item 1] [lindex $item 2]
    }
}
verdict "settings: macro column" [expr {$settings_column eq [lrange $target_column 0 end]}] $settings_column

set flush 1
foreach inst $column {
    if {[[$inst getBBox] xMax] != [$core xMax]} {
        set flush 0
    }
}
verdict "macros flush east" $flush "east edges at the core's east edge"

# Channels between facing pairs, and the band
set spans {}
for {set i 0} {$i < [llength $column] - 1} {incr i} {
    set top    [[lindex $column $i] getBBox]
    set bottom [[lindex $column [expr {$i + 1}]] getBBox]
    lappend spans [um [expr {[$top yMin] - [$bottom yMax]}]]
}
# Pairs face across gaps 0, 2, 4 and 6; gap 3 is the feedthrough band
set channels [dict create A [lindex $spans 0] W0 [lindex $spans 2] W1 [lindex $spans 4] W2 [lindex $spans 6]]
set band [lindex $spans 3]
set wide 1
dict for {name least} $least_channel {
    if {[dict get $channels $name] < $least} {
        set wide 0
    }
}
verdict "channel heights" $wide [join [lmap {name h} $channels { format "%s %.1f" $name $h }] ", "]

# =============================================================================
# Keep-outs
# =============================================================================

set inside 0
set example ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set halo [ord::microns_to_dbu $macro_halo]
        if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo
            && [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
            incr inside
            set example "[$inst getName] by [$macro getName]"
            break
        }
    }
}
verdict "keep-outs" [expr {$macro_halo > 0 && $inside == 0}] \
    [format "halo %.1f um, %d cells inside %s" $macro_halo $inside $example]

# =============================================================================
# Pins
# =============================================================================

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set band_top    [[lindex $column 3] getBBox]
set band_bottom [[lindex $column 4] getBBox]
set logic_east  [[[lindex $column 0] getBBox] xMin]
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $bterm] layer x0 y0 x1 y1
    if {$layer eq ""} {
        lappend wrong "$name unplaced"
        continue
    }
    if {[string match w_* $name] || [string match e_* $name]} {
        set edge [expr {[string match w_* $name] ? $x0 == [$die xMin] : $x1 == [$die xMax]}]
        set height [expr {$y0 >= [$band_bottom yMax] && $y1 <= [$band_top yMin]}]
        if {!$edge || !$height || $layer ne $edge_pin_layer} {
            lappend wrong "$name $layer"
        }
        if {[string match w_* $name]} {
            set twin [$block findBTerm e_[string range $name 2 end]]
            if {$twin eq "NULL" || [lindex [pin_box $twin] 2] != $y0} {
                lappend wrong "$name has no twin at its height"
            }
        }
    } else {
        if {$y0 != [$die yMin] || $x1 > $logic_east || $layer ni {Metal2 Metal4}} {
            lappend wrong "$name $layer"
        }
    }
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "west and east twins in the band on $edge_pin_layer, others south"}]

# =============================================================================
# Scan chains
# =============================================================================

# From a net, follow buffers, inverters and delay cells to the scan data pins
# and scan output ports that it reaches
proc scan_reach {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found flop $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    } elseif {[dict exists $scan_twins [$master getName]]} {
        incr plain_flops
    }
}

set lengths {}
set broken {}
set visited [dict create]
for {set k 0} {$k < $target_chains} {incr k} {
    set bterm [$block findBTerm scan_in\[$k\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken "scan_in\[$k\] open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    while {1} {
        set reached [scan_reach $net]
        if {[llength $reached] != 2} {
            lappend broken "chain $k forks or stops after $length flops ([lmap {kind item} $reached { expr {$kind eq "flop" ? [$item getName] : $item} }])"
            break
        }
        lassign $reached kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$k\]"} {
                lappend broken "chain $k ends at $item"
            }
            break
        }
        if {[dict exists $visited [$item getName]]} {
            lappend broken "chain $k meets [$item getName] twice"
            break
        }
        dict set visited [$item getName] $k
        incr length
        set net [[$item findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend broken "chain $k stops at [$item getName]"
            break
        }
    }
    lappend lengths $length
}
set chained [dict size $visited]
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict "settings: scan" [expr {$scan_chains == $target_chains}] "$scan_chains chains"
verdict "scan chains" \
    [expr {[llength $broken] == 0 && [llength $lengths] == $target_chains && $plain_flops == 0
           && $chained == $scan_flops && $spread <= 1}] \
    [expr {[llength $broken] ? [join [lrange $broken 0 3] ", "] :
        "$chained of $scan_flops scan flops, $plain_flops plain flops, lengths [join $lengths {, }]"}]

# =============================================================================
# Layers
# =============================================================================

set layers [lmap layer [$tech getLayers] { if {[$layer getType] eq "ROUTING"} { $layer getName } else continue }]
proc within {range} {
    global layers top_layer
    lassign [split $range -] low high
    set low_at  [lsearch -exact $layers $low]
    set high_at [lsearch -exact $layers $high]
    expr {$low_at >= 0 && $high_at >= $low_at && $high eq $top_layer}
}
verdict "settings: routing layers" [expr {[within $signal_layers] && [within $clock_layers]}] \
    "signals $signal_layers, clocks $clock_layers"

set on_chip_layer 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $chip_layer} {
                incr on_chip_layer
            }
        }
    }
}
set supply_names  {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply} {
        lappend supply_names [$bterm getName]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq $chip_layer} {
                incr on_chip_layer
            }
            if {$supply} {
                lappend supply_layers $layer
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict "supply pins" [expr {[llength $supply_names] == 2 && $supply_layers eq $top_layer}] \
    "[join [lsort $supply_names] {, }] on [join $supply_layers {, }]"
verdict "nothing on $chip_layer" [expr {$on_chip_layer == 0}] "$on_chip_layer pin and grid shapes"

# =============================================================================
# Spare cells
# =============================================================================

# An error in this section fails every spare check that has not reported
set spare_checks {"spare count by kind" "spare placement" "spare distance" "spare tie nets" "spare open outputs"}
set spare_reference ""
if {[info exists ::env(CHECK_SPARES_REFERENCE)]} {
    set spare_reference $::env(CHECK_SPARES_REFERENCE)
    lappend spare_checks "spares unchanged"
}
set used_list ""
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    set used_list $::env(CHECK_USED_SPARES)
    set spare_checks [linsert $spare_checks 0 "used-spare list"]
    lappend spare_checks "used spares"
}
set spare_reported {}
proc spare_verdict {name passed detail} {
    global spare_reported
    lappend spare_reported $name
    verdict $name $passed $detail
}

proc first_of {items} {
    expr {[llength $items] ? [join [lrange $items 0 3] ", "] : "none"}
}

# Squared distance from a point to the nearest of the group centres
proc nearest_group {x y centres} {
    set best 1e300
    foreach {gx gy} $centres {
        set dx [expr {$x - $gx}]
        set dy [expr {$y - $gy}]
        set d [expr {$dx * $dx + $dy * $dy}]
        if {$d < $best} {
            set best $d
        }
    }
    return $best
}

# Back from a net through the input A or CLK of each driver to a port
proc driven_from {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set net NULL
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set net [$input getNet]
                break
            }
        }
    }
    return 0
}

# The pins and ports that a net reaches through buffers, inverters and delay
# cells, as scan (SCD or a scan output) or functional
proc scan_loads {net} {
    set scan 0
    set functional {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                incr scan
            } else {
                lappend functional [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                incr scan
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            } else {
                lappend functional "[$inst getName] $pin"
            }
        }
    }
    return [list $scan $functional]
}

# Placements of a DEF's COMPONENTS section, read as text: name to master,
# status, x, y and orientation in OpenDB's terms
proc read_components {path} {
    set orients {N R0 W R90 S R180 E R270 FN MY FE MYR90 FS MX FW MXR90}
    set file [open $path]
    set units ""
    set declared ""
    set state before
    set statement ""
    set parts [dict create]
    set unparsed {}
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {$state eq "before"} {
            regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;$} $line -> units
            if {[regexp {^COMPONENTS\s+([0-9]+)\s*;$} $line -> declared]} {
                set state inside
            }
            continue
        }
        if {$statement eq "" && [regexp {^END\s+COMPONENTS$} $line]} {
            set state after
            break
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        append statement " " $line
        if {[string index $line end] ne ";"} continue

        # One component: its name, master and attributes
        set good [regexp {^\s*-\s+(\S+)\s+(\S+)\s*(.*);$} $statement -> name master rest]
        set place {UNPLACED {} {} {}}
        if {$good} {
            foreach attribute [lrange [split $rest +] 1 end] {
                set attribute [string trim $attribute]
                if {[regexp {^(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)$} \
                        $attribute -> status x y orient] && [dict exists $orients $orient]} {
                    set place [list $status $x $y [dict get $orients $orient]]
                } elseif {$attribute ne "UNPLACED"
                          && ![regexp {^(SOURCE|WEIGHT|REGION|HALO|ROUTEHALO|PROPERTY|EEQMASTER)\s} $attribute]} {
                    set good 0
                }
            }
            if {[string trim [lindex [split $rest +] 0]] ne ""} {
                set good 0
            }
        }
        if {$good} {
            dict set parts $name [list $master {*}$place]
        } else {
            lappend unparsed [string trim $statement]
        }
        set statement ""
    }
    close $file
    if {$state ne "after"} {
        error "no whole COMPONENTS section in $path"
    }
    if {$units eq ""} {
        error "no UNITS DISTANCE MICRONS in $path"
    }
    if {[llength $unparsed]} {
        error "[llength $unparsed] unparsed components in $path, first: [lindex $unparsed 0]"
    }
    if {[dict size $parts] != $declared} {
        error "$path declares $declared components and holds [dict size $parts]"
    }
    return [list $units $parts]
}

# Fields of one CSV line, with quoted fields as RFC 4180 writes them;
# an error for a quote out of place
proc csv_fields {line} {
    set fields {}
    set field ""
    set state start
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        switch $state {
            start {
                if {$char eq "\""} {
                    set state quoted
                } elseif {$char eq ","} {
                    lappend fields $field
                } else {
                    append field $char
                    set state plain
                }
            }
            plain {
                if {$char eq ","} {
                    lappend fields $field
                    set field ""
                    set state start
                } elseif {$char eq "\""} {
                    error "quote inside an unquoted field"
                } else {
                    append field $char
                }
            }
            quoted {
                if {$char ne "\""} {
                    append field $char
                } elseif {[string index $line [expr {$i + 1}]] eq "\""} {
                    append field $char
                    incr i
                } else {
                    set state closed
                }
            }
            closed {
                if {$char ne ","} {
                    error "text after a closing quote"
                }
                lappend fields $field
                set field ""
                set state start
            }
        }
    }
    if {$state eq "quoted"} {
        error "unterminated quote"
    }
    lappend fields $field
    return $fields
}

# Instance names of a used-spare list: a header line that holds an
# instance column, then one spare on each line
proc read_used_spares {path} {
    if {![file isfile $path] || ![file readable $path]} {
        error "no used-spare list $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set lines [lmap line $lines { string trimright $line \r }]
    while {[llength $lines] && [lindex $lines end] eq ""} {
        set lines [lrange $lines 0 end-1]
    }
    if {![llength $lines]} {
        error "$path is empty"
    }
    if {[catch {csv_fields [string trimleft [lindex $lines 0] \uFEFF]} header]} {
        error "$path line 1: $header"
    }
    set header [lmap name $header { string trim $name }]
    set column [lsearch -all -exact $header instance]
    if {[llength $column] != 1} {
        error "$path has [llength $column] instance columns in its header ([join $header {, }])"
    }
    set names {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[catch {csv_fields $line} fields]} {
            error "$path line $number: $fields"
        }
        if {[llength $fields] != [llength $header]} {
            error "$path line $number has [llength $fields] fields, the header [llength $header]"
        }
        set name [string trim [lindex $fields $column]]
        if {$name eq ""} {
            error "$path line $number names no instance"
        }
        lappend names $name $number
    }
    return $names
}

if {[catch {

    # Settings
    set missing {}
    foreach name {spare_prefix spare_group spare_group_rows spare_regions tie_fanout tie_low tie_high sram_column macro_halo} {
        if {![info exists $name]} {
            lappend missing $name
        }
    }
    if {[llength $missing]} {
        spare_verdict "settings: spare cells" 0 "no [join $missing {, }] in $::env(CHECK_SETTINGS)"
        error "no spare settings"
    }
    set expected [dict create]
    set group_width 0
    set group_cells 0
    foreach entry $spare_group {
        lassign $entry kind cell count
        set master [$db findMaster $cell]
        if {[llength $entry] != 3 || ![string is integer -strict $count] || $count < 1 || $master eq "NULL"
            || [dict exists $expected $kind]} {
            spare_verdict "settings: spare cells" 0 "spare_group entry {$entry}"
            error "bad spare group"
        }
        dict set expected $kind [list $cell $count]
        incr group_width [expr {$count * [$master getWidth]}]
        incr group_cells $count
    }
    set group_count 0
    set region_groups [dict create]
    foreach plan $spare_regions {
        lassign $plan name across up copies
        if {[llength $plan] != 4 || ![string is integer -strict $across] || ![string is integer -strict $up]
            || ![string is integer -strict $copies] || $across < 1 || $up < 1 || $copies < 1} {
            spare_verdict "settings: spare cells" 0 "spare_regions entry {$plan}"
            error "bad spare region"
        }
        dict set region_groups $name [expr {$across * $up * $copies}]
        incr group_count [expr {$across * $up * $copies}]
    }
    spare_verdict "settings: spare cells" [expr {$group_count > 0 && $tie_fanout > 0}] \
        "$group_count groups of $group_cells cells, [dict size $expected] kinds, tie fanout $tie_fanout"

    # Regions: the logic column and the named gaps of the SRAM column
    set dbu [$block getDbUnitsPerMicron]
    set macro_of [dict create]
    foreach inst $macros {
        dict set macro_of [lindex [split [$inst getName] .] 0] $inst
    }
    set column_x0 [$core xMax]
    set gaps      [dict create]
    set above     [$core yMax]
    set pending   ""
    foreach item $sram_column {
        lassign $item kind name
        if {$kind eq "gap"} {
            set pending $name
        }
        if {$kind ne "macro"} continue
        if {![dict exists $macro_of $name]} {
            error "no SRAM $name in the layout"
        }
        set box [[dict get $macro_of $name] getBBox]
        set column_x0 [expr {min($column_x0, [$box xMin])}]
        if {$pending ne ""} {
            dict set gaps $pending [list [$box yMax] $above]
            set pending ""
        }
        set above [$box yMin]
    }
    set region_boxes [dict create]
    dict for {name count} $region_groups {
        if {$name eq "logic"} {
            dict set region_boxes $name [list [$core xMin] [$core yMin] \
                [expr {$column_x0 - round($macro_halo * $dbu)}] [$core yMax]]
        } elseif {[dict exists $gaps $name]} {
            lassign [dict get $gaps $name] y0 y1
            dict set region_boxes $name [list $column_x0 $y0 [$core xMax] $y1]
        } else {
            error "no region $name in the SRAM column"
        }
    }

    # The region that holds a point, or with nearest set, the region nearest
    # to it, since cells also stand in the halo's strip west of each gap
    proc region_of {x y {nearest 0}} {
        global region_boxes
        set best other
        set best_distance 1e300
        dict for {name box} $region_boxes {
            lassign $box x0 y0 x1 y1
            set dx [expr {max($x0 - $x, 0, $x - $x1)}]
            set dy [expr {max($y0 - $y, 0, $y - $y1)}]
            set distance [expr {$dx * $dx + $dy * $dy}]
            if {$distance == 0} {
                return $name
            }
            if {$nearest && $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        return $best
    }

    # Spares by group, kind and index
    set spares {}
    set members [dict create]
    set unparsed {}
    set unfixed {}
    set spare_key [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match ${spare_prefix}* $name]} continue
        lappend spares $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend unfixed $name
        }
        set rest [string range $name [string length $spare_prefix] end]
        if {![regexp {^g([0-9]{2,})_([A-Za-z0-9]+)_(0|[1-9][0-9]*)$} $rest -> number kind index]
            || [format %02d [scan $number %d]] ne $number} {
            lappend unparsed $name
            continue
        }
        dict set members [scan $number %d] "$kind $index" $inst
        dict set spare_key $name [list [scan $number %d] $kind]
    }

    # Used spares: each a logic spare of the plan, named once
    set used [dict create]
    if {$used_list ne ""} {
        if {[catch {read_used_spares $used_list} listed]} {
            spare_verdict "used-spare list" 0 $listed
            error "used-spare list $used_list not accepted"
        }
        set problems {}
        foreach {name line} $listed {
            set inst [$block findInst $name]
            if {[dict exists $used $name]} {
                lappend problems "$name again on line $line"
            } elseif {$inst eq "NULL"} {
                lappend problems "no instance $name (line $line)"
            } elseif {![dict exists $spare_key $name]} {
                lappend problems "$name is not a spare (line $line)"
            } elseif {[[$inst getMaster] getName] in [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
                lappend problems "$name is a tie cell (line $line)"
            } else {
                lassign [dict get $spare_key $name] number kind
                dict set used $name [list [format %sg%02d $spare_prefix $number] $kind]
            }
        }
        if {[llength $problems]} {
            spare_verdict "used-spare list" 0 "[llength $problems] faults: [first_of $problems]"
            error "used-spare list $used_list not accepted"
        }
        set by_group [dict create]
        dict for {name place} [lsort -stride 2 -index 0 $used] {
            lassign $place group kind
            dict update by_group $group kinds {
                dict incr kinds $kind
            }
        }
        set summary [lmap {group kinds} $by_group {
            format "%s %s" $group [join [lmap {kind count} $kinds { format "%s %d" $kind $count }] ", "]
        }]
        spare_verdict "used-spare list" 1 "[dict size $used] spares of [file tail $used_list], each named once"
        puts [format "note  %-24s  %s" "used spares" \
            [expr {[dict size $used] ? "[dict size $used] in [dict size $by_group] groups: [join $summary {; }]" : "none"}]]
    }

    # Count by kind
    set wrong {}
    set full {}
    for {set number 0} {$number < $group_count} {incr number} {
        set group [format %sg%02d $spare_prefix $number]
        if {![dict exists $members $number]} {
            lappend wrong "$group missing"
            continue
        }
        set have [dict get $members $number]
        set good 1
        dict for {kind plan} $expected {
            lassign $plan cell count
            for {set k 0} {$k < $count} {incr k} {
                if {![dict exists $have "$kind $k"]} {
                    lappend wrong "${group}_${kind}_$k missing"
                    set good 0
                } elseif {[set master [[[dict get $have "$kind $k"] getMaster] getName]] ne $cell} {
                    lappend wrong "${group}_${kind}_$k is $master"
                    set good 0
                }
            }
        }
        dict for {key inst} $have {
            lassign $key kind k
            if {![dict exists $expected $kind] || $k >= [lindex [dict get $expected $kind] 1]} {
                lappend wrong "[$inst getName] extra"
                set good 0
            }
        }
        if {$good} {
            lappend full $number
        }
    }
    foreach number [dict keys $members] {
        if {$number >= $group_count} {
            lappend wrong "group $number beyond $group_count"
        }
    }
    set by_kind [dict create]
    dict for {number have} $members {
        dict for {key inst} $have {
            dict incr by_kind [lindex $key 0]
        }
    }
    set kinds_found [lmap kind [dict keys $expected] {
        format "%s %d" $kind [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
    }]
    if {![llength $spares]} {
        spare_verdict "spare count by kind" 0 "no instance named ${spare_prefix}*"
    } else {
        spare_verdict "spare count by kind" \
            [expr {![llength $wrong] && ![llength $unparsed] && [llength $full] == $group_count}] \
            [expr {[llength $wrong] || [llength $unparsed] ?
                "[llength $wrong] faults ([first_of $wrong]), unparsed names: [first_of $unparsed]" :
                "[llength $full] of $group_count groups full, [llength $spares] spares ([join $kinds_found {, }])"}]
    }

    # Placement: fixed, each group within its rows, groups by region
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spread {}
    set centres {}
    set counted [dict create]
    dict for {name count} $region_groups {
        dict set counted $name 0
    }
    dict set counted other 0
    dict for {number have} $members {
        set x0 1e300
        set y0 1e300
        set x1 -1e300
        set y1 -1e300
        dict for {key inst} $have {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set group [format %sg%02d $spare_prefix $number]
        if {$y1 - $y0 > $spare_group_rows * $row_height || $x1 - $x0 > $group_width} {
            lappend spread [format "%s spans %.1f x %.1f um" $group [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
        }
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        dict incr counted [region_of $x $y]
        if {$number in $full} {
            lappend centres $x $y
        }
    }
    set short {}
    dict for {name count} $counted {
        if {$name eq "other" ? $count > 0 : $count != [dict get $region_groups $name]} {
            lappend short "$name $count"
        }
    }
    set by_region [join [lmap {name count} $counted { format "%s %d" $name $count }] ", "]
    spare_verdict "spare placement" [expr {[llength $spares] && ![llength $unfixed] && ![llength $spread] && ![llength $short]}] \
        [expr {[llength $unfixed] || [llength $spread] || [llength $short] || ![llength $spares] ?
            "[llength $unfixed] not fixed ([first_of $unfixed]), [llength $spread] groups spread ([first_of $spread]), groups by region $by_region" :
            "[llength $spares] spares fixed, every group within $spare_group_rows rows and its cells' width, groups by region $by_region"}]

    # Distance from every standard cell to the centre of the nearest full group
    set reach [expr {($spare_reach * $dbu) ** 2}]
    set farthest [dict create]
    set cells 0
    set far {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"
            || [string match ${spare_prefix}* [$inst getName]]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set distance [nearest_group $x $y $centres]
        set region [region_of $x $y 1]
        if {![dict exists $farthest $region] || $distance > [lindex [dict get $farthest $region] 0]} {
            dict set farthest $region [list $distance [$inst getName]]
        }
        if {$distance > $reach} {
            lappend far [$inst getName]
        }
        incr cells
    }
    set figures {}
    foreach name [concat [dict keys $region_boxes] other] {
        if {[dict exists $farthest $name]} {
            lassign [dict get $farthest $name] distance inst
            lappend figures [format "%s %.1f" $name [um [expr {sqrt($distance)}]]]
            puts [format "note  spare distance %-6s  largest %.1f um at %s" $name [um [expr {sqrt($distance)}]] $inst]
        }
    }
    spare_verdict "spare distance" [expr {[llength $centres] && $cells && ![llength $far]}] \
        [format "%d cells to %d full groups, largest (um) %s, limit %.0f um, %d farther (%s)" \
            $cells [expr {[llength $centres] / 2}] [join $figures ", "] $spare_reach [llength $far] [first_of $far]]

    # Tie nets: each driven by its own group's tie cell, loads in the group
    lassign $tie_low  low_cell  low_pin
    lassign $tie_high high_cell high_pin
    set faults {}
    set tie_nets 0
    set tied 0
    set high_of [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match ${spare_prefix}* $name]} continue
        if {![regexp {^g([0-9]+)_(low_[0-9]+|high)$} [string range $name [string length $spare_prefix] end] -> number which]} continue
        incr tie_nets
        set group [format %sg%s $spare_prefix $number]
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend drivers "[$inst getName] [[$iterm getMTerm] getName]"
                if {![string match ${group}_* [$inst getName]]
                    || [[$inst getMaster] getName] ne [expr {$which eq "high" ? $high_cell : $low_cell}]} {
                    lappend faults "$name driven by [$inst getName]"
                }
            } elseif {[$iterm isInputSignal]} {
                incr loads
                if {![string match ${group}_* [$inst getName]]} {
                    lappend faults "$name reaches [$inst getName]"
                }
            }
        }
        if {[llength $drivers] != 1} {
            lappend faults "$name has [llength $drivers] drivers"
        }
        if {[llength [$net getBTerms]]} {
            lappend faults "$name reaches a port"
        }
        if {$loads > $tie_fanout} {
            lappend faults "$name has $loads loads"
        }
    }

    # Inputs of each spare on its own group's tie nets, the flop's clock and
    # scan enable on their trees. A used spare keeps only the flop's clock
    # and scan enable where they were; its other inputs need a net.
    set still_tied [dict create]
    dict for {number have} $members {
        set group [format %sg%02d $spare_prefix $number]
        set own_tie "^[string map {. \\.} $group]_(low_\[0-9\]+|high)\$"
        dict for {key inst} $have {
            set cell [[$inst getMaster] getName]
            set name [$inst getName]
            set is_used [dict exists $used $name]
            set all_tied 1
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set pin [$mterm getName]
                set net [$iterm getNet]
                set on [expr {$net eq "NULL" ? "" : [$net getName]}]
                if {$cell in [list $low_cell $high_cell]} {
                    if {$pin eq $low_pin && $on ne "${group}_low_[lindex $key 1]"
                        || $pin eq $high_pin && $on ne "${group}_high"} {
                        lappend faults "$name drives [expr {$on eq {} ? {no net} : $on}]"
                    }
                    continue
                }
                if {[$mterm getIoType] ne "INPUT"} continue
                switch $pin {
                    SCD {
                        continue
                    }
                    CLK {
                        set good [expr {$on ne "" && ![string match ${spare_prefix}* $on] && [driven_from $net $clock_port]}]
                    }
                    SCE {
                        set good [expr {$on ne "" && [driven_from $net $scan_enable_port]}]
                    }
                    RESET_B {
                        set all_tied [expr {$all_tied && [regexp $own_tie $on]}]
                        set good [expr {$is_used ? $on ne "" : $on eq "${group}_high"}]
                    }
                    default {
                        set all_tied [expr {$all_tied && [regexp $own_tie $on]}]
                        if {$is_used} {
                            set good [expr {$on ne ""}]
                        } else {
                            set good [regexp "^[string map {. \\.} $group]_low_\[0-9\]+\$" $on]
                            incr tied $good
                        }
                    }
                }
                if {!$good} {
                    lappend faults "$name $pin on [expr {$on eq {} ? {no net} : $on}]"
                }
            }
            if {$is_used && $all_tied} {
                dict set still_tied $name 1
            }
        }
    }
    set left_out ""
    if {$used_list ne ""} {
        set left_out ", [dict size $used] used spares left out but for clock and scan enable"
    }
    spare_verdict "spare tie nets" [expr {[llength $spares] && $tie_nets && ![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] faults: [first_of $faults]$left_out" :
            "$tie_nets tie nets, $tied tied inputs, every net of its own group and at most $tie_fanout loads$left_out"}]

    # Open outputs; the flop's Q drives scan data pins or a scan output only,
    # and a used flop's Q still reaches its chain
    set loaded {}
    set in_use [dict create]
    set flops 0
    set used_flops 0
    set open 0
    dict for {number have} $members {
        dict for {key inst} $have {
            set cell [[$inst getMaster] getName]
            if {$cell in [list $low_cell $high_cell]} continue
            set name [$inst getName]
            set is_used [dict exists $used $name]
            set flop [expr {[$inst findITerm SCD] ne "NULL"}]
            incr open [expr {!$flop && !$is_used}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {$flop && $pin eq "Q"} {
                    if {$is_used} {
                        incr used_flops
                    } else {
                        incr flops
                    }
                    lassign [expr {$net eq "NULL" ? {0 {}} : [scan_loads $net]}] scan functional
                    if {[llength $functional]} {
                        dict set in_use $name 1
                    }
                    if {$scan == 0 || [llength $functional] && !$is_used} {
                        lappend loaded "$name Q: scan $scan, other [first_of $functional]"
                    }
                    continue
                }
                if {$net eq "NULL"} continue
                set loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    incr loads [$other isInputSignal]
                }
                if {$loads} {
                    dict set in_use $name 1
                    if {!$is_used} {
                        lappend loaded "$name $pin has $loads loads"
                    }
                }
            }
        }
    }
    set left_out ""
    if {$used_list ne ""} {
        set left_out ", [dict size $used] used spares left out, $used_flops used flops in their chains"
    }
    spare_verdict "spare open outputs" [expr {[llength $spares] && $flops + $used_flops && ![llength $loaded]}] \
        [expr {[llength $loaded] ? "[llength $loaded] faults: [first_of $loaded]$left_out" :
            "$open cells without a load on their outputs, $flops flops in the scan chains only$left_out"}]

    # Each listed spare wired in: an input off its group's tie nets or a
    # loaded output
    if {$used_list ne ""} {
        set idle {}
        foreach name [lsort [dict keys $used]] {
            if {[dict exists $still_tied $name] && ![dict exists $in_use $name]} {
                lappend idle $name
            }
        }
        spare_verdict "used spares" [expr {![llength $idle]}] \
            [expr {[llength $idle] ? "[llength $idle] listed but tied and open: [first_of $idle]" :
                "[dict size $used] listed, each with an input off its tie nets or a loaded output"}]
    }

    # Spares as the reference layout placed them
    if {$spare_reference ne ""} {
        lassign [read_components $spare_reference] units parts
        if {$units != $dbu} {
            error "$spare_reference has $units units to the micron, the layout $dbu"
        }
        set def_status {NONE UNPLACED UNPLACED UNPLACED SUGGESTED PLACED PLACED PLACED
                        LOCKED FIXED FIRM FIXED COVER COVER}
        set changed {}
        set kept 0
        dict for {name part} $parts {
            if {![string match ${spare_prefix}* $name]} continue
            lassign $part master status x y orient
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend changed "$name gone"
                continue
            }
            set now [list [[$inst getMaster] getName] [dict get $def_status [$inst getPlacementStatus]] \
                {*}[$inst getLocation] [$inst getOrient]]
            if {$status ne "FIXED" || $now ne $part} {
                lappend changed "$name was {$part}, is {$now}"
            } else {
                incr kept
            }
        }
        foreach inst $spares {
            if {![dict exists $parts [$inst getName]]} {
                lappend changed "[$inst getName] added"
            }
        }
        spare_verdict "spares unchanged" [expr {$kept && ![llength $changed]}] \
            [expr {[llength $changed] ? "[llength $changed] changes: [first_of $changed]" :
                "$kept spares of [file tail $spare_reference] with their cells, places and orientations"}]
    }

} message]} {
    set message [lindex [split $message \n] 0]
    foreach name $spare_checks {
        if {$name ni $spare_reported} {
            verdict $name 0 "not run: $message"
        }
    }
    verdict "spare checks complete" 0 "stopped: $message"
}
if {$spare_reference eq ""} {
    puts [format "note  %-24s  %s" "spares unchanged" "not run, no CHECK_SPARES_REFERENCE"]
}
if {$used_list eq ""} {
    puts [format "note  %-24s  %s" "used spares" "none listed, no CHECK_USED_SPARES"]
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
