# ============================================================================
# hold_classes.tcl           hold buffers by endpoint class and clock path
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db     [setting IN_DB $results_dir/eco/$design.odb]
set spef_dir  [setting SPEF_DIR [file dirname $in_db]]
set run_dir   [file dirname [file dirname $in_db]]
set corner    [setting HOLD_CORNER $hold_corner]
set ::OFU_MODE [setting HOLD_MODE flow]
if {$corner ni $corners} {
    error "HOLD_CORNER $corner is none of $corners"
}
if {![file readable $in_db]} {
    error "no database at $in_db"
}
foreach spef_corner $corners {
    if {![file readable $spef_dir/${design}_$spef_corner.spef]} {
        error "no SPEF at $spef_dir/${design}_$spef_corner.spef"
    }
}

# Stage databases in the order that the flow writes them. A hold buffer
# belongs to the first stage whose DEF holds it.
set stage_defs [list \
    tree   [setting HOLD_TREE_DEF   $run_dir/cts/$design.def] \
    global [setting HOLD_GLOBAL_DEF $run_dir/route/${design}_grt.def]]
foreach {stage path} $stage_defs {
    if {![file readable $path]} {
        error "no $stage stage DEF at $path"
    }
}
file mkdir $stage_dir

open_stage $in_db
foreach spef_corner $corners {
    read_spef -corner $spef_corner $spef_dir/${design}_$spef_corner.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

set sequential_pattern {__(s?e?df|edf|dl[xr]|s?dlclkp)\w*_\d+$}
set derate 0.05
set logic_depth 6

proc is_hold {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        if {$direction eq "input" && [$iterm isInputSignal]} {
            lappend iterms $iterm
        } elseif {$direction eq "output" && [$iterm isOutputSignal]} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc is_sequential {inst} {
    regexp $::sequential_pattern [[$inst getMaster] getName]
}

# Buffers, inverters and delay cells: one input, one output, no state
proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential $inst]} {
        return 0
    }
    expr {[llength [signal_iterms $inst input]] == 1 && [llength [signal_iterms $inst output]] == 1}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {none ""}
}

# Walks back through repeaters to the driving pin or port. Returns the
# topmost hold buffer passed and the start.
proc trace_back {inst} {
    set top $inst
    set seen 0
    while {1} {
        set input [lindex [signal_iterms $inst input] 0]
        lassign [net_driver [$input getNet]] kind object
        if {$kind eq "port"} {
            return [list $top port [$object getName]]
        }
        if {$kind eq "none"} {
            return [list $top none [[$input getNet] getName]]
        }
        set driver [$object getInst]
        if {[is_repeater $driver]} {
            if {[is_hold $driver]} {
                set top $driver
            }
            set inst $driver
            if {[incr seen] > 1000} {
                error "repeater loop behind [$inst getName]"
            }
            continue
        }
        if {[[$driver getMaster] isBlock]} {
            return [list $top macro [$object getName]]
        }
        if {[is_sequential $driver]} {
            return [list $top register [$object getName]]
        }
        return [list $top logic [$object getName]]
    }
}

# Walks forward from a hold buffer through repeaters, collecting the hold
# buffers passed before any logic, and through logic up to logic_depth
# cells, collecting the endpoints. Antenna diodes and loads with an open
# output are left out.
proc trace_forward {inst} {
    set holds {}
    set endpoints [dict create]
    set through_logic 0
    set queue [list [list $inst 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item cell depth
        if {$depth == 0 && [is_hold $cell]} {
            lappend holds [$cell getName]
        }
        foreach output [signal_iterms $cell output] {
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    dict set endpoints [$bterm getName] [list port $depth]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} {
                    dict set endpoints [$iterm getName] [list macro $depth]
                } elseif {[is_sequential $load]} {
                    dict set endpoints [$iterm getName] [list register $depth]
                } elseif {![llength [signal_iterms $load output]]} {
                    continue
                } elseif {[is_repeater $load]} {
                    lappend queue [list $load $depth]
                } elseif {$depth < $::logic_depth} {
                    set through_logic 1
                    lappend queue [list $load [expr {$depth + 1}]]
                }
            }
        }
    }
    return [list $holds $endpoints $through_logic]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
