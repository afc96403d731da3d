# ============================================================================
# hold_session.tcl           every end's hold in one timing session
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db       [setting IN_DB $results_dir/eco/$design.odb]
set parasitics  [setting HOLD_PARASITICS [file dirname $in_db]]
set session_corners [setting HOLD_CORNERS $corners]
set mode        [setting HOLD_MODE flow]
set order       [setting HOLD_ORDER flow]
set out         [setting HOLD_OUT $stage_dir/hold_session.tsv]
set detail_ends [setting HOLD_DETAIL ""]
set label       [setting HOLD_LABEL session]
foreach corner $session_corners {
    if {$corner ni $corners} {
        error "HOLD_CORNERS: $corner is none of $corners"
    }
}
if {$mode ni {flow func shift}} {
    error "HOLD_MODE $mode is none of flow, func, shift"
}
if {$order ni {flow parasitics_first}} {
    error "HOLD_ORDER $order is neither flow nor parasitics_first"
}
if {![file readable $in_db]} {
    error "no database at $in_db"
}
if {$detail_ends ne "" && ![file readable $detail_ends]} {
    error "no end list at $detail_ends"
}
file mkdir [file dirname $out]

# Parasitics: "extract" extracts the database as the flow's routed stages
# do, a folder holds ofu_CORNER.spef (the flow's) or CORNER.spef (sign-off's)
proc spef_of {corner} {
    foreach name [list ${::design}_$corner.spef $corner.spef] {
        set path [file join $::parasitics $name]
        if {[file readable $path]} {
            return $path
        }
    }
    error "no SPEF for $corner in $::parasitics"
}

proc load_parasitics {} {
    if {$::parasitics eq "extract"} {
        set scratch [file join [file dirname $::out] spef_$::label]
        file mkdir $scratch
        extract_corners $scratch
        return
    }
    foreach corner $::corners {
        read_spef -corner $corner [spef_of $corner]
    }
}

# Session
# ----------------------------------------------------------------------------

set corners $session_corners
if {$mode ne "flow"} {
    set ::env(OFU_MODE) $mode
    set ::OFU_MODE $mode
}

if {$order eq "flow"} {
    open_stage $in_db
    load_parasitics
} else {
    # As sign-off reads a layout: parasitics before the constraints, so that
    # the port budgets' reference registers are picked on wires, and the
    # parasitics once more after the constraints' loads.
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $corner_lib($corner)
        foreach lib [tech_files macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $in_db
    load_parasitics
    set ::clock_tree_built 1
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    if {$mode eq "flow"} {
        read_sdc $layout_sdc
    }
    load_parasitics
}

# Reference registers
# ----------------------------------------------------------------------------

set channel [open $out w]
puts $channel "label\tcorner\tkind\tslack\tend\tstart"
foreach {clock name} {clk_pix pix_ref clk_fab fab_ref} {
    set used [expr {[info exists ::$name] ? [lindex [set ::$name] end] : "-"}]
    set now [lindex [at_mean_arrival $clock] end]
    set used [expr {$used in {- clk_pix clk_fab} ? $used : [get_full_name $used]}]
    set now [expr {$now in {clk_pix clk_fab} ? "-" : [get_full_name $now]}]
    puts $channel [join [list $label - reference_read - $clock $used] \t]
    puts $channel [join [list $label - reference_now - $clock $now] \t]
}

# Every end
# ----------------------------------------------------------------------------

set count 0
foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scene $corner \
            -group_path_count 10000000 -endpoint_path_count 1] {
        set end [get_property $path_end endpoint]
        puts $channel [join [list $label $corner hold \
            [format %.6f [get_property $path_end slack]] \
            [get_full_name $end] [get_full_name [get_property $path_end startpoint]]] \t]
        incr count
    }
}
close $channel
puts "hold session $label: $count ends at $corners, mode $mode, order $order, parasitics $parasitics"

# Paths of the listed ends
# ----------------------------------------------------------------------------

if {$detail_ends ne ""} {
    set listed [open $detail_ends]
    set report_path [file rootname $out].rpt
    set reports [open $report_path w]
    foreach line [split [read $listed] \n] {
        lassign $line corner end
        if {$end eq "" || $corner ni $corners} continue
        set pins [get_pins -quiet $end]
        if {![llength $pins]} {
            set pins [get_ports -quiet $end]
        }
        if {![llength $pins]} {
            puts $reports "no pin $end"
            continue
        }
        with_output_to_variable report [list report_checks -to $pins -path_delay min -scenes $corner \
            -format full_clock_expanded -fields {slew cap} -digits 4]
        puts $reports "=== $corner $end"
        puts $reports $report
    }
    close $listed
    close $reports
}
