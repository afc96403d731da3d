# ============================================================================
# cts.tcl                    clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

file mkdir $stage_dir
open_stage [setting IN_DB $results_dir/place/$design.odb] 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The SRAM clock pins stay on the clk_pix net, so the builder balances them
# with the register leaves; the clock report gives each pin's offset from the
# register mean. Clock gates are part of the tree, each with its own subtree.
set_placement_padding -masters [lindex $tech(tie_high) 0] -left $conb_padding -right $conb_padding

clock_tree_synthesis \
    -root_buf                     [lindex $tech(clock_root) 0] \
    -buf_list                     $tech(clock_buffer) \
    -max_skew                     $cts_max_skew \
    -sink_clustering_size         $cts_sink_cluster_size \
    -sink_clustering_max_diameter $cts_sink_diameter \
    -apply_ndr                    $cts_ndr

detailed_placement
report_cts -out_file $stage_dir/cts_tree.rpt

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of each clock, which only exists
# once the tree does.
clock_tree_built
estimate_parasitics -placement

report_stage_timing $stage_dir/cts_timing_tree.rpt
report_stage_clocks $stage_dir/cts_clocks_tree.rpt

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# scan_en gets its buffer tree here from the load and slew limits. Timing
# repair resizes cells down and can break a limit again, so the limits are
# repaired once more at the end.
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
run_hook cts_repair

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports and outputs
# ----------------------------------------------------------------------------

report_stage_timing $stage_dir/cts_timing.rpt
set faults [report_stage_clocks $stage_dir/cts_clocks.rpt]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

if {[llength $faults]} {
    puts "clock tree out of bounds:\n  [join $faults "\n  "]"
    exit 1
}
