# ============================================================================
# eco.tcl                    timing repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

set source_dir [setting ECO_FROM $results_dir/finish]
file mkdir $stage_dir
set_thread_count $drt_threads

open_stage $source_dir/$design.odb
foreach corner $corners {
    read_spef -corner $corner $source_dir/${design}_$corner.spef
}
report_stage_timing $stage_dir/eco_timing_before.rpt

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement before the round
# ----------------------------------------------------------------------------

clear_rows

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental

# Slew on the extracted wires: the routed block of run r25 had 93 pins over
# the 0.5 ns limit at the slow corner, most behind long nets and antenna
# diodes. test_mode, which crosses the die under case analysis, is repaired
# too (run r29: 0.90 ns at the reset synchronizer's bypass). On an early trial without setup margin this repair cost 1.2 ns of
# clk_pix slack, so setup is repaired again after it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin -case_ports
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

# Hold buffers on long scan paths leave some pins over the slew limit (run
# r26: 15 pins, up to 1.02 ns at a FIFO entry's scan input). A second slew
# round here strung buffers along the FIFO's read path and cost clk_fab
# 1.2 ns that setup repair did not win back (run r27), so it is not run.
run_hook eco_repair

# Only new and resized cells may move: the others are locked while the
# placer legalises, and released again after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Filler may close the tie cells' padding afterwards, so it is set only
# around this legalisation.
set tie_cell [lindex $tech(tie_high) 0]
set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
detailed_placement
set_placement_padding -masters $tie_cell -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new, resized or moved"

# Wires of every net on a changed cell are routed again.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -output_drc           $stage_dir/drc_route.rpt \
    -droute_end_iter      $drt_iterations \
    -droute_time_limit    $drt_time_limit \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1

# Slew on the extracted wires after hold repair. Its hold buffers drive long
# scan hops, and a few functional nets are rerouted longer than estimated
# (run r38: 75 pins over at ss_100C_1v60, up to 0.93 ns).
run_hook eco_routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router's check divides a wire's area by the gate area of the whole
# net, and sign-off by that of each pin, so a net with several gates reads
# lower in the router. On the two nets that sign-off flagged in run r38 the
# readings differ by 3.7 (1,035.62 against 3,866.97 on net15130), so the
# repair works to 25% of each limit. Bridges come first, then diodes at the
# gates that remain.
repair_antennas [lindex $tech(diode) 0] -jumper_only -ratio_margin $eco_antenna_margin
repair_antennas [lindex $tech(diode) 0] -diode_only -ratio_margin $eco_antenna_margin
detailed_route \
    -output_drc           $stage_dir/drc_antenna.rpt \
    -droute_end_iter      $drt_iterations \
    -droute_time_limit    $drt_time_limit \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose              1

fill_rows
global_connect
check_placement -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [physical_only_cells] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Checks and extracted timing
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers [count_markers $stage_dir/drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

extract_corners $stage_dir
report_stage_timing $stage_dir/eco_timing.rpt
report_stage_clocks $stage_dir/eco_clocks.rpt

set channel [open $stage_dir/eco_result.rpt w]
puts $channel [format "changed_cells      %d\nrouted_nets        %d\nrouter_markers     %d\nantenna_violations %d" \
    [llength $changed] [dict size $touched] $markers $antennas]
close $channel

if {$markers > 0 || $antennas > 0} {
    puts "eco: $markers router markers, $antennas antenna violations"
    exit 1
}
