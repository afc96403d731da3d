# ============================================================================
# place.tcl                  placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $results_dir floorplan ofu.odb]
foreach sdc $sdc_files {
    read_sdc $sdc
}

set block [ord::get_db_block]

source $layer_rc_max
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side
set tie_master [lindex $tie_low_cell 0]
set_placement_padding -masters $tie_master -left $tie_padding_sites -right $tie_padding_sites

set stage_dir [file join $results_dir place]
file mkdir $stage_dir

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set start_time [clock seconds]
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "Global placement: [expr {[clock seconds] - $start_time}] s"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Ties and repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation $tie_separation [join $tie_low_cell /]
repair_tie_fanout -separation $tie_separation [join $tie_high_cell /]
global_connect

estimate_parasitics -placement
repair_design
global_connect

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -report_file_name [file join $stage_dir check_placement.rpt]
global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
    error "place: the constraints leave endpoints or registers untimed"
}
puts "Placement total: [expr {[clock seconds] - $start_time}] s"

write_db  [file join $stage_dir ofu.odb]
write_def [file join $stage_dir ofu.def]
write_verilog [file join $stage_dir ofu.v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

source [file join $flow_dir report.tcl]
