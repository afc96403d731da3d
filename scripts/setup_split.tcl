# ============================================================================
# setup_split.tcl            setup slack split into clock, derate and data
# ============================================================================

# By default the session of routed_timing.tcl: the ECO's database and SPEF
# in the functional mode. IN_DB with SPLIT_PARASITICS=placement reads the
# tree stage, and SPLIT_SPEF with one corner in SPLIT_CORNERS reads
# sign-off's extraction.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings_back.tcl]

set in_db      [setting IN_DB $results_dir/eco/$design.odb]
set parasitics [setting SPLIT_PARASITICS spef]
set spef_file  [setting SPLIT_SPEF ""]
set corner     [setting SPLIT_CORNER $setup_corner]
set mode       [setting SPLIT_MODE $view_mode]
set path_count [setting SPLIT_PATHS 10]
set pins_file  [setting SPLIT_PINS ""]
set ends_file  [setting SPLIT_ENDS ""]
set tag        [setting SPLIT_TAG split]
if {$parasitics ni {spef placement}} {
    error "SPLIT_PARASITICS must be spef or placement"
}
file mkdir $stage_dir

# Derates of constraints/ofu.sdc, by which each printed delay is divided
set late_factor       1.05
set early_factor      0.95
set sram_late_factor  1.10
set sram_early_factor 0.90

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Read in the order of open_stage, with the reference register of the
# port budgets picked before any parasitics are read, over all of the
# flow's corners, as release 1.8's stages read it. Sign-off picks it with
# its SPEF read, at each corner alone. On release 1.8's routed wide draw 2
# the flow's pick stood 0.214 ns after the routed mean, and sign-off's
# within 2 ps of it (run r167).
set corners [setting SPLIT_CORNERS $corners]
if {$corner ni $corners} {
    error "SPLIT_CORNER $corner is none of SPLIT_CORNERS $corners"
}
if {$mode ne "flow"} {
    set ::env(OFU_MODE) $mode
    set ::OFU_MODE $mode
}

open_stage $in_db
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    if {$spef_file ne "" && [llength $corners] > 1} {
        error "SPLIT_SPEF holds one corner, so SPLIT_CORNERS must name one"
    }
    foreach each $corners {
        set path [expr {$spef_file eq "" ? "[file dirname $in_db]/${design}_$each.spef" : $spef_file}]
        read_spef -corner $each $path
    }
    set spef_file [expr {$spef_file eq "" ? "[file dirname $in_db]/${design}_*.spef" : $spef_file}]
}

set period [get_property [get_clocks clk_pix] period]

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------

# Nominal arrival is midway between the early and late arrival, as the
# port budgets take it.
set arrivals [dict get [::clock_arrival::sinks clk_pix] $corner]
set names {}
dict for {pin time} $arrivals {
    dict set names [get_full_name $pin] $time
}
set register_mean [::clock_arrival::mean $arrivals]
set register_least [tcl::mathfunc::min {*}[dict values $names]]
set register_most [tcl::mathfunc::max {*}[dict values $names]]

