# ============================================================================
# hold_trace.tcl             hold buffers by stage, path and clock branch
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db     [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir  [setting SPEF_DIR [file dirname $in_db]]
set run_dir   [file dirname [file dirname $in_db]]
set corner    [setting HOLD_CORNER $hold_corner]
set ends_file [setting HOLD_TRACE_ENDS ""]
set parasitics [setting HOLD_PARASITICS spef]
set ::OFU_MODE [setting HOLD_MODE flow]
if {$corner ni $corners} {
    error "HOLD_CORNER $corner is none of $corners"
}
if {![file readable $in_db]} {
    error "no database at $in_db"
}
if {$ends_file ne "" && ![file readable $ends_file]} {
    error "no hold trace at $ends_file"
}
if {$parasitics ni {spef global}} {
    error "HOLD_PARASITICS $parasitics is neither spef nor global"
}
if {$parasitics eq "spef"} {
    foreach spef_corner $corners {
        if {![file readable $spef_dir/${design}_$spef_corner.spef]} {
            error "no SPEF at $spef_dir/${design}_$spef_corner.spef"
        }
    }
}

# A hold buffer belongs to the first stage whose DEF holds it.
set stage_defs [list \
    tree   [setting HOLD_TREE_DEF   $run_dir/cts/$design.def] \
    global [setting HOLD_GLOBAL_DEF $run_dir/route/${design}_grt.def]]
foreach {stage path} $stage_defs {
    if {![file readable $path]} {
        error "no $stage stage DEF at $path"
    }
}
file mkdir $stage_dir

# HOLD_PARASITICS=global times the clock-tree database on a global route
# of its own, as the route stage's hold repair first sees it.
open_stage $in_db
if {$parasitics eq "spef"} {
    foreach spef_corner $corners {
        read_spef -corner $spef_corner $spef_dir/${design}_$spef_corner.spef
    }
} else {
    foreach {layer adjustment} $grt_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $grt_overflow_iterations -allow_congestion
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stage of each hold buffer
# ----------------------------------------------------------------------------

set holds [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    $inst getName
}]]

set stage_of [dict create]
foreach {stage path} $stage_defs {
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line {^\s*-\s+(hold\d+)\s} $text] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
}
foreach name $holds {
    if {![dict exists $stage_of $name]} {
        dict set stage_of $name eco
    }
}

# ----------------------------------------------------------------------------
# Path reading
# ----------------------------------------------------------------------------

set pin_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)}
set gate_pattern {dlclkp}

proc plain {name} {
    string map {\\ ""} $name
}

# The unit is the top-level instance that owns a register.
proc unit_of {name} {
    set name [plain $name]
    if {[string first . $name] < 0} {
        return top
    }
    lindex [split $name .] 0
}

# Latency, cell count, clock gate and region buffer of one clock path. The
# region buffer is the first cell that the clock-tree stage or the builder
# named after the clock's regions, clones included.
proc clock_branch {pins} {
    set gate -
    set root -
    set cells 0
    foreach entry [lrange $pins 0 end-1] {
        lassign $entry pin time cell
        if {$cell eq "in"} continue
        incr cells
        set inst [file dirname [plain $pin]]
        if {$root eq "-" && [regexp {^(?:clone_\d+_)?clk_\w+_buffer$} $inst]} {
            set root $inst
        }
        if {[regexp $::gate_pattern $cell]} {
            set gate $inst
        }
    }
    list [lindex $pins end 1] $cells $gate $root
}

