# ============================================================================
# settings_back.tcl          clock tree, routing and finishing settings
# ============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set design      ofu
set tech_dir    [file normalize [setting OFU_TECH $root_dir/build/tech]]
set sdc_files   [setting OFU_SDC $root_dir/constraints/$design.sdc]
set layout_sdc  [setting OFU_LAYOUT_SDC $root_dir/constraints/${design}_layout.sdc]
set results_dir [setting OFU_RESULTS $root_dir/build/$design]
set stage_dir   [setting STAGE_DIR [pwd]]

# The technology set-up names its files from the project root.
source $tech_dir/tech.tcl
proc tech_files {key} {
    lmap path $::tech($key) {file join $::root_dir $path}
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is repaired and judged at the slow corner, hold at all three. The
# SRAMs have a typical view only, which serves every corner under the SDC's
# derate, so a late SRAM clock pin costs hold most at the typical corner:
# draw 1 of run r77 met hold at ff_n40C_1v95 and missed it at tt_025C_1v80
# by 0.0216 ns at sign-off, into an SRAM address pin.
set setup_corner   $tech(corner_slow)
set hold_corner    $tech(corner_fast)
set typical_corner $tech(corner_typical)
set corners        [list $setup_corner $hold_corner $typical_corner]

set corner_lib($setup_corner)    [tech_files lib_slow]
set corner_lib($hold_corner)     [tech_files lib_fast]
set corner_lib($typical_corner)  [tech_files lib_typical]

set corner_rcx($setup_corner)    [tech_files rcx_max]
set corner_rcx($hold_corner)     [tech_files rcx_min]
set corner_rcx($typical_corner)  [tech_files rcx_nom]

set corner_rc($setup_corner)     [tech_files rc]
set corner_rc($hold_corner)      [tech_files rc_min]
set corner_rc($typical_corner)   [tech_files rc_nom]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers  met1-met4
set clock_layers   met2-met4

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

# Tie cells keep a site free on each side in every legalisation, because
# conb_1 beside some cells breaks npc.2.
set conb_padding   1

# Spare cells keep the name prefix that placement gives them, and a tap
# buffer reaches a weak register output within this distance
set spare_prefix   spare_
set spare_tap_reach 88.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The skew bound is under a third of the 500 ps that port registers may lie
# from the mean arrival with macros on the tree. The stage fails when the
# built tree breaks one of the bounds below at the slow corner. With the
# region buffers of cts.tcl the tree took 4.4 to 5.0 ns over three draws
# (runs r58, r59 and r61), and 4.3 to 5.9 ns without them. Five draws of
# release 1.2 took 4.36 to 5.05 ns (runs r68 and r69), so the bound is
# 5.5 ns. The sinks need about 3.4 ns (integration notes, tree depth), and
# the builder's own top levels take the rest. A macro clock pin early by its
# offset takes that much from the half cycle of the SRAM read.
#
# A leaf drives 10 to 12 registers of one clock gate. The registers of a
# FIFO entry lie about 16 um apart along the south channel, so a cluster of
# that many spans about 200 um. At 60 um the leaves held 4.9 registers, and
# the tree took 15 to 18 levels and 5.8 ns (run r41). Clusters of 32 within
# 300 um took 867 to 1,173 buffers over six draws against 1,162 to 1,546,
# but their leaves read up to 240 ps at ss at the tree stage, and on wide
# draw 1 the routed spread grew to 0.757 ns and clk_pix fell to -1.10 ns in
# the ECO (run r157).
set cts_max_skew           0.150
set cts_max_insertion      5.5
set cts_max_spread         0.30
set cts_max_macro_offset   0.25
set cts_sink_cluster_size  24
set cts_sink_diameter      200
set cts_ndr                root_only

# A register further than the cluster diameter from its leaf is moved to a
# nearer leaf of its gate or port after the tree is built
set cts_isolated_sink_reach $cts_sink_diameter

# Hold is repaired only where it misses the margin (tools' hold_repair
# hook), at global route and in the ECO. The tree stage repaired the ends
# under zero on placement parasitics until release 1.9, and put 108 and 177
# buffers on the ingress port paths of wide draws 2 and 3 of run r169,
# mostly two delay cells an end, which sign-off then read at +0.14 to
# +0.34 ns at ff_n40C_1v95. Placement parasitics misjudge these paths, so
# the stage now leaves hold to global route and the ECO.
set cts_setup_margin       0.10
set cts_slew_margin        20
set cts_cap_margin         20

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Capacity cuts per layer, taken before global routing only. The placer has
# already run, so it never sees them.
set grt_adjustment {
    met1  0.10
    met2  0.10
    met3  0.05
    met4  0.10
}
set grt_overflow_iterations 60

# Gcells allowed over the reduced capacity after repair, with free tracks
# left in each. The gate is wanted at zero. At the 45% outline three draws
# ended with 6, 0 and 13 such gcells, the most at the upper row channel's
# west mouth (runs r58, r59 and r61), so it stands at 20, against 30 in
# release 1.0, and the miss is listed. The detailed route must end with no
# marker.
set grt_overflow_limit      20

# From global route to the routed block, the hold of the ends under
# 0.12 ns at ff_n40C_1v95 changed by -33 to -53 ps at the 5th percentile on
# seven of release 1.8's draws and by -82 ps on square draw 4, the mean
# within 15 ps of zero (sign-off's extractor, run r167). The margin covers
# the 5th percentile of most draws, so that few of the ends repaired here
# need the ECO, which repairs the rest on the extracted block.
set grt_setup_margin       0.05
set grt_hold_margin        0.05
set grt_repair_limit_ns    0.30

# The router's antenna check reads about 3.7 times lower than sign-off's on
# nets with several gates (eco.tcl), so repairs work to 25% of each limit.
set antenna_margin         75

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set drt_threads     [setting ROUTE_THREADS 8]
set drt_iterations  64
set drt_time_limit  [setting ROUTE_TIME_LIMIT 7200]

# Antenna repair on the detailed routes, and again after the ECO, works to
# 10% of each limit. At 25% two met4 nets from input buffers to hold
# buffers, each with a diode already, broke sign-off's limit by up to 2.3%
# (run r55): the router counts the diode's allowance higher than sign-off
# does. At 15% a met3 net into an SRAM's csb1 pin still broke it by 4.3%
# (run r61). The repair comes before the ECO, so that the ECO's slew repair
# sees the diodes' load. After the ECO it added 1,373 diodes on draw 3
# (run r72).
set drt_antenna_margin 90

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Ports that the flow's constraints hold at 0. Their nets are repaired at
# global route and, on extracted wires, in the ECO's last pass
# (repair_case_port_nets). Once ahead of the ECO alone, at
# 10%, left a new clkbuf_2 on test_mode that routed to 0.5204 ns at
# sign-off on draw 1 (run r74). The margin covers the spread between the
# flow's extraction and sign-off's. Since release 1.8 the layout's
# constraints free test_mode, whose net is then repaired with every other,
# and no port is held.
set flow_case_ports        {}
set case_port_slew_margin  20

# Slew is repaired to 20% inside the limit. At 10% a pin read 0.5441 ns at
# sign-off on draw 1 of run r78, 21% over the flow's target, and at 30% the
# ECO buffered 145 nets, one chain of which on the FIFO's read multiplexer
# cost clk_fab 3.7 ns on one draw (run r66).
set eco_setup_margin   0.05
set eco_slew_margin    20

# The ECO repairs hold on the extracted block and fails on any end under
# the floor at its end. With sign-off's parasitics and the budgets read
# again, the flow's three-corner reading came within 4.4 ps of sign-off's
# on port inputs and 1.3 ps elsewhere (release 1.8's draws, run r167), which
# the floor covers. Routing the repair's own buffers took up to 12 ps more
# (square draw 4), which the margin adds, and the final hold rounds repair
# whatever a later step takes.
set eco_hold_floor     0.005
set eco_hold_margin    0.02
set eco_hold_rounds    3
set eco_routed_rounds  3

# Sign-off's clock slew limit on register clock pins is 150 ps, and the ECO
# sizes a leaf whose registers read over 90% of it at the typical corner.
set eco_clock_slew_target 0.135
set eco_clock_slew_corner tt_025C_1v80

# Clock buffer inputs over this share of the slew limit at the slow corner
# get a larger or a further driver. The share was 90% until release 1.8,
# for the 0.03 to 0.07 ns between the router's extraction and sign-off's
# on such nets (run r120). The flow's extraction is sign-off's since
# release 1.9, and at 90% the step put a buffer level above the ingress
# registers of square draw 1 (run r171), which sign-off's port register
# check read 0.69 ns after the mean, against 0.5 ns.
set eco_tree_slew_share   1.00

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view_mode          func

# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

# Reads a stage's database with both corners, the constraints and the
# estimate RC of each corner. Behind a built tree the constraints are read
# once, with port budgets at the mean clock arrival.
proc open_stage {database {tree_built 1}} {
    define_corners {*}$::corners
    foreach corner $::corners {
        read_liberty -corner $corner $::corner_lib($corner)
        foreach lib [tech_files macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database

    set ::clock_tree_built $tree_built
    foreach sdc $::sdc_files {
        read_sdc $sdc
    }
    read_sdc $::layout_sdc
    foreach corner $::corners {
        load_layer_rc $::corner_rc($corner) $corner
    }
    set_dont_use $::tech(dont_use)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Applies one corner's set_layer_rc and set_wire_rc lines to that corner.
proc load_layer_rc {path corner} {
    set channel [open $path]
    set count 0
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {[lindex $line 0] in {set_layer_rc set_wire_rc}} {
            {*}$line -corner $corner
            incr count
        }
    }
    close $channel
    if {!$count} {
        error "no layer RC in $path"
    }
}

# Sources the tools' hook of that name, where the hook folder has one.
proc run_hook {name} {
    set path [file join [setting BACK_HOOKS $::root_dir/tools/hooks] $name.tcl]
    if {[file exists $path]} {
        puts "hook: $path"
        uplevel #0 [list source $path]
    }
}

# Hold repair to a stage's margin. The tools' hold_repair hook, where there
# is one, runs the repair in place of the plain command, with the margin in
# ::hold_margin.
proc repair_hold {margin} {
    set ::hold_margin $margin
    set hook [file join [setting BACK_HOOKS $::root_dir/tools/hooks] hold_repair.tcl]
    if {[file exists $hook]} {
        run_hook hold_repair
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# The nets of the ports that the flow's constraints hold constant, and the
# nets behind buffers and inverters on them
proc case_port_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    set queue {}
    foreach port [get_ports $::flow_case_ports] {
        lappend queue [[$block findBTerm [get_name $port]] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match *__buf_* $master] && ![string match *__inv_* $master] &&
                ![string match *__clkbuf_* $master]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    dict keys $nets
}

# Slew and load repair of the case ports' nets. The timer carries no slew
# on a net held constant, while sign-off judges its slew all the same: run
# r70 left test_mode at 0.6465 ns at the reset synchronizer's bypass, where
# the flow read 0.051 ns. The case values are lifted for this repair alone,
# and every other net is kept out of it: lifted for a whole repair, they let
# it buffer 300 cells on draw 1, which then ended clk_pix at -1.242 ns (run
# r71).
proc repair_case_port_nets {} {
    if {![llength $::flow_case_ports]} {
        return
    }
    set free [dict create]
    foreach name [case_port_nets] {
        dict set free $name 1
    }
    set kept {}
    foreach net [get_nets *] {
        if {![dict exists $free [get_name $net]]} {
            lappend kept $net
        }
    }
    puts "case ports: [dict size $free] nets repaired, [llength $kept] kept"
    set ports [get_ports $::flow_case_ports]
    set_dont_touch $kept
    unset_case_analysis $ports
    repair_design -slew_margin $::case_port_slew_margin -cap_margin $::case_port_slew_margin
    set_case_analysis 0 $ports
    unset_dont_touch $kept
}

# Worst slew on the case ports' nets with their case values lifted, and the
# slew that their repair works to: the design's limit (the SDC's
# max_transition) less the margin
proc case_port_slews {} {
    set target [expr {[sta::max_slew_check_limit] * (1.0 - $::case_port_slew_margin / 100.0)}]
    if {![llength $::flow_case_ports]} {
        return [list 0.0 $target]
    }
    set ports [get_ports $::flow_case_ports]
    unset_case_analysis $ports
    set worst 0.0
    foreach name [case_port_nets] {
        foreach pin [get_pins -of_objects [get_nets $name]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    set target [expr {[sta::max_slew_check_limit] * (1.0 - $::case_port_slew_margin / 100.0)}]
    set_case_analysis 0 $ports
    list $worst $target
}

# Clock input pins of every block instance (the SRAMs).
proc macro_clock_iterms {} {
    set iterms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[sta::is_clock [get_pins [$iterm getName]]]} {
                lappend iterms $iterm
            }
        }
    }
    return $iterms
}

# Extracts each corner with its own rules, writes its SPEF and times the
# corner with it. The open extractor (OFU_EXTRACTOR, flow/extract.tcl) runs
# on a DEF of the block, as sign-off's does. The router's own extraction
# read a net's capacitance 21% above sign-off's on average and within 5% on
# 11% of the nets (wide draw 1 of run r161), which moved hold at
# ff_n40C_1v95 by -70 to +47 ps against sign-off's reading (run r167); the
# open extractor's SPEF equals sign-off's net for net.
proc extract_corners {directory} {
    write_corner_spefs $directory
    read_budgets [list read_corner_spefs $directory]
}

proc write_corner_spefs {directory} {
    set extractor [setting OFU_EXTRACTOR ""]
    if {$extractor eq ""} {
        error "extract_corners: OFU_EXTRACTOR names no extractor"
    }
    set def $directory/${::design}_extract.def
    write_def $def
    set pairs {}
    foreach corner $::corners {
        file delete $directory/${::design}_$corner.spef
        lappend pairs $directory/${::design}_$corner.spef $::corner_rcx($corner)
    }
    set lefs [concat [tech_files tech_lef] [tech_files cell_lef] [tech_files macro_lefs]]
    set log $directory/${::design}_extract.log
    if {[catch {exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def EXTRACT_CORNERS=$pairs \
            {*}$extractor [file join $::flow_dir extract.tcl] > $log 2>@1} message]} {
        error "extract_corners: the extractor failed ($message), see $log"
    }
    file delete $def
    foreach corner $::corners {
        if {![file exists $directory/${::design}_$corner.spef] || ![file size $directory/${::design}_$corner.spef]} {
            error "extract_corners: no SPEF of $corner in $directory"
        }
    }
}

proc read_corner_spefs {directory} {
    foreach corner $::corners {
        read_spef -corner $corner $directory/${::design}_$corner.spef
    }
}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Once a stage has loaded
# its parasitics, it reads the constraints again and then loads the
# parasitics once more, since a load set after them is timed wrongly until
# they are. Picked before any wires, the reference register stood up to
# 0.21 ns after the routed mean, and sign-off read port hold up to 84 ps
# under the flow's reading (wide draw 2 of run r161, traced in run r167).
proc read_budgets {load_parasitics} {
    load_parasitics_now $load_parasitics
    foreach sdc $::sdc_files {
        read_sdc $sdc
    }
    read_sdc $::layout_sdc
    load_parasitics_now $load_parasitics
}

proc load_parasitics_now {command} {
    uplevel #0 $command
}

# Hold of every end under the record's threshold at the hold and typical
# corners, as the session reads it, appended to the stage's record
# (RECORD.tsv). With ECO_STEP_DATABASES set, the database is written beside
# it, so that the step can be extracted and timed again outside the stage.
set hold_record_threshold 0.15
proc record_hold_step {label {record hold_steps}} {
    set path $::stage_dir/$record.tsv
    if {![info exists ::hold_step_count($record)]} {
        set ::hold_step_count($record) 0
        set channel [open $path w]
        puts $channel "step\tlabel\tcorner\tslack\tend\tstart"
    } else {
        set channel [open $path a]
    }
    set step [incr ::hold_step_count($record)]
    set count 0
    foreach corner [list $::hold_corner $::typical_corner] {
        foreach path_end [find_timing_paths -path_delay min -scene $corner \
                -slack_max $::hold_record_threshold -group_path_count 1000000 -endpoint_path_count 1] {
            puts $channel [join [list $step $label $corner \
                [format %.4f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end endpoint]] \
                [get_full_name [get_property $path_end startpoint]]] \t]
            incr count
        }
    }
    close $channel
    puts "hold record: $record step $step $label, $count ends under $::hold_record_threshold ns"
    if {[setting ECO_STEP_DATABASES ""] ne ""} {
        file mkdir $::stage_dir/steps
        write_db [format %s/steps/%02d_%s.odb $::stage_dir $step $label]
    }
}

# Ends under the floor at the hold and typical corners, removal included,
# as "corner slack end"
proc hold_floor_misses {floor} {
    worst_hold_slack
    set misses {}
    foreach corner [list $::hold_corner $::typical_corner] {
        foreach path_end [find_timing_paths -path_delay min -scene $corner -slack_max [expr {$floor - 1e-6}] \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend misses [list $corner [format %.4f [get_property $path_end slack]] \
                [get_full_name [get_property $path_end endpoint]]]
        }
    }
    return $misses
}

# Worst hold slack over the hold and typical corners, removal included. A
# corner without a single timed hold path stops the stage, since its floor
# would otherwise pass unread.
proc worst_hold_slack {} {
    set worst ""
    foreach corner [list $::hold_corner $::typical_corner] {
        set paths [find_timing_paths -path_delay min -scene $corner -group_path_count 1]
        if {![llength $paths]} {
            error "worst_hold_slack: no hold path is timed at $corner"
        }
        foreach path_end $paths {
            set slack [get_property $path_end slack]
            set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        }
    }
    return $worst
}

# Decap where a gap takes one, filler elsewhere. One call with both lists,
# because a call with decap alone stops at the first gap of one or two sites.
proc fill_rows {} {
    filler_placement -prefix FILL_ [concat $::tech(decap) $::tech(fill)]
}

# Removes both, ahead of placement changes on a finished database.
proc clear_rows {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match FILL_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
}

proc physical_only_cells {} {
    concat $::tech(decap) $::tech(fill) $::tech(tap)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Markers in a router or congestion report.
proc count_markers {path} {
    if {![file exists $path]} {
        error "no report at $path"
    }
    set channel [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# Worst slack and total negative slack of one path group at one corner.
proc group_slack {group corner kind} {
    set delay [expr {$kind eq "setup" ? "max" : "min"}]
    with_output_to_variable report [list \
        report_checks -path_group $group -path_delay $delay -scenes $corner \
            -format end -group_path_count 1000000 -endpoint_path_count 1 \
            -digits 4]
    set worst ""
    set total 0.0
    foreach line [split $report \n] {
        if {![regexp {([-0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    return [list $worst $total]
}

proc macro_clock_arrival {pin corner clock} {
    with_output_to_variable report [list \
        report_arrival -scene $corner -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# One line per clock and corner in a fixed form, which the stage-margin check
# reads: "timing CLOCK CORNER setup_wns X setup_tns X hold_wns X hold_tns X".
proc report_stage_timing {path} {
    set channel [open $path w]
    foreach corner $::corners {
        foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
            lassign [group_slack $clock $corner setup] setup_wns setup_tns
            lassign [group_slack $clock $corner hold] hold_wns hold_tns
            set line [format "timing %-8s %-14s setup_wns %s setup_tns %.3f hold_wns %s hold_tns %.3f" \
                $clock $corner $setup_wns $setup_tns $hold_wns $hold_tns]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}

# Register latency (least, mean, largest), their spread, and each macro
# clock pin's latency against the register mean. Returns the clock-tree
# bounds that the slow corner breaks.
proc report_stage_clocks {path} {
    set faults {}
    set channel [open $path w]
    set macro_pins [lmap iterm [macro_clock_iterms] {get_pins [$iterm getName]}]
    foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
        set found [::clock_arrival::sinks $clock]
        foreach corner $::corners {
            if {![dict exists $found $corner]} continue
            set latencies [dict values [dict get $found $corner]]
            set least [tcl::mathfunc::min {*}$latencies]
            set most [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set line [format "clock %-8s %-14s registers %d latency_min %.3f latency_mean %.3f latency_max %.3f spread %.3f" \
                $clock $corner [llength $latencies] $least $mean $most [expr {$most - $least}]]
            puts $line
            puts $channel $line
            set judged [expr {$corner eq $::setup_corner}]
            if {$judged && $mean > $::cts_max_insertion} {
                lappend faults [format "%s insertion delay %.3f ns" $clock $mean]
            }
            if {$judged && $most - $least > $::cts_max_spread} {
                lappend faults [format "%s register spread %.3f ns" $clock [expr {$most - $least}]]
            }
            foreach pin $macro_pins {
                set arrival [macro_clock_arrival $pin $corner $clock]
                if {$arrival eq ""} continue
                set offset [expr {$arrival - $mean}]
                set line [format "macro %-8s %-14s %s latency %.3f from_mean %+.3f" \
                    $clock $corner [get_full_name $pin] $arrival $offset]
                puts $line
                puts $channel $line
                if {$judged && abs($offset) > $::cts_max_macro_offset} {
                    lappend faults [format "%s %s offset %+.3f ns" $clock [get_full_name $pin] $offset]
                }
            }
        }
    }
    foreach corner $::corners {
        with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 3]
        puts $channel $skew
    }
    close $channel
    return $faults
}