proc nominal_arrival {name} {
    if {[dict exists $::names $name]} {
        return [dict get $::names $name]
    }
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 [get_pins $name]]
    if {[regexp {\(clk_pix \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Register that a session holding the parasitics before the constraints
# would take as the reference
set reference_now [get_full_name [lindex [at_mean_arrival clk_pix] end]]

# ----------------------------------------------------------------------------
# Path split
# ----------------------------------------------------------------------------

proc is_sram {cell} {
    string match sky130_sram_* $cell
}

# Splits one report_checks path into its parts. A delay on an instance
# input pin is a wire, any other a cell (a port's is its driving cell).
proc split_path {text} {
    set part launch
    set parts [dict create launch 0.0 launch_nominal 0.0 capture 0.0 capture_nominal 0.0 \
        cell 0.0 cell_nominal 0.0 net 0.0 net_nominal 0.0 external 0.0 crpr 0.0 \
        uncertainty 0.0 check 0.0 reference - launch_pin - capture_pin - \
        start - end - slack 0.0 sram 0.0]
    set last_pin -
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set parts start $name
            continue
        }
        if {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set parts end $name
            continue
        }
        if {[regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set parts slack $slack
            continue
        }
        if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(.*)$} $line -> delay time description]} {
            # lines holding the time alone, such as data arrival time
            continue
        }
        switch -glob -- $description {
            "clock clk_pix (rise edge)" {
                if {$part ne "launch"} {
                    set part capture
                }
                continue
            }
            "clock source latency" continue
            "* input external delay" {
                dict set parts external $delay
                dict set parts reference $last_pin
                dict set parts launch_pin $last_pin
                set part data
                continue
            }
            "clock uncertainty" {
                dict set parts uncertainty $delay
                continue
            }
            "clock reconvergence pessimism" {
                dict set parts crpr $delay
                continue
            }
            "library setup time" {
                dict set parts check $delay
                continue
            }
        }
        if {![regexp {^[v^]\s+(\S+)\s+\(([^)]+)\)} $description -> pin cell]} continue
        set is_net 0
        if {$cell ni {in out}} {
            set object [get_pins $pin]
            set is_net [expr {[get_property $object direction] eq "input"}]
        }
        set factor [expr {$part eq "capture" ? $::early_factor : $::late_factor}]
        if {!$is_net && [is_sram $cell]} {
            set factor [expr {$part eq "capture" ? $::sram_early_factor : $::sram_late_factor}]
            dict set parts sram [expr {[dict get $parts sram] + $delay}]
        }
        set nominal [expr {$delay / $factor}]
        switch -- $part {
            launch {
                dict set parts launch [expr {[dict get $parts launch] + $delay}]
                dict set parts launch_nominal [expr {[dict get $parts launch_nominal] + $nominal}]
                # the launch register's clock pin ends the launch clock
                if {$is_net && [get_property [get_pins $pin] is_register_clock]} {
                    dict set parts launch_pin $pin
                    set part data
                }
            }
            data {
                set kind [expr {$is_net ? "net" : "cell"}]
                dict set parts $kind [expr {[dict get $parts $kind] + $delay}]
                dict set parts ${kind}_nominal [expr {[dict get $parts ${kind}_nominal] + $nominal}]
            }
            capture {
                dict set parts capture [expr {[dict get $parts capture] + $delay}]
                dict set parts capture_nominal [expr {[dict get $parts capture_nominal] + $nominal}]
                dict set parts capture_pin $pin
            }
        }
        set last_pin $pin
    }
    return $parts
}

# One line a path; every time in ns, derated as printed unless called nominal
set columns {slack launch launch_nominal capture capture_nominal derate_clock derate_data crpr
    cell net cell_nominal net_nominal external check uncertainty residual
    launch_offset capture_offset reference_offset}
proc path_line {kind parts} {
    set launch_nominal [dict get $parts launch_nominal]
    set capture_nominal [dict get $parts capture_nominal]
    set derate_clock [expr {([dict get $parts launch] - $launch_nominal)
        + ($capture_nominal - [dict get $parts capture])}]
    set derate_data [expr {[dict get $parts cell] - [dict get $parts cell_nominal]
        + [dict get $parts net] - [dict get $parts net_nominal]}]
    set required [expr {$::period + [dict get $parts capture] + [dict get $parts uncertainty]
        + [dict get $parts crpr] + [dict get $parts check]}]
    set arrival [expr {[dict get $parts launch] + [dict get $parts external]
        + [dict get $parts cell] + [dict get $parts net]}]
    set residual [expr {$required - $arrival - [dict get $parts slack]}]
    set launch_offset [expr {$launch_nominal - $::register_mean}]
    set capture_offset [expr {$capture_nominal - $::register_mean}]
    set reference_offset [expr {[dict get $parts reference] eq "-" ? 0.0 : $launch_offset}]
    set values [list [dict get $parts slack] [dict get $parts launch] $launch_nominal \
        [dict get $parts capture] $capture_nominal $derate_clock $derate_data [dict get $parts crpr] \
        [dict get $parts cell] [dict get $parts net] [dict get $parts cell_nominal] \
        [dict get $parts net_nominal] [dict get $parts external] [dict get $parts check] \
        [dict get $parts uncertainty] $residual $launch_offset $capture_offset $reference_offset]
    set fields [list $kind]
    foreach value $values {
        lappend fields [format %+.4f $value]
    }
    lappend fields [dict get $parts start] [dict get $parts end] [dict get $parts reference]
    join $fields \t
}

