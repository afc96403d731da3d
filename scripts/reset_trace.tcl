# ============================================================================
# reset_trace.tcl            reset nets from pin to loads, by stage
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

# ----------------------------------------------------------------------------
# Planned shift path
# ----------------------------------------------------------------------------

# RESET_DERIVE=1 derives the planned reset trees' delay from the floorplan's
# die, the pins and the slow library alone, before any placement: the
# path runs from the pin to the die's centre and halves its steps down the
# branch levels, with a repeater at the reach of each branch and one per
# span beyond. No recovery credit is taken.
proc liberty_cell {text cell} {
    set start [string first "cell (\"$cell\")" $text]
    if {$start < 0} {
        error "no cell $cell in the library"
    }
    set end [string first "\n    cell (" $text [expr {$start + 1}]]
    string range $text $start [expr {$end < 0 ? "end" : $end}]
}

proc liberty_lookup {cell_text kind slew load} {
    set worst 0.0
    set pattern [format {%s \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^;]*)\);} $kind]
    foreach {all first second values} [regexp -all -inline $pattern $cell_text] {
        set slews [split [string map {" " ""} $first] ,]
        set loads [split [string map {" " ""} $second] ,]
        set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {" " "" \" ""} $row] ,}]
        set i [expr {max(0, min([llength $slews] - 2, [llength [lmap v $slews {if {$v <= $slew} {set v} else continue}]] - 1))}]
        set j [expr {max(0, min([llength $loads] - 2, [llength [lmap v $loads {if {$v <= $load} {set v} else continue}]] - 1))}]
        set s0 [lindex $slews $i]
        set s1 [lindex $slews [expr {$i + 1}]]
        set c0 [lindex $loads $j]
        set c1 [lindex $loads [expr {$j + 1}]]
        set u [expr {($slew - $s0) / ($s1 - $s0)}]
        set v [expr {($load - $c0) / ($c1 - $c0)}]
        set value [expr {(1 - $u) * (1 - $v) * [lindex $rows $i $j] + $u * (1 - $v) * [lindex $rows [expr {$i + 1}] $j] +
            (1 - $u) * $v * [lindex $rows $i [expr {$j + 1}]] + $u * $v * [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]}]
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

proc liberty_capacitance {cell_text pin} {
    if {![regexp [format {pin \("%s"\) \{\s*capacitance : ([0-9.]+)} $pin] $cell_text -> value]} {
        error "no capacitance of pin $pin"
    }
    return $value
}

# One buffer stage at the slow corner: delay and output slew for an input
# slew and a wire of the given length into the given pin load
proc planned_stage {cell slew length pins} {
    global library wire_cap wire_res
    set text [liberty_cell $library $cell]
    set load [expr {$length * $wire_cap + $pins}]
    set delay [expr {[liberty_lookup $text cell_rise $slew $load] + 0.5 * $length * $wire_res * $length * $wire_cap}]
    list $delay [liberty_lookup $text rise_transition $slew $load]
}

if {[setting RESET_DERIVE 0]} {
    read_db [setting IN_DB $results_dir/floorplan/$design.odb]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {[$core dx] / double($dbu)}]
    set height [expr {[$core dy] / double($dbu)}]
    set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

    set channel [open [file join $root_dir [lindex $tech(lib_slow) 0]]]
    set library [read $channel]
    close $channel

    # Signal wires are estimated on met2 and met3
    set channel [open [file join $root_dir [lindex $tech(rc) 0]]]
    set rc_text [read $channel]
    close $channel
    set wire_cap 0.0
    set wire_res 0.0
    foreach layer {met2 met3} {
        regexp -line -- "-layer $layer\\s+-capacitance (\\S+) -resistance (\\S+)" $rc_text -> cap res
        set wire_cap [expr {$wire_cap + $cap / 2}]
        set wire_res [expr {$wire_res + $res / 2}]
    }

    # Planned distribution: leaves of 24 reset pins, four branches a
    # buffer, a repeater at 100 um from each branch and every 300 um beyond,
    # within max_wire_length
    set leaf_loads 24
    set span       300.0
    set reach      100.0
    set branch     sky130_fd_sc_hd__buf_16
    set repeater   sky130_fd_sc_hd__buf_8
    set leaf_cell  sky130_fd_sc_hd__buf_8
    set buffer_pin [liberty_capacitance [liberty_cell $library $repeater] A]
    set branch_pin [liberty_capacitance [liberty_cell $library $branch] A]
    set reset_pin  [liberty_capacitance [liberty_cell $library sky130_fd_sc_hd__sdfrtp_1] RESET_B]
    set mux_pin    [liberty_capacitance [liberty_cell $library sky130_fd_sc_hd__mux2_1] A1]

    puts [format "core %.1f x %.1f um, wire %.3g pF/um and %.3g kohm/um" $width $height $wire_cap $wire_res]
    foreach {domain port} {pix rst_pix_n fab rst_fab_n} {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]

        # Reset pins behind the bypass, through synthesis's buffers
        set bypass ""
        foreach inst [$block getInsts] {
            if {[regexp "^u_reset_sync_$domain\[./\]u_bypass" [$inst getName]]} {
                set bypass $inst
            }
        }
        set loads 0
        set queue [list [[$bypass findITerm X] getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend queue [$output getNet]
                        }
                    }
                } else {
                    incr loads
                }
            }
        }
        set levels [expr {max(1, int(ceil(log(double($loads) / $leaf_loads) / log(4))))}]
        set leaves [expr {min($loads, int(pow(4, $levels)))}]
        set side [expr {sqrt($width * $height / $leaves)}]
        set leaf_wire [expr {0.7 * sqrt(double($loads) / $leaves) * $side}]

        # Pin, port buffer and bypass
        set rows {}
        lassign [planned_stage sky130_fd_sc_hd__buf_4 0.0 20 0.0025] delay slew
        lappend rows [list "drive" $delay $slew]
        lassign [planned_stage sky130_fd_sc_hd__buf_4 $slew 50 [expr {$mux_pin + 2 * $reset_pin}]] delay slew
        lappend rows [list "port buffer" $delay $slew]
        lassign [planned_stage sky130_fd_sc_hd__mux2_1 $slew 20 $buffer_pin] delay slew
        lappend rows [list "bypass" $delay $slew]
        lassign [planned_stage $repeater $slew $reach $buffer_pin] delay slew
        lappend rows [list "root" $delay $slew]

        # Edges from the pin to the centre, then a quarter of the core's
        # width and height, halved at each level
        set edges [list [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]]
        for {set level 1} {$level < $levels} {incr level} {
            lappend edges [expr {($width + $height) / pow(2, $level + 1)}]
        }
        set distance 0.0
        foreach edge $edges {
            set distance [expr {$distance + $edge}]
            if {$edge > $reach} {
                set rest [expr {$edge - $reach}]
                set count [expr {int(ceil($rest / $span))}]
                lassign [planned_stage $repeater $slew [expr {$rest / $count}] $branch_pin] delay slew
                lappend rows [list "repeater" $delay $slew]
                for {set index 1} {$index < $count} {incr index} {
                    lassign [planned_stage $repeater $slew [expr {$rest / $count}] $buffer_pin] delay slew
                    lappend rows [list "repeater" $delay $slew]
                }
            }
            lassign [planned_stage $branch $slew [expr {4 * $reach}] [expr {4 * $buffer_pin}]] delay slew
            lappend rows [list "branch" $delay $slew]
        }
        lassign [planned_stage $leaf_cell $slew $leaf_wire [expr {$loads / double($leaves) * $reset_pin}]] delay slew
        lappend rows [list "leaf" $delay $slew]

        set total 0.0
        set counted [dict create]
        foreach row $rows {
            lassign $row kind delay slew
            set total [expr {$total + $delay}]
            dict incr counted $kind
        }
        puts [format "%s: pin %.0f %.0f, %d reset pins, %d branch levels, %d leaves, path %.0f um" \
            $port $pin_x $pin_y $loads $levels $leaves $distance]
        foreach kind [dict keys $counted] {
            set sum 0.0
            foreach row $rows {
                if {[lindex $row 0] eq $kind} {
                    set sum [expr {$sum + [lindex $row 1]}]
                }
            }
            puts [format "  %-12s %2d stages %6.3f ns" $kind [dict get $counted $kind] $sum]
        }
        puts [format "  planned delay %.3f ns, %d stages, margin %+.3f ns at 10.3 ns and %+.3f ns at 11.1 ns" \
            $total [llength $rows] [expr {10.3 - $total}] [expr {11.1 - $total}]]
    }
    exit
}

