# ============================================================================
# finish.tcl                 decap, filler, final database and checks
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

file mkdir $stage_dir
open_stage [setting IN_DB $results_dir/route/$design.odb]

# ----------------------------------------------------------------------------
# Decap and filler
# ----------------------------------------------------------------------------

fill_rows
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database and netlists
# ----------------------------------------------------------------------------

# Everything is written before extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [physical_only_cells] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers [count_markers $stage_dir/drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_corners $stage_dir
record_hold_step finish hold_finish
report_stage_timing $stage_dir/finish_timing.rpt
report_stage_clocks $stage_dir/finish_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

set channel [open $stage_dir/finish_result.rpt w]
puts $channel [format "router_markers     %d\nantenna_violations %d" $markers $antennas]
close $channel

if {$markers > 0 || $antennas > 0} {
    puts "finish: $markers router markers, $antennas antenna violations"
    exit 1
}
