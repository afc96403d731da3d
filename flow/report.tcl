# ============================================================================
# report.tcl                 timing and congestion after placement
# ============================================================================

proc clock_slack_summary {title} {
    puts $title
    puts [format "  %-10s %10s %12s %10s %10s %8s" clock "WNS (ns)" "TNS (ns)" endpoints "limit" result]
    foreach {clock limit} $::wns_limit {
        set worst [find_timing_paths -path_group $clock -group_path_count 1]
        if {[llength $worst] == 0} {
            error "report: no path of $clock is timed"
        }
        set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
        set failing [find_timing_paths -path_group $clock -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach path_end $failing {
            set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
        }
        set result [expr {$wns >= $limit ? "met" : "missed"}]
        puts [format "  %-10s %10.3f %12.3f %10d %10.2f %8s" $clock $wns $tns [llength $failing] $limit $result]
    }
}

# ----------------------------------------------------------------------------
# Timing on placement estimates
# ----------------------------------------------------------------------------

# The flow's constraints leave scan_en free so that shift paths get hold
# repair, and its unbuffered fan-out of 9,400 flops then sets the worst
# clk_pix path. The functional mode holds scan_en at 0, so the reports
# are taken in it; the database is already written.
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
clock_slack_summary "Setup at $slow_corner, placement parasitics, derates of the SDC"
foreach {clock limit} $wns_limit {
    report_checks -path_delay max -path_group $clock -group_path_count $report_paths \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        > [file join $stage_dir timing_$clock.rpt]
    report_checks -path_delay max -path_group $clock -format end -group_path_count 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $stage_dir electrical.rpt]
report_design_area

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# The router writes the report only when it finds overflow
file delete -force [file join $stage_dir congestion.rpt]
set start_time [clock seconds]
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $stage_dir congestion.rpt]
puts "Global route: [expr {[clock seconds] - $start_time}] s"

estimate_parasitics -global_routing
clock_slack_summary "Setup at $slow_corner, global-route parasitics"
