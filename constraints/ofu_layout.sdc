# ============================================================================
# ofu_layout.sdc             reset budget of the layout stages
# ============================================================================

# Read by placement and every later stage after ofu.sdc, in its flow mode
# only. Synthesis and sign-off never read it.
set layout_flow [expr {![info exists ::env(OFU_MODE)] && ![info exists ::OFU_MODE]}]
if {([info exists ::env(OFU_GRADE)] && $::env(OFU_GRADE) eq "60fps")
    || ([info exists ::OFU_GRADE] && $::OFU_GRADE eq "60fps")} {
    set layout_bound 11.1
} else {
    set layout_bound 10.3
}

# ----------------------------------------------------------------------------
# Reset bypass
# ----------------------------------------------------------------------------

# ofu.sdc holds test_mode at 0 in the flow, so no stage ever timed the
# shift path from the reset pins through the bypass and the reset tree.
# Placement's repair then rebuilt that tree for area, and sign-off read the
# path 0.5 to 1.9 ns inside its bound on release 1.7's draws (run r155).
# The bypass is freed here, and test_mode's own paths, static in both
# modes, are cut. The layout works both reset pins to the budget of
# section 4.2 of the design specification, 3.0 ns inside the bound.
if {$layout_flow} {
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    set_max_delay [expr {$layout_bound - 3.0}] -ignore_clock_latency -from [get_ports {rst_pix_n rst_fab_n}]
}
