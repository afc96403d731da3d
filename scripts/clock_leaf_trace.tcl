# ============================================================================
# clock_leaf_trace.tcl       one clock leaf, its loads and their slew
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db      [setting IN_DB $results_dir/cts/$design.odb]
set parasitics [setting TRACE_PARASITICS placement]
set spef_dir   [setting SPEF_DIR [file dirname $in_db]]
set spef_file  [setting TRACE_SPEF ""]
set pin_name   [setting TRACE_PIN ""]
set report     [setting TRACE_REPORT $stage_dir/clock_leaf_trace.txt]
if {$parasitics ni {spef placement global}} {
    error "TRACE_PARASITICS $parasitics is none of spef, placement and global"
}

# Session
#
# A single SPEF (sign-off's own extraction, say) serves the typical corner
# alone, which is the corner that sign-off judges clock slew at.
set ::OFU_MODE $view_mode
open_stage $in_db
if {$spef_file ne ""} {
    read_spef -corner $typical_corner $spef_file
} elseif {$parasitics eq "spef"} {
    foreach corner $corners {
        read_spef -corner $corner $spef_dir/${design}_$corner.spef
    }
} elseif {$parasitics eq "global"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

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

proc term_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list [expr {$x / double($::unit)}] [expr {$y / double($::unit)}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_slew {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    with_output_to_variable text [list report_slews -scenes $::typical_corner -digits 4 $pin]
    set worst 0.0
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc is_register {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]
        && [$master getName] ni $::tech(clock_gate)}
}

# Clock port above a net, up through buffers and clock gates
proc net_clock {net} {
    for {set level 0} {$level < 40} {incr level} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_term $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Clock leaves: clock buffers whose output drives register clock pins
proc leaf_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::tech(clock_buffer)} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[is_register $iterm]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# Routed wire by layer, vias, and short climbs of one layer that come back
# down, which is how an antenna jumper lands in the detailed route
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set lengths [dict create]
    set vias 0
    set hops 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    set layer ""
    set climb ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [[$decoder getLayer] getName]
            set previous ""
            set climb ""
            continue
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$previous ne ""} {
                set length [expr {(abs([lindex $point 0] - [lindex $previous 0])
                    + abs([lindex $point 1] - [lindex $previous 1])) / double($::unit)}]
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
                if {$climb ne ""} {
                    lset climb 1 [expr {[lindex $climb 1] + $length}]
                }
            }
            set previous $point
            continue
        }
        if {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
            set below $layer
            set layer [[$decoder getLayer] getName]
            set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
            set level_below [[[ord::get_db_tech] findLayer $below] getRoutingLevel]
            if {$level > $level_below} {
                set climb [list $below 0.0]
            } elseif {$climb ne "" && $layer eq [lindex $climb 0] && [lindex $climb 1] < 40.0} {
                incr hops
                set climb ""
            } else {
                set climb ""
            }
        }
    }
    list $lengths $vias $hops
}

# ----------------------------------------------------------------------------
# The leaf
# ----------------------------------------------------------------------------

if {$pin_name eq ""} {
    set_max_transition 0.100 -clock_path [all_clocks]
    with_output_to_variable slews [list report_check_types -max_slew -corner $typical_corner \
        -violators -digits 4]
    set_max_transition 1.5 -clock_path [all_clocks]
    set worst 0.0
    foreach line [split $slews \n] {
        if {![regexp {^(\S+/CLK)\s+\S+\s+(\S+)} $line -> pin slew]} continue
        if {![is_register [$block findITerm $pin]]} continue
        if {$slew > $worst} {
            set worst $slew
            set pin_name $pin
        }
    }
}
set pin_iterm [$block findITerm $pin_name]
if {$pin_iterm eq "NULL"} {
    error "no pin $pin_name"
}
set net    [$pin_iterm getNet]
set driver [driver_term $net]
set origin [term_xy $driver]
set leaf   [$driver getInst]

emit "source $in_db parasitics [expr {$spef_file ne {} ? $spef_file : $parasitics}]"
emit [format "pin %s slew at %s %.4f ns" $pin_name $typical_corner [pin_slew $pin_iterm]]
emit [format "leaf %s %s at %.1f %.1f, net %s" [$leaf getName] \
    [short_master [[$leaf getMaster] getName]] {*}$origin [$net getName]]

set clock_name [net_clock $net]
set parent_net [[$leaf findITerm A] getNet]
set parent     [driver_term $parent_net]
emit [format "clock %s, leaf input slew %.4f ns, output slew %.4f ns" $clock_name \
    [pin_slew [$leaf findITerm A]] [pin_slew $driver]]
emit [format "parent %s %s at %.1f %.1f, %d leaves on net %s" [[$parent getInst] getName] \
    [short_master [[[$parent getInst] getMaster] getName]] {*}[term_xy $parent] \
    [expr {[llength [$parent_net getITerms]] - 1}] [$parent_net getName]]