set in_db     [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir  [setting SPEF_DIR [file dirname $in_db]]
set run_dir   [file dirname [file dirname $in_db]]
set parasitics [setting RESET_PARASITICS spef]
set ::OFU_MODE [setting RESET_MODE shift]
set ::OFU_GRADE 72fps
if {![file readable $in_db]} {
    error "no database at $in_db"
}
if {$parasitics ni {spef placement}} {
    error "RESET_PARASITICS $parasitics is neither spef nor placement"
}
file mkdir $stage_dir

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
set dbu [$block getDbUnitsPerMicron]
set report [open $stage_dir/reset_trace.rpt w]
proc say {line} {
    puts $line
    puts $::report $line
}

# ----------------------------------------------------------------------------
# Stage of each cell
# ----------------------------------------------------------------------------

# A cell belongs to the first stage whose DEF holds it.
set stage_names {}
foreach {stage path} [list place $run_dir/place/$design.def tree $run_dir/cts/$design.def \
        global $run_dir/route/${design}_grt.def routed $run_dir/route/$design.def \
        finish $run_dir/finish/$design.def eco $run_dir/eco/$design.def] {
    if {![file readable $path]} continue
    set channel [open $path]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[string match "END COMPONENTS*" $line]} break
        if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            set name [string map {\\ {}} $name]
            if {![dict exists $stage_names $name]} {
                dict set stage_names $name $stage
            }
        }
    }
    close $channel
}