# Worst hold path through or between the given objects, read from the
# timer's full report. Returns an empty dict where no hold path is timed.
proc hold_path {options} {
    with_output_to_variable report [concat report_checks $options \
        [list -path_delay min -scenes $::corner -format full_clock_expanded -digits 4]]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        return {}
    }
    regexp -line {^Startpoint:\s+(\S+)\s+\((.*)\)} $report -> start start_text
    regexp -line {^Endpoint:\s+(\S+)\s+\((.*)\)} $report -> end end_text
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $report -> crpr

    # Launch clock, data and capture clock sections
    set section launch
    set launch {}
    set data {}
    set capture {}
    foreach line [split $report \n] {
        if {[string match "*data arrival time*" $line]} {
            set section capture
            continue
        }
        if {![regexp $::pin_line $line -> delay time pin cell]} {
            if {$section eq "capture" && [llength $capture]} break
            continue
        }
        set entry [list $pin $time $cell $delay]
        if {$section eq "launch"} {
            lappend launch $entry
            if {[plain $pin] eq [plain $start] || [string first "[plain $start]/" [plain $pin]] == 0} {
                set section data
            }
        } elseif {$section eq "data"} {
            lappend data $entry
        } else {
            lappend capture $entry
        }
    }

    # The report names the end's instance, the data path its pin.
    if {[llength $data]} {
        set end [lindex $data end 0]
    }

    set hold_delay 0.0
    foreach entry $data {
        lassign $entry pin time cell delay
        if {[regexp {^hold\d+/} $pin]} {
            set hold_delay [expr {$hold_delay + $delay}]
        }
    }

    # Ports carry no clock path of their own.
    set launch_branch {- - - -}
    set capture_branch {- - - -}
    if {![string match "input port*" $start_text] && [llength $launch]} {
        set launch_branch [clock_branch $launch]
    }
    if {![string match "output port*" $end_text] && [llength $capture]} {
        set capture_branch [clock_branch $capture]
    }
    set skew -
    if {[lindex $launch_branch 0] ne "-" && [lindex $capture_branch 0] ne "-"} {
        set skew [format %.4f [expr {[lindex $capture_branch 0] - [lindex $launch_branch 0] + $crpr}]]
    }
    dict create slack $slack start [plain $start] end [plain $end] hold_delay $hold_delay \
        crpr $crpr skew $skew launch $launch_branch capture $capture_branch
}

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

set columns {%-10s %-6s %-13s %8s %7s %8s %8s %8s %12s %13s  %-32s %-32s %-36s %-36s %-48s %s}
set column_names {slack hold launch capture skew launch_cells capture_cells \
    launch_gate capture_gate launch_region capture_region start end}

proc path_unit {path} {
    set unit [unit_of [dict get $path end]]
    expr {$unit eq "top" ? [unit_of [dict get $path start]] : $unit}
}