proc report_path {selection} {
    with_output_to_variable text [list report_checks {*}$selection -path_delay max \
        -path_group clk_pix -scenes $::corner -format full_clock_expanded -fields input_pins -digits 4 \
        -group_path_count 1 -endpoint_path_count 1]
    return $text
}

# Endpoints of one selection, worst first
proc ends_of {selection count} {
    set ends [find_timing_paths {*}$selection -path_group clk_pix -path_delay max -scenes $::corner \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    lmap path_end $ends {get_full_name [get_property $path_end endpoint]}
}

set channel [open $stage_dir/${tag}_${mode}_$corner.tsv w]
puts $channel [join [concat kind $columns start end reference] \t]

# Worst clk_pix ends
set pin_list {}
foreach end [ends_of {} $path_count] {
    set parts [split_path [report_path [list -to [get_pins $end]]]]
    puts $channel [path_line worst $parts]
    lappend pin_list [dict get $parts launch_pin] [dict get $parts capture_pin]
}

# Ends listed by another session, such as another draw's worst
if {$ends_file ne ""} {
    set source [open $ends_file]
    foreach end [split [string trim [read $source]] \n] {
        if {[get_pins -quiet $end] eq ""} continue
        set parts [split_path [report_path [list -to [get_pins $end]]]]
        puts $channel [path_line listed $parts]
    }
    close $source
}

# Every end of the ingress inputs
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set ingress_offsets {}
foreach end [ends_of [list -from $ingress_inputs] 100000] {
    set parts [split_path [report_path [list -from $ingress_inputs -to [get_pins $end]]]]
    puts $channel [path_line ingress $parts]
    lappend ingress_offsets [expr {[dict get $parts capture_nominal] - $register_mean}]
    lappend pin_list [dict get $parts capture_pin]
}
close $channel

# ----------------------------------------------------------------------------
# Summary and listed pins
# ----------------------------------------------------------------------------

set ingress_registers {}
dict for {name time} $names {
    if {[string match u_ingress.* $name]} {
        lappend ingress_registers [expr {$time - $register_mean}]
    }
}

set channel [open $stage_dir/${tag}_${mode}_${corner}_summary.txt w]
set lines [list \
    [format "database %s parasitics %s mode %s corner %s" $in_db \
        [expr {$parasitics eq "spef" ? $spef_file : "placement"}] $mode $corner] \
    [format "registers %d mean %.4f least %.4f most %.4f spread %.4f" [dict size $names] \
        $register_mean $register_least $register_most [expr {$register_most - $register_least}]] \
    [format "reference with parasitics %s offset %+.4f" $reference_now \
        [expr {[nominal_arrival $reference_now] - $register_mean}]] \
    [format "ingress ends %d capture offset least %+.4f most %+.4f" [llength $ingress_offsets] \
        [tcl::mathfunc::min {*}$ingress_offsets] [tcl::mathfunc::max {*}$ingress_offsets]] \
    [format "u_ingress registers %d offset least %+.4f most %+.4f" [llength $ingress_registers] \
        [tcl::mathfunc::min {*}$ingress_registers] [tcl::mathfunc::max {*}$ingress_registers]]]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel

# Nominal arrivals of the paths' clock pins, and of pins listed by another
# session (the tree stage's reading of the routed paths)
set channel [open $stage_dir/${tag}_${mode}_${corner}_pins.tsv w]
if {$pins_file ne ""} {
    set source [open $pins_file]
    set pin_list [concat $pin_list [split [string trim [read $source]] \n]]
    close $source
}
foreach pin [lsort -unique $pin_list] {
    if {$pin eq "-" || [get_pins -quiet $pin] eq ""} continue
    set time [nominal_arrival $pin]
    if {$time eq ""} continue
    puts $channel [format "%s\t%.4f\t%+.4f" $pin $time [expr {$time - $register_mean}]]
}
close $channel
