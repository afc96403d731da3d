# ============================================================================
# port_reference.tcl         reference registers of the port budgets
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

# REF_LOAD names the parasitics that the stage works on: placement,
# global, or spef for the extracted files in SPEF_DIR. ARRIVAL_SPEF_DIR,
# when set, holds another extraction (sign-off's, as CORNER.spef) on which
# the clock arrival of every pick, and of the pins in REF_PINS (pairs of
# clock and pin), is read as well. HOLD_ENDPOINTS is the endpoint list of
# hold_classes.tcl, whose port-path chains are then timed on it.
set in_db       [setting IN_DB $results_dir/eco/$design.odb]
set label       [setting REF_STAGE [file tail [file dirname $in_db]]]
set tree_built  [setting REF_TREE 1]
set load_kind   [setting REF_LOAD spef]
set spef_dir    [setting SPEF_DIR [file dirname $in_db]]
set arrival_dir [setting ARRIVAL_SPEF_DIR ""]
set extra_pins  [setting REF_PINS ""]
set chain_file  [setting HOLD_ENDPOINTS ""]
set hold_corners [list $hold_corner $typical_corner $setup_corner]
if {![file readable $in_db]} {
    error "no database at $in_db"
}
file mkdir $stage_dir
set out [open $stage_dir/port_reference_$label.txt w]

proc emit {args} {
    set line [join $args " "]
    puts $line
    puts $::out $line
}

proc load_parasitics {kind directory} {
    switch -- $kind {
        placement { estimate_parasitics -placement }
        global    { estimate_parasitics -global_routing }
        spef {
            foreach corner $::corners {
                read_spef -corner $corner $directory/${::design}_$corner.spef
            }
        }
        signoff {
            foreach corner $::corners {
                read_spef -corner $corner $directory/$corner.spef
            }
        }
        default { error "unknown parasitics '$kind'" }
    }
}

# ----------------------------------------------------------------------------
# Picks, groups and readings
# ----------------------------------------------------------------------------

proc picks {} {
    set found {}
    foreach clock {clk_pix clk_fab} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        dict set found $clock [expr {$at < 0 ? "-" : [get_full_name [lindex $words $at+1]]}]
    }
    return $found
}

set port_groups [list \
    ingress_in  clk_pix -from {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]} \
    ingress_out clk_pix -to   {s_axis_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]} \
    egress_in   clk_fab -from {m_axis_tready scan_in[8]} \
    egress_out  clk_fab -to   {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser scan_out[8]}]

proc worst_hold {direction names corner} {
    with_output_to_variable report [list report_checks $direction [get_ports $names] -path_delay min \
        -scenes $corner -digits 4 -format end -group_path_count 100000 -endpoint_path_count 1]
    set least ""
    foreach line [split $report \n] {
        if {[regexp {([-0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$least eq "" || $slack < $least} {
                set least $slack
            }
        }
    }
    return [expr {$least eq "" ? "-" : $least}]
}

proc report_port_hold {tag} {
    foreach {group clock direction names} $::port_groups {
        foreach corner $::hold_corners {
            emit [format "hold %-8s %-10s %-11s %-14s %s" $::label $tag $group $corner [worst_hold $direction $names $corner]]
        }
    }
}

proc mean_arrivals {} {
    set means {}
    foreach clock {clk_pix clk_fab} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            set values [dict values $pins]
            dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

proc report_arrivals {tag pins} {
    set means [mean_arrivals]
    foreach clock {clk_pix clk_fab} {
        foreach corner $::corners {
            if {![dict exists $means $clock $corner]} continue
            emit [format "mean %-8s %-10s %-8s %-14s %.4f" $::label $tag $clock $corner [dict get $means $clock $corner]]
        }
        foreach pin [lsort -unique [dict get $pins $clock]] {
            if {$pin eq "-"} continue
            foreach corner $::corners {
                set arrival [macro_clock_arrival [get_pins $pin] $corner $clock]
                if {$arrival eq ""} continue
                emit [format "arrival %-8s %-10s %-8s %-14s %.4f %+.4f %s" $::label $tag $clock $corner $arrival \
                    [expr {$arrival - [dict get $means $clock $corner]}] $pin]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Stage session
# ----------------------------------------------------------------------------

open_stage $in_db $tree_built
set used [picks]
dict for {clock pin} $used {
    emit "pick $label constraints $clock $pin"
}

load_parasitics $load_kind $spef_dir
report_port_hold used

# Pick again on the loaded parasitics, as the stages do
port_budgets_on_wires [list load_parasitics $load_kind $spef_dir]
set loaded [picks]
dict for {clock pin} $loaded {
    emit "pick $label parasitics $clock $pin"
}
report_port_hold repicked

set pins {}
foreach clock {clk_pix clk_fab} {
    dict set pins $clock [list [dict get $used $clock] [dict get $loaded $clock]]
}
foreach {clock pin} $extra_pins {
    dict lappend pins $clock $pin
}
report_arrivals stage $pins

# ----------------------------------------------------------------------------
# Another extraction of the same block
# ----------------------------------------------------------------------------

if {$arrival_dir ne ""} {
    load_parasitics signoff $arrival_dir
    report_arrivals signoff $pins

    # Hold buffer chains on port paths: their delay at each hold corner,
    # summed along the path from the port to its end.
    if {$chain_file ne ""} {
        set channel [open $chain_file]
        gets $channel
        while {[gets $channel line] >= 0} {
            if {[lindex $line 1] ne "port_path"} continue
            set end [lindex $line 10]
            set start [lindex $line 11]
            if {[llength [get_ports -quiet $start]]} {
                set from [get_ports $start]
            } elseif {[llength [get_pins -quiet $start]]} {
                set from [get_pins $start]
            } else {
                set from [get_cells $start]
            }
            set target [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
            foreach corner $hold_corners {
                with_output_to_variable report [list report_checks -from $from -to $target -path_delay min \
                    -scenes $corner -digits 4 -format full]
                set delay 0.0
                set count 0
                set slack ""
                foreach row [split $report \n] {
                    if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+hold\d+/X\s} $row -> step]} {
                        set delay [expr {$delay + $step}]
                        incr count
                    }
                    regexp {^\s*([-0-9.]+)\s+slack} $row -> slack
                }
                emit [format "chain %-8s %-14s %2d %.4f %s %s %s" $label $corner $count $delay $slack $start $end]
            }
        }
        close $channel
    }
}

close $out