if {![llength $holds]} {
    error "no hold buffer in $in_db"
}

set chains [dict create]
set owner [dict create]
foreach inst $holds {
    lassign [trace_back $inst] top start_kind start_name
    if {$top ne $inst} continue
    lassign [trace_forward $inst] members endpoints through_logic
    foreach member $members {
        if {[dict exists $owner $member]} {
            error "hold buffer $member lies below both [dict get $owner $member] and [$inst getName]"
        }
        dict set owner $member [$inst getName]
    }
    dict set chains [$inst getName] [dict create members $members endpoints $endpoints \
        through_logic $through_logic start_kind $start_kind start_name $start_name]
}
if {[dict size $owner] != [llength $holds]} {
    error "[expr {[llength $holds] - [dict size $owner]}] hold buffers belong to no chain"
}

# Stage of each hold buffer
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
foreach inst $holds {
    if {![dict exists $stage_of [$inst getName]]} {
        dict set stage_of [$inst getName] eco
    }
}

# ----------------------------------------------------------------------------
# Hold paths
# ----------------------------------------------------------------------------

set pin_line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)}

# Pins and arrivals of a clock path, up to the register or reference
# register at its end.
proc clock_pins {lines stop_prefix} {
    set pins {}
    foreach line $lines {
        if {![regexp $::pin_line $line -> delay time pin cell]} {
            if {[llength $pins]} break
            continue
        }
        lappend pins [list $pin $time]
        if {$stop_prefix ne "" && [string first $stop_prefix $pin] == 0} break
    }
    return $pins
}

# Worst hold path from the chain's head to one endpoint at the hold corner.
# Returns an empty dict where no hold path is timed (false or no path).
proc hold_path {head endpoint kind} {
    set to [expr {$kind eq "port" ? [get_ports $endpoint] : [get_pins $endpoint]}]
    with_output_to_variable report [list report_checks -through [get_pins $head/A] -to $to \
        -path_delay min -scenes $::corner -format full_clock_expanded -digits 4]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        return {}
    }
    if {![regexp -line {^Startpoint:\s+(\S+)\s+\((.*)\)} $report -> start start_text]} {
        error "no start point in the hold report to $endpoint"
    }
    set lines [split $report \n]
    set arrival_end [lsearch -regexp $lines {data arrival time}]
    set required_end [lsearch -regexp $lines {data required time}]
    if {$arrival_end < 0 || $required_end < $arrival_end} {
        error "hold report to $endpoint not read"
    }
    set launch_lines [lrange $lines 0 $arrival_end]
    set capture_lines [lrange $lines $arrival_end+1 $required_end]
    regexp {clock (\S+) \((?:rise|fall) edge\)} [join $launch_lines \n] -> launch_clock
    regexp {clock (\S+) \((?:rise|fall) edge\)} [join $capture_lines \n] -> capture_clock
    set port_start [string match "input port*" $start_text]
    set launch [clock_pins $launch_lines [expr {$port_start ? "" : "$start/"}]]
    set capture [clock_pins $capture_lines ""]
    if {![llength $launch] || ![llength $capture]} {
        error "no clock path in the hold report to $endpoint"
    }
    if {!$port_start && [string first "$start/" [lindex $launch end 0]] != 0} {
        error "launch clock path to $endpoint does not end at $start"
    }
    set crpr 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $report -> crpr

    # Last common pin of both clock paths
    set common -1
    if {$launch_clock eq $capture_clock} {
        foreach a $launch b $capture {
            if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} break
            incr common
        }
    }
    set launch_end [lindex $launch end 1]
    set capture_end [lindex $capture end 1]
    if {$common >= 0} {
        set common_pin [lindex $launch $common 0]
        set launch_common [lindex $launch $common 1]
        set capture_common [lindex $capture $common 1]
    } else {
        set common_pin none
        set launch_common 0.0
        set capture_common 0.0
    }
    set launch_unshared [expr {$launch_end - $launch_common}]
    set capture_unshared [expr {$capture_end - $capture_common}]

    # Arrivals carry the early and late derates of the constraints, so
    # they are undone before the share is taken.
    set share [expr {$::derate * ($launch_unshared / 0.95 + $capture_unshared / 1.05)}]
    set shared_share [expr {$capture_common - $launch_common}]
    return [dict create slack $slack start $start port_start $port_start \
        launch_clock $launch_clock capture_clock $capture_clock common $common_pin \
        launch $launch_unshared capture $capture_unshared \
        skew [expr {$capture_unshared - $launch_unshared}] share $share \
        shared_share $shared_share crpr $crpr]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set class_order {scan_hop fifo_entry synchronizer port_path sram_pin functional}
