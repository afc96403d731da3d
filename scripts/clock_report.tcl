# ============================================================================
# clock_report.tcl           clock insertion delay and skew by sink group
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db    [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir [setting SPEF_DIR [file dirname $in_db]]
set corner   [setting CLOCK_CORNER $setup_corner]
if {$corner ni $corners} {
    error "CLOCK_CORNER $corner is none of $corners"
}
file mkdir $stage_dir

# One corner a session, with that corner's SPEF, so that no figure can be
# taken from the other corner's delay calculation.
set corners [list $corner]
set ::OFU_MODE $view_mode

open_stage $in_db
read_spef -corner $corner $spef_dir/${design}_$corner.spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

proc is_clock_gate {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [sta::is_clock [get_pins [$iterm getName]]]} {
            return 1
        }
    }
    return 0
}

# Insertion delay of a rising edge at a clock pin, midway between the early
# and late arrival, as the port budgets count it.
proc insertion_delay {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
    return [expr {($early + $late) / 2.0 - $edge}]
}

# Register clock pins of each clock by instance name. Macros and clock gates
# are no registers here.
set register_pin [dict create]
set register_clock [dict create]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clock]] {
        set name [get_full_name [$pin instance]]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} continue
        dict set register_pin $name $pin
        dict set register_clock $name $clock
    }
}

# Registers that capture from a group's inputs or launch to its outputs
proc facing_registers {patterns} {
    set inputs  [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set pins {}
    if {[llength $inputs]} {
        lappend pins {*}[get_fanout -from $inputs -flat -endpoints_only -trace_arcs all]
    }
    if {[llength $outputs]} {
        lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs all]
    }
    set names [dict create]
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        if {[dict exists $::register_pin $name]} {
            dict set names $name 1
        }
    }
    return [dict keys $names]
}

set group_registers [dict create]
foreach {group patterns} {
    s_axis {s_axis_*}
    m_axis {m_axis_*}
    scan   {scan_in* scan_out*}
} {
    set names [facing_registers $patterns]
    if {![llength $names]} {
        error "no register faces the ports $patterns"
    }
    dict set group_registers $group $names
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

set delay [dict create]
dict for {name pin} $register_pin {
    set value [insertion_delay $pin [dict get $register_clock $name]]
    if {$value eq ""} {
        error "no rising arrival of [dict get $register_clock $name] at [get_full_name $pin]"
    }
    dict set delay $name $value
}

set macro_pins {}
foreach iterm [macro_clock_iterms] {
    lappend macro_pins [get_pins [$iterm getName]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set path $stage_dir/clock_report_$corner.txt
set channel [open $path w]

proc emit {line} {
    puts $line
    puts $::channel $line
}

# One line a sink set: count, least, mean, largest, skew (largest minus
# least) and offset (farthest from the clock's register mean).
proc emit_set {clock set values reference} {
    if {![llength $values]} return
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offset [expr {max($most - $reference, $reference - $least)}]
    emit [format "clock %-8s %-14s %-12s count %5d least %6.3f mean %6.3f largest %6.3f skew %6.3f offset %6.3f" \
        $clock $::corner $set [llength $values] $least $mean $most [expr {$most - $least}] $offset]
}

emit [format "source %s spef %s mode %s" $in_db $spef_dir/${design}_$corner.spef $::OFU_MODE]

foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set values {}
    dict for {name value} $delay {
        if {[dict get $register_clock $name] eq $clock} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        error "clock $clock reaches no register at $corner"
    }
    set register_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    emit_set $clock registers $values $register_mean

    set sram_lines {}
    set sram_values {}
    foreach pin $macro_pins {
        set value [insertion_delay $pin $clock]
        if {$value eq ""} continue
        lappend sram_values $value
        lappend sram_lines [format "pin   %-8s %-14s %-44s latency %6.3f from_mean %+.3f" \
            $clock $corner [get_full_name $pin] $value [expr {$value - $register_mean}]]
    }
    emit_set $clock sram_clock $sram_values $register_mean

    dict for {group names} $group_registers {
        set values {}
        foreach name $names {
            if {[dict get $register_clock $name] eq $clock} {
                lappend values [dict get $delay $name]
            }
        }
        emit_set $clock $group $values $register_mean
    }

    foreach line $sram_lines {
        emit $line
    }
}

close $channel
