# ============================================================================
# clock_depth.tcl            clock tree levels, cells and delay shares
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db       [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir    [setting SPEF_DIR [file dirname $in_db]]
set corner      [setting CLOCK_CORNER $setup_corner]
set parasitics  [setting CLOCK_PARASITICS spef]
if {$corner ni $corners} {
    error "CLOCK_CORNER $corner is none of $corners"
}
if {$parasitics ni {spef placement}} {
    error "CLOCK_PARASITICS $parasitics is neither spef nor placement"
}
set spef $spef_dir/${design}_$corner.spef
if {![file readable $in_db]} {
    error "no database at $in_db"
}
if {$parasitics eq "spef" && ![file readable $spef]} {
    error "no SPEF at $spef (CLOCK_PARASITICS=placement times a stage without one)"
}
file mkdir $stage_dir

# One corner a session, as in the clock report
set corners [list $corner]
set ::OFU_MODE $view_mode

open_stage $in_db
if {$parasitics eq "spef"} {
    read_spef -corner $corner $spef
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrival of the clock's rising edge at a pin or port, midway between early
# and late, on whichever edge of the pin carries it (inverters swap them).
proc arrival {object clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $object]
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    if {[string is double -strict $rise_early]} {
        return [expr {($rise_early + $rise_late) / 2.0}]
    }
    if {[string is double -strict $fall_early]} {
        return [expr {($fall_early + $fall_late) / 2.0}]
    }
    return ""
}

proc pin_arrival {iterm clock} {
    set value [arrival [get_pins [$iterm getName]] $clock]
    if {$value eq ""} {
        error "no arrival of $clock at [$iterm getName]"
    }
    return $value
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc short_master {name} {
    regsub {^sky130_fd_sc_hd__} $name {} name
    return $name
}

# ----------------------------------------------------------------------------
# Sinks and tree cells
# ----------------------------------------------------------------------------

set register_pins [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
    dict set register_pins [get_full_name $pin] 1
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc signal_input_count {inst} {
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# Walks the clock network from the port, one net a level. A cell that
# passes the clock on is a buffer or inverter with one input, or a clock
# gate with more. Every cell record keeps its parent, so that a sink's path
# can be traced back to the port.
proc walk_tree {clock} {
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        error "clock $clock has [llength $sources] sources, where one port is expected"
    }
    set port_name [get_full_name [lindex $sources 0]]
    set bterm [$::block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock $clock has no port with a net in the database ($port_name)"
    }
    set port_arrival [arrival [get_ports $port_name] $clock]
    if {$port_arrival eq ""} {
        error "no arrival of $clock at its port $port_name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set port_location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]

    set cells [dict create]
    set sinks [dict create]
    set others 0
    set queue [list [list [$bterm getNet] port 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent level
        if {$parent eq "port"} {
            set from_arrival $port_arrival
            set from_location $port_location
        } else {
            set from_arrival [dict get $cells $parent out_arrival]
            set from_location [dict get $cells $parent location]
        }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set kind macro
            } elseif {[dict exists $::register_pins [get_full_name [get_pins [$iterm getName]]]]} {
                set kind register
            } else {
                set output [signal_output $inst]
                if {$output eq "" || ![sta::is_clock [get_pins [$output getName]]]} {
                    incr others
                    continue
                }
                set kind [expr {[signal_input_count $inst] > 1 ? "gate" : "buffer"}]
            }
            incr loads
            set in_arrival [pin_arrival $iterm $clock]
            set wire [expr {$in_arrival - $from_arrival}]
            set step [distance $from_location [location $inst]]
            if {$kind in {macro register}} {
                dict set sinks [$iterm getName] [dict create inst $name kind $kind parent $parent \
                    level [expr {$level + 1}] arrival $in_arrival wire $wire step $step]
                continue
            }
            set out_arrival [pin_arrival $output $clock]
            dict set cells $name [dict create kind $kind master [short_master [$master getName]] \
                parent $parent level [expr {$level + 1}] location [location $inst] \
                in_pin [$iterm getName] out_pin [$output getName] \
                in_arrival $in_arrival out_arrival $out_arrival wire $wire step $step \
                cell [expr {$out_arrival - $in_arrival}] fanout 0 sinks 0 registers 0]
            lappend queue [list [$output getNet] $name [expr {$level + 1}]]
        }
        if {$parent ne "port"} {
            dict set cells $parent fanout $loads
        }
    }
    return [dict create port $port_name port_arrival $port_arrival port_location $port_location \
        cells $cells sinks $sinks others $others]
}

# Cells from the port down to a sink, the port side first
proc path_cells {tree parent} {
    set chain {}
    while {$parent ne "port"} {
        set chain [linsert $chain 0 $parent]
        set parent [dict get $tree cells $parent parent]
    }
    return $chain
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The report is written only once every clock has been read, so that a
# failed session leaves no partial table behind.
set path $stage_dir/clock_depth_$corner.txt
file delete $path
set report_lines {}

proc emit {line} {
    puts $line
    lappend ::report_lines $line
}

proc rule {title} {
    emit ""
    emit "# [string repeat - 74]"
    emit "# $title"
    emit "# [string repeat - 74]"
}

emit [format "source %s parasitics %s mode %s corner %s" $in_db \
    [expr {$parasitics eq "spef" ? $spef : "placement estimate"}] $::OFU_MODE $corner]
emit ""
emit "Times are rising-edge arrivals midway between early and late, derates"
emit "included. Level counts cells from the port, the cell itself included. Wire"
emit "is the delay from the driver's output to the cell's input, step the"
emit "Manhattan distance between them, and fanout the loads that a cell drives."
emit "A single-fanout buffer drives one other tree cell and no sink. The trunk"
emit "runs from the port to the first net that branches."

foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set tree [walk_tree $clock]
    set cells [dict get $tree cells]
    set sinks [dict get $tree sinks]

    set buffer_count 0
    dict for {name cell} $cells {
        if {[dict get $cell kind] eq "buffer"} {
            incr buffer_count
        }
    }
    set register_count 0
    dict for {pin sink} $sinks {
        if {[dict get $sink kind] eq "register"} {
            incr register_count
        }
    }
    if {!$register_count} {
        error "clock $clock reaches no register from its port"
    }
    if {!$buffer_count} {
        error "clock $clock has no buffer between its port and its [dict size $sinks] sinks: no tree is built in $in_db"
    }

    # Sinks and registers below each cell
    dict for {pin sink} $sinks {
        set parent [dict get $sink parent]
        if {$parent eq "port"} continue
        dict set cells $parent sinks [expr {[dict get $cells $parent sinks] + 1}]
        if {[dict get $sink kind] ne "register"} continue
        foreach name [path_cells $tree $parent] {
            dict set cells $name registers [expr {[dict get $cells $name registers] + 1}]
        }
    }

    # Trunk
    set trunk_end port
    set trunk_arrival [dict get $tree port_arrival]
    set net_parent port
    while 1 {
        set children [dict keys [dict filter $cells script {name cell} {
            expr {[dict get $cell parent] eq $net_parent}
        }]]
        set direct [dict size [dict filter $sinks script {pin sink} {
            expr {[dict get $sink parent] eq $net_parent}
        }]]
        if {[llength $children] != 1 || $direct} break
        set net_parent [lindex $children 0]
        set trunk_end $net_parent
        set trunk_arrival [dict get $cells $net_parent out_arrival]
    }

    # Insertion delay of each register by part. Below the trunk a buffer
    # that drives one other tree cell adds delay without fanout, as padding
    # for balance or as a repeater.
    set trunk_cells [path_cells $tree $trunk_end]
    set insertions {}
    set gate_delays {}
    set single_delays {}
    set depths {}
    dict for {pin sink} $sinks {
        if {[dict get $sink kind] ne "register"} continue
        lappend insertions [dict get $sink arrival]
        lappend depths [dict get $sink level]
        set gate_delay 0.0
        set single_delay 0.0
        foreach name [path_cells $tree [dict get $sink parent]] {
            if {$name in $trunk_cells} continue
            set cell [dict get $cells $name]
            if {[dict get $cell kind] eq "gate"} {
                set gate_delay [expr {$gate_delay + [dict get $cell cell]}]
            } elseif {[dict get $cell fanout] == 1 && ![dict get $cell sinks]} {
                set single_delay [expr {$single_delay + [dict get $cell cell] + [dict get $cell wire]}]
            }
        }
        lappend gate_delays $gate_delay
        lappend single_delays $single_delay
    }
    set insertion [mean $insertions]
    set gated [mean $gate_delays]
    set single [mean $single_delays]
    set trunk $trunk_arrival
    set lower [expr {$insertion - $trunk - $gated - $single}]

    rule "$clock at $corner"
    emit [format "clock %-8s port %s registers %d macro_pins %d tree_buffers %d clock_gates %d other_loads %d" \
        $clock [dict get $tree port] $register_count [expr {[dict size $sinks] - $register_count}] \
        $buffer_count [expr {[dict size $cells] - $buffer_count}] [dict get $tree others]]
    emit [format "clock %-8s insertion mean %.3f least %.3f largest %.3f depth %d to %d (cells from port to register)" \
        $clock $insertion [tcl::mathfunc::min {*}$insertions] [tcl::mathfunc::max {*}$insertions] \
        [expr {[tcl::mathfunc::min {*}$depths] - 1}] [expr {[tcl::mathfunc::max {*}$depths] - 1}]]

    # Levels
    emit ""
    emit [format "%5s %7s %5s %6s %7s %7s %7s %7s %8s  %s" \
        level buffers gates fanout single wire cell arrival step_um cells]
    set levels [lsort -integer -unique [dict values [dict map {name cell} $cells {dict get $cell level}]]]
    foreach level $levels {
        set at_level [dict filter $cells script {name cell} {expr {[dict get $cell level] == $level}}]
        set buffers 0
        set gates 0
        set single_count 0
        set masters [dict create]
        set wires {}
        set delays {}
        set arrivals {}
        set steps {}
        set fanouts {}
        dict for {name cell} $at_level {
            if {[dict get $cell kind] eq "gate"} {
                incr gates
            } else {
                incr buffers
            }
            if {[dict get $cell fanout] == 1 && ![dict get $cell sinks]} {
                incr single_count
            }
            dict incr masters [dict get $cell master]
            lappend wires [dict get $cell wire]
            lappend delays [dict get $cell cell]
            lappend arrivals [dict get $cell out_arrival]
            lappend steps [dict get $cell step]
            lappend fanouts [dict get $cell fanout]
        }
        set used [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
            format "%s:%d" $master $count
        }]]
        emit [format "%5d %7d %5d %6.1f %7d %7.3f %7.3f %7.3f %8.1f  %s" \
            $level $buffers $gates [mean $fanouts] $single_count [mean $wires] [mean $delays] [mean $arrivals] [mean $steps] $used]
    }
    set sink_wires [lmap {pin sink} $sinks {dict get $sink wire}]
    set sink_steps [lmap {pin sink} $sinks {dict get $sink step}]
    emit [format "%5s %7d %5s %6s %7s %7.3f %7s %7.3f %8.1f  %s" \
        sinks [dict size $sinks] - - - [mean $sink_wires] - $insertion [mean $sink_steps] "registers and macro pins"]

    # Leaves
    set leaf_sinks {buffer {} gate {}}
    dict for {name cell} $cells {
        if {[dict get $cell sinks]} {
            dict lappend leaf_sinks [dict get $cell kind] [dict get $cell sinks]
        }
    }
    emit ""
    emit [format "%-8s %7s %7s %7s %7s   %s" leaves count least mean largest "count by sinks 1, 2-4, 5-8, 9-16, 17-24, 25+"]
    foreach kind {buffer gate} {
        set counts [dict get $leaf_sinks $kind]
        if {![llength $counts]} continue
        set bins {0 0 0 0 0 0}
        foreach count $counts {
            set bin [expr {$count <= 1 ? 0 : $count <= 4 ? 1 : $count <= 8 ? 2 : $count <= 16 ? 3 : $count <= 24 ? 4 : 5}]
            lset bins $bin [expr {[lindex $bins $bin] + 1}]
        }
        emit [format "%-8s %7d %7d %7.1f %7d   %s" $kind [llength $counts] \
            [tcl::mathfunc::min {*}$counts] [mean $counts] [tcl::mathfunc::max {*}$counts] $bins]
    }

    # Clock gates, grouped by name with the numbers taken out
    set groups [dict create]
    dict for {name cell} $cells {
        if {[dict get $cell kind] ne "gate"} continue
        regsub {[._]u_cell$} $name {} group
        regsub -all {[0-9]+} [string map {\\ {}} $group] {*} group
        dict lappend groups $group $name
    }
    if {[dict size $groups]} {
        emit ""
        emit [format "%-44s %5s %7s %7s %9s %7s %7s" "clock gates" count level fanout registers clk_in cell]
        foreach group [lsort [dict keys $groups]] {
            set names [dict get $groups $group]
            set gate_levels [lmap name $names {dict get $cells $name level}]
            set level_text [tcl::mathfunc::min {*}$gate_levels]
            if {[tcl::mathfunc::max {*}$gate_levels] != $level_text} {
                append level_text -[tcl::mathfunc::max {*}$gate_levels]
            }
            emit [format "%-44s %5d %7s %7.1f %9.1f %7.3f %7.3f" $group [llength $names] $level_text \
                [mean [lmap name $names {dict get $cells $name fanout}]] \
                [mean [lmap name $names {dict get $cells $name registers}]] \
                [mean [lmap name $names {dict get $cells $name in_arrival}]] \
                [mean [lmap name $names {dict get $cells $name cell}]]]
        }
    }

    # Root path to the register nearest the mean
    set typical ""
    dict for {pin sink} $sinks {
        if {[dict get $sink kind] ne "register"} continue
        set gap [expr {abs([dict get $sink arrival] - $insertion)}]
        if {$typical eq "" || $gap < $best} {
            set typical $pin
            set best $gap
        }
    }
    set sink [dict get $sinks $typical]
    lassign [dict get $tree port_location] x y
    emit ""
    emit "Root path to $typical, the register nearest the mean insertion delay."
    emit ""
    emit [format "%-40s %-10s %8s %8s %8s %5s %7s %7s %7s" point cell x_um y_um step_um load wire delay arrival]
    emit [format "%-40s %-10s %8.1f %8.1f %8s %5s %7s %7s %7.3f" \
        [dict get $tree port] port $x $y - - - - [dict get $tree port_arrival]]
    foreach name [path_cells $tree [dict get $sink parent]] {
        set cell [dict get $cells $name]
        lassign [dict get $cell location] x y
        set mark [expr {$name eq $trunk_end ? " trunk end" : ""}]
        emit [format "%-40s %-10s %8.1f %8.1f %8.1f %5d %7.3f %7.3f %7.3f%s" \
            $name [dict get $cell master] $x $y [dict get $cell step] [dict get $cell fanout] \
            [dict get $cell wire] [dict get $cell cell] [dict get $cell out_arrival] $mark]
    }
    lassign [location [$block findInst [dict get $sink inst]]] x y
    emit [format "%-40s %-10s %8.1f %8.1f %8.1f %5s %7.3f %7s %7.3f" \
        $typical register $x $y [dict get $sink step] - [dict get $sink wire] - [dict get $sink arrival]]

    # Shares
    emit ""
    emit [format "%-40s %8s %7s %8s %8s" "share of mean insertion" ns percent least largest]
    foreach {label value values} [list \
        "root trunk to $trunk_end" $trunk [list $trunk] \
        "clock gates" $gated $gate_delays \
        "single-fanout buffers" $single $single_delays \
        "branching levels" $lower {}] {
        if {![llength $values]} {
            emit [format "%-40s %8.3f %7.1f" $label $value [expr {100.0 * $value / $insertion}]]
            continue
        }
        emit [format "%-40s %8.3f %7.1f %8.3f %8.3f" $label $value [expr {100.0 * $value / $insertion}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    emit [format "%-40s %8.3f %7.1f" total $insertion 100.0]
}

set channel [open $path w]
puts $channel [join $report_lines \n]
close $channel