set class_label {
    scan_hop      "scan hop"
    fifo_entry    "FIFO entry"
    synchronizer  "synchronizer"
    port_path     "port path"
    sram_pin      "SRAM pin"
    functional    "functional"
}

proc endpoint_class {endpoint kind chain path} {
    set start_kind [dict get $chain start_kind]
    set start_name [dict get $chain start_name]
    set timed_start [expr {[dict size $path] ? [dict get $path start] : ""}]
    set crossing [expr {[dict size $path] && [dict get $path launch_clock] ne [dict get $path capture_clock]}]
    set pin [lindex [split $endpoint /] end]
    if {$kind eq "register" && $pin eq "SCD" && $start_kind eq "register"} {
        return scan_hop
    }
    foreach name [list $endpoint $start_name $timed_start] {
        if {[string match u_egress_fifo.g_entry* $name]} {
            return fifo_entry
        }
    }
    foreach name [list $endpoint $start_name $timed_start] {
        if {[string match u_*sync* $name]} {
            return synchronizer
        }
    }
    if {$crossing} {
        return synchronizer
    }
    if {$kind eq "port" || $start_kind eq "port" || ([dict size $path] && [dict get $path port_start])} {
        return port_path
    }
    if {$kind eq "macro"} {
        return sram_pin
    }
    return functional
}

set rank [dict create]
foreach class $class_order {
    dict set rank $class [dict size $rank]
}

set detail_path $stage_dir/hold_endpoints.txt
set detail [open $detail_path w]
puts $detail [format "%-10s %-12s %-6s %-6s %8s %8s %8s %8s %8s %8s  %-50s %-40s %s" \
    head class stage depth slack launch capture skew share shared endpoint start common]

set totals [dict create]
foreach class $class_order {
    dict set totals $class [dict create chains 0 holds 0 endpoints 0 untimed 0 logic 0 \
        slacks {} launches {} captures {} paths {} skews {} shares {} shared {} crprs {} \
        stages [dict create tree 0 global 0 eco 0]]
}
proc tally {class key amount {stage ""}} {
    set keys [expr {$stage eq "" ? [list $class $key] : [list $class $key $stage]}]
    dict set ::totals {*}$keys [expr {[dict get $::totals {*}$keys] + $amount}]
}

proc collect {class key value} {
    set values [dict get $::totals $class $key]
    lappend values $value
    dict set ::totals $class $key $values
}

set seen_endpoints [dict create]
set started [clock seconds]

proc plain {name} {
    string map {\\ ""} $name
}

