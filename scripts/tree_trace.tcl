# ============================================================================
# tree_trace.tcl             clock tree cells, padding and leaf slew
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db      [setting IN_DB $results_dir/cts/$design.odb]
set parasitics [setting TRACE_PARASITICS placement]
set spef_dir   [setting SPEF_DIR [file dirname $in_db]]
set slew_limit [setting TRACE_SLEW_LIMIT $eco_clock_slew_target]
if {$parasitics ni {spef placement}} {
    error "TRACE_PARASITICS $parasitics is neither spef nor placement"
}
file mkdir $stage_dir

# Latency at the slow corner, slew at the typical one
set corners [list $setup_corner $typical_corner]
set ::OFU_MODE $view_mode
open_stage $in_db
if {$parasitics eq "spef"} {
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/${design}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set largest_clock_buffer [lindex $tech(clock_buffer) end]

set lines {}
proc emit {line} {
    puts $line
    lappend ::lines $line
}

proc short_master {name} {
    regsub {^sky130_fd_sc_hd__} $name {} name
    return $name
}

proc driver_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Kind of a clock load: buffer, gate, macro or register
proc load_kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {$name in $::tech(clock_gate)} {
        return gate
    }
    if {[regexp {clkbuf|clkinv|buf_|inv_} $name] && [output_term $inst] ne ""} {
        return buffer
    }
    return register
}

# ----------------------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------------------

