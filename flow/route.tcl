# ============================================================================
# route.tcl                  global route, antennas, detailed route
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

# ROUTE_STEPS picks "global", "detail" or both; detail alone starts from the
# saved global-route database.
set steps [setting ROUTE_STEPS {global detail}]
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

if {"global" in $steps} {
    open_stage [setting IN_DB $results_dir/cts/$design.odb]

    foreach {layer adjustment} $grt_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_placement_padding -masters [lindex $tech(tie_high) 0] -left $conb_padding -right $conb_padding

    # The route is kept even with overflow, so that its congestion map can be
    # read; the gate below stops the stage then.
    file delete $stage_dir/congestion.rpt
    global_route \
        -congestion_iterations  $grt_overflow_iterations \
        -congestion_report_file $stage_dir/congestion.rpt \
        -allow_congestion \
        -verbose

    read_budgets {estimate_parasitics -global_routing}
    report_stage_timing $stage_dir/grt_timing_routed.rpt

    # Repair on global-route parasitics. Slew and load limits stay with the
    # clock-tree stage: repair_design here buffered 2,178 nets of this block,
    # and the route then overflowed on 30 % of the die.
    global_route -start_incremental
    repair_case_port_nets
    repair_timing -setup -setup_margin $grt_setup_margin
    repair_hold $grt_hold_margin
    run_hook route_global
    detailed_placement
    global_route -end_incremental

    # Antennas
    repair_antennas [lindex $tech(diode) 0] \
        -iterations 5 -ratio_margin $antenna_margin
    check_placement -verbose

    estimate_parasitics -global_routing
    record_hold_step global hold_global
    report_stage_timing $stage_dir/grt_timing.rpt
    report_stage_clocks $stage_dir/grt_clocks.rpt
    report_design_area

    write_db $stage_dir/${design}_grt.odb
    write_def $stage_dir/${design}_grt.def

    # Detailed routing only starts with the overflow within its limit and
    # setup within reach. The congestion report is only written when some
    # gcell overflows.
    set overflow 0
    if {[file exists $stage_dir/congestion.rpt]} {
        set overflow [count_markers $stage_dir/congestion.rpt]
    }
    set worst ""
    foreach clock [all_clocks] {
        set slack [lindex [group_slack [get_name $clock] $setup_corner setup] 0]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no setup path timed at $setup_corner"
    }
    set channel [open $stage_dir/grt_gate.rpt w]
    puts $channel [format "overflowed_gcells %d\noverflow_limit %d\nworst_setup_slack %.3f\nlimit %.3f" \
        $overflow $grt_overflow_limit $worst [expr {-$grt_repair_limit_ns}]]
    close $channel
    if {$overflow > $grt_overflow_limit || $worst < -$grt_repair_limit_ns} {
        puts "global route gate failed: $overflow overflowed gcells, worst setup slack [format %.3f $worst] ns"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

if {"detail" in $steps} {
    if {"global" ni $steps} {
        open_stage $stage_dir/${design}_grt.odb
    }
    set_thread_count $drt_threads
    lassign [split $signal_layers -] bottom_layer top_layer

    detailed_route \
        -output_drc           $stage_dir/drc.rpt \
        -droute_end_iter      $drt_iterations \
        -droute_time_limit    $drt_time_limit \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -verbose              1
    run_hook route_detail

    # Antennas on the detailed routes, bridges first, then diodes at the
    # gates that remain
    repair_antennas [lindex $tech(diode) 0] -jumper_only -ratio_margin $drt_antenna_margin
    repair_antennas [lindex $tech(diode) 0] -diode_only -ratio_margin $drt_antenna_margin
    detailed_route \
        -output_drc           $stage_dir/drc_antenna.rpt \
        -droute_end_iter      $drt_iterations \
        -droute_time_limit    $drt_time_limit \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -verbose              1

    # The database goes out before extraction, which drops the router's
    # patches.
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def

    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    detailed_route -check_only -output_drc $stage_dir/drc_check.rpt
    set markers [count_markers $stage_dir/drc_check.rpt]

    extract_corners $stage_dir
    record_hold_step detail hold_detail
    report_stage_timing $stage_dir/route_timing.rpt
    report_stage_clocks $stage_dir/route_clocks.rpt

    set channel [open $stage_dir/route_result.rpt w]
    puts $channel [format "router_markers     %d\nantenna_violations %d" $markers $antennas]
    close $channel

    # A route that ends with markers is kept for reading but stops the flow.
    if {$markers > 0 || $antennas > 0} {
        puts "detailed route: $markers router markers, $antennas antenna violations"
        exit 1
    }
}