dict for {head chain} $chains {
    set endpoints [dict get $chain endpoints]
    set chain_class functional
    set results {}
    if {![dict size $endpoints]} {
        error "hold chain $head reaches no endpoint within $logic_depth cells of logic"
    }
    dict for {endpoint info} $endpoints {
        lassign $info kind depth
        set path [hold_path $head $endpoint $kind]
        set class [endpoint_class $endpoint $kind $chain $path]
        if {[dict get $rank $class] < [dict get $rank $chain_class]} {
            set chain_class $class
        }
        lappend results [list $endpoint $kind $depth $path]
    }

    # A chain takes the first class in class_order among its endpoints.
    tally $chain_class chains 1
    tally $chain_class holds [llength [dict get $chain members]]
    tally $chain_class logic [dict get $chain through_logic]
    foreach member [dict get $chain members] {
        tally $chain_class stages 1 [dict get $stage_of $member]
    }
    foreach result $results {
        lassign $result endpoint kind depth path
        if {[dict exists $seen_endpoints $endpoint]} continue
        dict set seen_endpoints $endpoint $head
        tally $chain_class endpoints 1
        if {![dict size $path]} {
            tally $chain_class untimed 1
        } else {
            collect $chain_class slacks [dict get $path slack]
            collect $chain_class launches [dict get $path launch]
            collect $chain_class captures [dict get $path capture]
            collect $chain_class paths [expr {[dict get $path launch] + [dict get $path capture]}]
            collect $chain_class skews [dict get $path skew]
            collect $chain_class shares [dict get $path share]
            collect $chain_class shared [dict get $path shared_share]
            collect $chain_class crprs [dict get $path crpr]
        }
        if {[dict size $path]} {
            puts $detail [format "%-10s %-12s %-6s %-6d %8.4f %8.4f %8.4f %8.4f %8.4f %8.4f  %-50s %-40s %s" \
                $head $chain_class [dict get $stage_of $head] $depth [dict get $path slack] \
                [dict get $path launch] [dict get $path capture] [dict get $path skew] \
                [dict get $path share] [dict get $path shared_share] [plain $endpoint] \
                [plain [dict get $path start]] [dict get $path common]]
        } else {
            puts $detail [format "%-10s %-12s %-6s %-6d %8s %8s %8s %8s %8s %8s  %-50s %-40s -" \
                $head $chain_class [dict get $stage_of $head] $depth - - - - - - [plain $endpoint] \
                [plain [dict get $chain start_name]]]
        }
    }
}
close $detail

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc largest {values} {
    if {![llength $values]} {
        return 0.0
    }
    tcl::mathfunc::max {*}$values
}

proc least {values} {
    if {![llength $values]} {
        return 0.0
    }
    tcl::mathfunc::min {*}$values
}

set lines {}
lappend lines [format "source %s mode %s corner %s" $in_db $::OFU_MODE $corner]
lappend lines [format "hold buffers %d in %d chains, %d endpoints, %.0f s" \
    [llength $holds] [dict size $chains] [dict size $seen_endpoints] [expr {[clock seconds] - $started}]]
lappend lines ""
lappend lines "Clock paths in ns at $corner, derates included. Launch and capture run"
lappend lines "from the last pin common to both clock paths, skew is capture minus"
lappend lines "launch, share is 5% of both without their derates, and shared is the"
lappend lines "capture minus launch arrival at the common pin."
lappend lines ""
lappend lines [format "%-13s %6s %7s %9s %7s %9s %9s %10s %7s %7s %9s %8s %7s %7s %7s %7s" \
    class chains buffers endpoints untimed via_logic slack_min slack_mean launch capture \
    path_mean path_max skew share shared crpr]
set all_holds 0
foreach class $class_order {
    set total [dict get $totals $class]
    incr all_holds [dict get $total holds]
    lappend lines [format "%-13s %6d %7d %9d %7d %9d %9.3f %10.3f %7.3f %7.3f %9.3f %8.3f %7.3f %7.3f %7.3f %7.3f" \
        [dict get $class_label $class] [dict get $total chains] [dict get $total holds] \
        [dict get $total endpoints] [dict get $total untimed] [dict get $total logic] \
        [least [dict get $total slacks]] [mean [dict get $total slacks]] \
        [mean [dict get $total launches]] [mean [dict get $total captures]] \
        [mean [dict get $total paths]] [largest [dict get $total paths]] \
        [mean [dict get $total skews]] [mean [dict get $total shares]] \
        [mean [dict get $total shared]] [mean [dict get $total crprs]]]
}
if {$all_holds != [llength $holds]} {
    error "classes hold $all_holds of [llength $holds] hold buffers"
}

lappend lines ""
lappend lines [format "%-13s %8s %8s %8s %8s" "buffers" tree global eco total]
foreach class $class_order {
    set stages [dict get $totals $class stages]
    lappend lines [format "%-13s %8d %8d %8d %8d" [dict get $class_label $class] \
        [dict get $stages tree] [dict get $stages global] [dict get $stages eco] \
        [dict get $totals $class holds]]
}
set stage_totals [dict create tree 0 global 0 eco 0]
dict for {name stage} $stage_of {
    dict incr stage_totals $stage
}
lappend lines [format "%-13s %8d %8d %8d %8d" all [dict get $stage_totals tree] \
    [dict get $stage_totals global] [dict get $stage_totals eco] [llength $holds]]

set channel [open $stage_dir/hold_classes.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