proc path_line {label stage path} {
    lassign [dict get $path launch] launch_time launch_cells launch_gate launch_root
    lassign [dict get $path capture] capture_time capture_cells capture_gate capture_root
    format $::columns $label $stage [path_unit $path] [dict get $path slack] \
        [format %.4f [dict get $path hold_delay]] $launch_time $capture_time [dict get $path skew] \
        $launch_cells $capture_cells $launch_gate $capture_gate $launch_root $capture_root \
        [dict get $path start] [dict get $path end]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Counts, slack and skew by one key of each path
proc summary {title paths key} {
    set groups [dict create]
    foreach path $paths {
        dict lappend groups [{*}$key $path] $path
    }
    set lines [list "" [format "%-64s %6s %9s %9s %9s" $title paths slack_min slack_mean skew_mean]]
    foreach group [lsort [dict keys $groups]] {
        set members [dict get $groups $group]
        set slacks [lmap path $members {dict get $path slack}]
        set skews [lmap path $members {
            set skew [dict get $path skew]
            if {$skew eq "-"} continue
            set skew
        }]
        lappend lines [format "%-64s %6d %9.4f %9.4f %9s" $group [llength $members] \
            [tcl::mathfunc::min {*}$slacks] [mean $slacks] \
            [expr {[llength $skews] ? [format %.4f [mean $skews]] : "-"}]]
    }
    return $lines
}

proc path_end_pin {path} {
    set end [dict get $path end]
    expr {[string first / $end] < 0 ? "port" : [file tail $end]}
}

proc path_regions {path} {
    return "[lindex [dict get $path launch] 3] > [lindex [dict get $path capture] 3]"
}

proc path_cells {path} {
    return "[lindex [dict get $path launch] 1] > [lindex [dict get $path capture] 1]"
}

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set lines [list [format "source %s corner %s parasitics %s" $in_db $corner $parasitics] \
    "Latencies in ns at the register clock pins, derates included. Skew is" \
    "capture minus launch, less the reconvergence credit. Hold is the delay of" \
    "the hold buffers on the path." "" [format $columns buffer stage unit {*}$column_names]]
set paths {}
set untimed 0
foreach name $holds {
    set path [hold_path [list -through [get_pins $name/A]]]
    if {![dict size $path]} {
        lappend lines [format "%-10s %-6s no hold path" $name [dict get $stage_of $name]]
        incr untimed
        continue
    }
    dict set path stage [dict get $stage_of $name]
    lappend paths $path
    lappend lines [path_line $name [dict get $stage_of $name] $path]
}

set stage_counts [dict create tree 0 global 0 eco 0]
dict for {name stage} $stage_of {
    dict incr stage_counts $stage
}
set totals [list "" [format "hold buffers %d, untimed %d" [llength $holds] $untimed] \
    [format "%-8s %6s" stage buffers]]
dict for {stage count} $stage_counts {
    lappend totals [format "%-8s %6d" $stage $count]
}
set totals [concat $totals \
    [summary "stage, unit and end pin" $paths {apply {{path} {
        return "[dict get $path stage] [path_unit $path] [path_end_pin $path]"
    }}}] \
    [summary "launch region > capture region" $paths path_regions] \
    [summary "launch cells > capture cells" $paths path_cells]]

set channel [open $stage_dir/hold_trace.txt w]
puts $channel [join [concat $lines $totals] \n]
close $channel
puts [join $totals \n]

# ----------------------------------------------------------------------------
# Ends of another run
# ----------------------------------------------------------------------------

# HOLD_TRACE_ENDS names the hold trace of another run of the same netlist.
# Its start and end pairs are timed here, hold buffers or not, so that two
# layouts can be compared on the same paths.
if {$ends_file ne ""} {
    set channel [open $ends_file]
    set text [read $channel]
    close $channel
    set pairs [dict create]
    foreach line [split $text \n] {
        if {![regexp {^hold\d+\s} $line] || [llength $line] < 16} continue
        dict set pairs [list [lindex $line 14] [lindex $line 15]] 1
    }

    set lines [list [format "source %s corner %s parasitics %s ends %s" $in_db $corner $parasitics $ends_file] "" \
        [format $columns pair stage unit {*}$column_names]]
    set paths {}
    set index 0
    foreach pair [dict keys $pairs] {
        lassign $pair start end
        incr index
        set from [get_ports -quiet $start]
        if {![llength $from]} {
            set from [get_cells -quiet $start]
        }
        set to [get_ports -quiet $end]
        if {![llength $to]} {
            set to [get_pins -quiet $end]
        }
        if {![llength $from] || ![llength $to]} {
            lappend lines [format "%-10s %-6s not in this netlist: %s to %s" $index - $start $end]
            continue
        }
        set path [hold_path [list -from $from -to $to]]
        if {![dict size $path]} {
            lappend lines [format "%-10s %-6s no hold path from %s to %s" $index - $start $end]
            continue
        }
        dict set path stage -
        lappend paths $path
        lappend lines [path_line $index - $path]
    }
    set totals [concat [list "" [format "pairs %d, timed %d" [dict size $pairs] [llength $paths]]] \
        [summary "unit and end pin" $paths {apply {{path} {return "[path_unit $path] [path_end_pin $path]"}}}] \
        [summary "launch region > capture region" $paths path_regions] \
        [summary "launch cells > capture cells" $paths path_cells]]

    set channel [open $stage_dir/hold_trace_ends.txt w]
    puts $channel [join [concat $lines $totals] \n]
    close $channel
    puts [join $totals \n]
}