# Capacitance and wire
with_output_to_variable capacitance [list report_net -scene $typical_corner -digits 4 [$net getName]]
foreach kind {Pin Wire Total} {
    if {[regexp "$kind capacitance: (\\S+)" $capacitance -> value]} {
        emit [format "%-5s capacitance %s pF" [string tolower $kind] $value]
    }
}
set box [$net getTermBBox]
emit [format "bounding box %.1f x %.1f um, half perimeter %.1f um" \
    [expr {[$box dx] / double($unit)}] [expr {[$box dy] / double($unit)}] \
    [expr {([$box dx] + [$box dy]) / double($unit)}]]
set routed [wire_layers $net]
if {$routed ne ""} {
    lassign $routed lengths vias hops
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    emit [format "routed %.1f um, %d vias, %d short climbs: %s" $total $vias $hops \
        [join [lmap {layer length} [dict get $lengths] {format "%s %.1f" $layer $length}] ", "]]
} else {
    emit "routed: no wire in this database"
}

# Loads, nearest first
set loads {}
set diodes 0
set diode_span {}
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set xy [term_xy $iterm]
    if {[$master getName] in $tech(diode)} {
        incr diodes
        lappend diode_span $xy
        continue
    }
    lappend loads [list $iterm $xy [distance $origin $xy]]
}
set loads [lsort -real -index 2 $loads]
emit [format "loads %d, antenna diodes %d" [llength $loads] $diodes]
if {$diodes} {
    set xs [lmap xy $diode_span {lindex $xy 0}]
    set ys [lmap xy $diode_span {lindex $xy 1}]
    emit [format "  diodes within x %.1f to %.1f, y %.1f to %.1f" \
        [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
emit [format "  %-56s %-10s %8s %8s %8s %8s" load master x y distance slew]
foreach load $loads {
    lassign $load iterm xy reach
    emit [format "  %-56s %-10s %8.1f %8.1f %8.1f %8.4f" \
        [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [short_master [[[$iterm getInst] getMaster] getName]] {*}$xy $reach [pin_slew $iterm]]
}

# ----------------------------------------------------------------------------
# Each register against the other leaves
# ----------------------------------------------------------------------------

# For every register on the leaf: the nearest leaf buffer of any clock net,
# and the nearest register clock pin on another leaf. A register far from
# its own leaf with another leaf close by is an isolated sink that the
# builder's clustering gave to the wrong branch.
set others {}
foreach other [leaf_nets] {
    if {[$other getName] eq [$net getName] || [net_clock $other] ne $clock_name} continue
    set other_driver [driver_term $other]
    lappend others [list [$other getName] [[$other_driver getInst] getName] [term_xy $other_driver] \
        [lmap iterm [$other getITerms] {
            if {![is_register $iterm]} continue
            list [[$iterm getInst] getName] [term_xy $iterm]
        }]]
}
emit [format "registers against the %d other leaves of %s" [llength $others] $clock_name]
foreach load $loads {
    lassign $load iterm xy reach
    if {![is_register $iterm]} continue
    set nearest_leaf ""
    set nearest_sink ""
    foreach other $others {
        lassign $other other_net other_leaf other_xy sinks
        set leaf_reach [distance $xy $other_xy]
        if {$nearest_leaf eq "" || $leaf_reach < [lindex $nearest_leaf 1]} {
            set nearest_leaf [list $other_leaf $leaf_reach]
        }
        foreach sink $sinks {
            set sink_reach [distance $xy [lindex $sink 1]]
            if {$nearest_sink eq "" || $sink_reach < [lindex $nearest_sink 1]} {
                set nearest_sink [list [lindex $sink 0] $sink_reach $other_leaf]
            }
        }
    }
    emit [format "  %s: own leaf %.1f um, nearest leaf %s %.1f um, nearest register %s %.1f um on %s" \
        [[$iterm getInst] getName] $reach {*}$nearest_leaf {*}$nearest_sink]
}

# Registers of the same bank (name up to its last index) and their leaves
set bank [regsub {\\?\[[0-9]+\\?\][^.]*$} [[$pin_iterm getInst] getName] {}]
emit "bank $bank"
foreach inst [$block getInsts] {
    if {[string first $bank [$inst getName]] != 0
        || ![regexp {^\\?\[[0-9]+\\?\][^.]*$} [string range [$inst getName] [string length $bank] end]]} continue
    set clock_term [$inst findITerm CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} continue
    set bank_driver [driver_term [$clock_term getNet]]
    set bank_xy [term_xy $clock_term]
    emit [format "  %-48s %8.1f %8.1f on %s at %.1f um" [$inst getName] {*}$bank_xy \
        [[$bank_driver getInst] getName] [distance $bank_xy [term_xy $bank_driver]]]
}

set channel [open $report w]
puts $channel [join $lines \n]
close $channel