# Each cell keeps its level, parent, kind, master and its loads by kind.
proc walk_tree {clock} {
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set cells [dict create]
    set queue [list [list [[$::block findBTerm $port] getNet] port 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent level
        set counts [dict create buffer 0 gate 0 macro 0 register 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [load_kind $inst]
            dict incr counts $kind
            if {$kind in {buffer gate}} {
                set name [$inst getName]
                dict set cells $name [dict create kind $kind parent $parent level [expr {$level + 1}] \
                    master [short_master [[$inst getMaster] getName]] children {}]
                if {$parent ne "port"} {
                    dict set cells $parent children [linsert [dict get $cells $parent children] end $name]
                }
                lappend queue [list [[output_term $inst] getNet] $name [expr {$level + 1}]]
            }
        }
        if {$parent ne "port"} {
            dict set cells $parent loads $counts
        }
    }
    return $cells
}

emit [format "source %s parasitics %s" $in_db $parasitics]

foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set cells [walk_tree $clock]

    # Buffers per level
    emit ""
    emit "# [string repeat - 74]"
    emit "# $clock"
    emit "# [string repeat - 74]"
    emit ""
    emit [format "%-6s %8s %8s %8s %8s %8s %8s" level buffers clkbuf_4 clkbuf_8 clkbuf_16 single gates]
    set levels [lsort -integer -unique [lmap {name cell} $cells {dict get $cell level}]]
    set singles {}
    foreach level $levels {
        set row [dict create buffers 0 clkbuf_4 0 clkbuf_8 0 clkbuf_16 0 single 0 gates 0]
        dict for {name cell} $cells {
            if {[dict get $cell level] != $level} continue
            if {[dict get $cell kind] eq "gate"} {
                dict incr row gates
                continue
            }
            dict incr row buffers
            set master [dict get $cell master]
            if {[dict exists $row $master]} {
                dict incr row $master
            }
            set loads [dict get $cell loads]
            if {[dict get $loads buffer] + [dict get $loads gate] == 1 \
                && [dict get $loads register] + [dict get $loads macro] == 0} {
                dict incr row single
                lappend singles $name
            }
        }
        emit [format "%-6d %8d %8d %8d %8d %8d %8d" $level {*}[dict values $row]]
    }

    # Buffers above every gate toggle on each clock edge, those below a gate
    # only while it is enabled.
    set ungated [dict create clkbuf_4 0 clkbuf_8 0 clkbuf_16 0]
    dict for {name cell} $cells {
        if {[dict get $cell kind] ne "buffer"} continue
        set parent [dict get $cell parent]
        set above 1
        while {$parent ne "port"} {
            if {[dict get $cells $parent kind] eq "gate"} {
                set above 0
                break
            }
            set parent [dict get $cells $parent parent]
        }
        if {$above && [dict exists $ungated [dict get $cell master]]} {
            dict incr ungated [dict get $cell master]
        }
    }
    emit [format "buffers above the gates: clkbuf_4 %d, clkbuf_8 %d, clkbuf_16 %d" {*}[dict values $ungated]]

    # Cell list with the gate above each cell, for power by branch
    set channel [open $stage_dir/tree_cells_$clock.txt w]
    dict for {name cell} $cells {
        set parent [dict get $cell parent]
        set group ungated
        while {$parent ne "port"} {
            if {[dict get $cells $parent kind] eq "gate"} {
                set group $parent
                break
            }
            set parent [dict get $cells $parent parent]
        }
        puts $channel [format "%s %s %s %d" $name [dict get $cell master] $group [dict get $cell level]]
    }
    close $channel

    # Leaves by register count
    set bins {1 4 8 12 16 20 24 32 64}
    set histogram [dict create]
    set leaf_count [dict create buffer 0 gate 0]
    dict for {name cell} $cells {
        set registers [dict get $cell loads register]
        if {$registers == 0} continue
        dict incr leaf_count [dict get $cell kind]
        foreach bin $bins {
            if {$registers <= $bin} break
        }
        dict incr histogram "[dict get $cell kind] <=$bin"
    }
    emit ""
    emit [format "leaves: %d buffers, %d gates driving registers" \
        [dict get $leaf_count buffer] [dict get $leaf_count gate]]
    foreach kind {buffer gate} {
        set row {}
        foreach bin $bins {
            set key "$kind <=$bin"
            lappend row [format "<=%d:%d" $bin [expr {[dict exists $histogram $key] ? [dict get $histogram $key] : 0}]]
        }
        emit [format "  %-7s registers per leaf %s" $kind [join $row " "]]
    }

    # What the single-fanout buffers pad. A chain above the clock gates
    # delays gates and ungated registers, one below a gate delays its own
    # registers.
    set padded [dict create]
    set chains [dict create above 0 below 0]
    dict for {name cell} $cells {
        if {$name ni $singles} continue
        set parent [dict get $cell parent]
        if {$parent ne "port" && $parent in $singles} continue
        set place above
        while {$parent ne "port"} {
            if {[dict get $cells $parent kind] eq "gate"} {
                set place below
                break
            }
            set parent [dict get $cells $parent parent]
        }
        dict incr chains $place
        set stack [list $name]
        while {[llength $stack]} {
            set stack [lassign $stack current]
            if {[dict get $cells $current kind] eq "gate"} {
                dict set padded $current gate
                continue
            }
            if {[dict get $cells $current loads register]} {
                dict set padded $current leaf
            }
            if {[dict get $cells $current loads macro]} {
                dict set padded $current macro
            }
            lappend stack {*}[dict get $cells $current children]
        }
    }
    set kinds [dict values $padded]
    emit [format "single-fanout buffers %d in %d chains above the gates and %d below, padding %d gates, %d leaves, %d macro drivers" \
        [llength $singles] [dict get $chains above] [dict get $chains below] \
        [llength [lsearch -all $kinds gate]] [llength [lsearch -all $kinds leaf]] [llength [lsearch -all $kinds macro]]]

    # Latency by sink class at the slow corner
    set arrivals [dict get [::clock_arrival::sinks $clock] $setup_corner]
    set groups [dict create direct {} gated {}]
    set latest {}
    dict for {pin latency} $arrivals {
        set name [get_full_name [get_pins $pin]]
        set inst [$block findInst [file dirname $name]]
        set parent [[driver_term [[$inst findITerm CLK] getNet]] getInst]
        set group direct
        set parent [$parent getName]
        while {$parent ne "port" && [dict exists $cells $parent]} {
            if {[dict get $cells $parent kind] eq "gate"} {
                set group gated
                break
            }
            set parent [dict get $cells $parent parent]
        }
        dict lappend groups $group $latency
        lappend latest [list $latency $group $name]
    }
    set latest [lsort -real -decreasing -index 0 $latest]
    foreach group {direct gated} {
        set values [dict get $groups $group]
        if {![llength $values]} continue
        emit [format "latency at %s, %-6s registers %5d mean %.3f least %.3f largest %.3f" $setup_corner \
            $group [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    foreach item [lrange $latest 0 2] {
        emit [format "  latest %.3f %-6s %s" {*}$item]
    }
}

# ----------------------------------------------------------------------------
# Register clock pins over the slew limit at the typical corner
# ----------------------------------------------------------------------------

# Pins are listed from a lower limit, so that the worst reads also when
# none is over the target.
set_max_transition [expr {$slew_limit * 0.6}] -clock_path [all_clocks]
with_output_to_variable slews [list report_check_types -max_slew -corner $typical_corner -violators -digits 4]
set_max_transition 1.5 -clock_path [all_clocks]
set classes [dict create leaf 0 gate 0 largest 0]
set worst 0.0
set drivers [dict create]
foreach line [split $slews \n] {
    if {![regexp {^(\S+)/CLK\s+(\S+)\s+(\S+)} $line -> register limit slew]} continue
    set inst [$block findInst $register]
    if {$inst eq "NULL" || [load_kind $inst] ne "register"} continue
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $slew_limit} continue
    set driver [[driver_term [[$inst findITerm CLK] getNet]] getInst]
    set master [[$driver getMaster] getName]
    if {$master in $tech(clock_gate)} {
        set class gate
    } elseif {$master eq $largest_clock_buffer} {
        set class largest
    } else {
        set class leaf
    }
    dict incr classes $class
    dict set drivers [$driver getName] $class
}
emit ""
emit [format "worst register clock pin slew at %s %.4f ns" $typical_corner $worst]
emit [format "register clock pins over %.3f ns: %d, by driver: leaf %d, gate %d, largest %d (%d drivers)" \
    $slew_limit [tcl::mathop::+ {*}[dict values $classes]] \
    [dict get $classes leaf] [dict get $classes gate] [dict get $classes largest] [dict size $drivers]]

set channel [open $stage_dir/tree_trace.txt w]
puts $channel [join $lines \n]
close $channel