proc cell_stage {name} {
    set plain [string map {\\ {}} $name]
    if {[dict exists $::stage_names $plain]} {
        return [dict get $::stage_names $plain]
    }
    return synth
}

proc cell_origin {name} {
    foreach {pattern origin} {
        load_slew* design max_length* design max_cap* design fanout* design
        rebuffer* timing split* timing gain* timing
        hold* hold input_port* eco input* port output* port
    } {
        if {[string match $pattern [file tail $name]] || [string match $pattern $name]} {
            return $origin
        }
    }
    return other
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {[$wire getLength] / double($::dbu)}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ----------------------------------------------------------------------------
# Die and synchronizers
# ----------------------------------------------------------------------------

set die [$block getDieArea]
say [format "die %.1f x %.1f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

set buffer_pattern {*__buf_* *__clkbuf_* *__dlygate* *__dlymetal*}
foreach {port domain} {rst_pix_n pix rst_fab_n fab} {
    set term [$block findBTerm $port]
    set box [[lindex [$term getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    say [format "%s pin %.1f %.1f" $port $pin_x $pin_y]
    foreach part {stage1 stage2 u_bypass} {
        set inst ""
        foreach candidate [$block getInsts] {
            if {[regexp "u_reset_sync_$domain\[./\]$part" [$candidate getName]]} {
                set inst $candidate
                break
            }
        }
        if {$inst eq ""} {
            say "  $part not found"
            continue
        }
        lassign [center $inst] x y
        say [format "  %-9s %-40s at %7.1f %7.1f, %6.1f um from the pin" $part [$inst getName] $x $y \
            [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        if {$part eq "u_bypass"} {
            set bypass($domain) $inst
        }
    }

    # Tree behind the bypass
    set queue [list [[$bypass($domain) findITerm X] getNet]]
    set depth_of [dict create [[lindex $queue 0] getName] 0]
    set loads 0
    set buffers 0
    set by_origin [dict create]
    set farthest 0.0
    set deepest 0
    set total_wire 0.0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set level [dict get $depth_of [$net getName]]
        set total_wire [expr {$total_wire + [wire_length $net]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set is_buffer 0
            foreach pattern $buffer_pattern {
                if {[string match $pattern $master]} {
                    set is_buffer 1
                }
            }
            if {$is_buffer} {
                incr buffers
                dict incr by_origin "[cell_stage [$inst getName]]/[cell_origin [$inst getName]]"
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        dict set depth_of [[$output getNet] getName] [expr {$level + 1}]
                        lappend queue [$output getNet]
                    }
                }
            } else {
                incr loads
                set deepest [expr {max($deepest, $level)}]
                lassign [center $inst] x y
                set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
            }
        }
    }
    say [format "  tree: %d loads, %d buffers, %d levels, %.0f um of wire, farthest load %.0f um from the pin" \
        $loads $buffers $deepest $total_wire $farthest]
    foreach key [lsort [dict keys $by_origin]] {
        say [format "    buffers %-20s %d" $key [dict get $by_origin $key]]
    }
}

# ----------------------------------------------------------------------------
# Worst path of each reset
# ----------------------------------------------------------------------------

foreach port {rst_pix_n rst_fab_n} {
    if {$::OFU_MODE eq "shift"} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay max -scene $setup_corner -group_path_count 1]
    } else {
        set domain [expr {$port eq "rst_pix_n" ? "pix" : "fab"}]
        set paths [find_timing_paths -through [get_pins u_reset_sync_$domain*u_bypass/X] -path_delay max \
            -scene $setup_corner -group_path_count 1]
    }
    foreach path $paths {
        set slack [get_property $path slack]
        set arrival [get_property $path arrival]
        set end [get_full_name [get_property $path endpoint]]
        set chain 0
        set stages {}
        set previous ""
        set length 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set inst_name [get_full_name [get_property $pin instance]]
            if {$inst_name eq $previous} continue
            set previous $inst_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            foreach pattern $buffer_pattern {
                if {[string match $pattern $master]} {
                    incr chain
                    lappend stages "[cell_stage $inst_name]/[cell_origin $inst_name]"
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set length [expr {$length + [wire_length [$iterm getNet]]}]
                }
            }
        }
        set counted [dict create]
        foreach stage $stages {
            dict incr counted $stage
        }
        say [format "%s %s worst at %s: arrival %.3f slack %.3f, %d buffers, %.0f um routed" \
            $::OFU_MODE $port $end $arrival $slack $chain $length]
        say "  buffers by stage: $counted"
    }
}
if {$::OFU_MODE eq "shift"} {
    report_checks -from [get_ports {rst_pix_n rst_fab_n}] -path_delay max -scenes $setup_corner -digits 3 \
        -fields {fanout cap slew} > $stage_dir/reset_shift_path.rpt
}
close $report
