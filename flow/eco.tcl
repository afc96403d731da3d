# ============================================================================
# eco.tcl                    timing repair round on the routed block
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

set source_dir [setting ECO_FROM $results_dir/finish]
file mkdir $stage_dir
set_thread_count $drt_threads

open_stage $source_dir/$design.odb
read_budgets [list read_corner_spefs $source_dir]
report_stage_timing $stage_dir/eco_timing_before.rpt
record_hold_step start

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changes and their wires
# ----------------------------------------------------------------------------

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Legalises the cells that are new or resized since the snapshot and
# routes the nets on them again. Only those cells may move: the others are
# locked while the placer legalises, and released again after. Filler may
# close the tie cells' padding afterwards, so it is set only around this
# legalisation.
proc place_and_route_changes {snapshot} {
    global tech conb_padding stage_dir drt_iterations drt_time_limit bottom_layer top_layer
    set changed {}
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set tie_cell [lindex $tech(tie_high) 0]
    set_placement_padding -masters $tie_cell -left $conb_padding -right $conb_padding
    detailed_placement
    set_placement_padding -masters $tie_cell -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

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
    global_route -end_incremental

    if {[llength $changed]} {
        detailed_route \
            -output_drc           $stage_dir/drc_route.rpt \
            -droute_end_iter      $drt_iterations \
            -droute_time_limit    $drt_time_limit \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer    $top_layer \
            -verbose              1
    }
    list [llength $changed] [dict size $touched]
}

lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

clear_rows
set before [cell_snapshot]
global_route -start_incremental

# Every input reaches logic through a buffer of its own. On the square
# outline the placement stage left rst_fab_n on its reset synchronizer's
# pins (run r149), which sign-off's port rule fails, so such loads get a
# port buffer here and are placed and routed with the ECO's other cells.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$term getName] in {clk_pix clk_fab test_mode}} {
        continue
    }
    set logic_pins {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf|diode)} [$master getName]]} {
            lappend logic_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {[llength $logic_pins] > 0} {
        insert_buffer -buffer_cell $tech(port_buffer) -load_pins $logic_pins -buffer_name input_port
        puts "eco: port buffer added on [$term getName] before [llength $logic_pins] pins"
    }
}

# Slew on the extracted wires: the routed block of run r25 had 93 pins over
# the 0.5 ns limit at the slow corner, most behind long nets and antenna
# diodes. On an early trial without setup margin this repair cost 1.2 ns of
# clk_pix slack, so setup is repaired again after it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
record_hold_step repair

# Hold buffers on long scan paths leave some pins over the slew limit (run
# r26: 15 pins, up to 1.02 ns at a FIFO entry's scan input). A second slew
# round here strung buffers along the FIFO's read path and cost clk_fab
# 1.2 ns that setup repair did not win back (run r27), so it is not run.
run_hook eco_repair

lassign [place_and_route_changes $before] changed_cells routed_nets
puts "eco: $changed_cells cells new, resized or moved, $routed_nets nets routed again"
record_hold_step changes_routed

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The router's check divides a wire's area by the gate area of the whole
# net, and sign-off by that of each pin, so a net with several gates reads
# lower in the router. On the two nets that sign-off flagged in run r38 the
# readings differ by 3.7 (1,035.62 against 3,866.97 on net15130), so the
# repair works well inside each limit, as on the detailed routes. Most
# diodes are in place from there, so this round serves the nets that the
# ECO changed. Bridges come first, then diodes at the gates that remain.
proc repair_and_route_antennas {} {
    global tech drt_antenna_margin stage_dir drt_iterations drt_time_limit bottom_layer top_layer
    repair_antennas [lindex $tech(diode) 0] -jumper_only -ratio_margin $drt_antenna_margin
    repair_antennas [lindex $tech(diode) 0] -diode_only -ratio_margin $drt_antenna_margin
    detailed_route \
        -output_drc           $stage_dir/drc_antenna.rpt \
        -droute_end_iter      $drt_iterations \
        -droute_time_limit    $drt_time_limit \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -verbose              1
}
repair_and_route_antennas
record_hold_step antennas

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Slew on the extracted wires after hold repair, with the ECO's diodes in
# place. Its hold buffers drive long scan hops, and a few functional nets
# are rerouted longer than estimated (run r38: 75 pins over at
# ss_100C_1v60, up to 0.93 ns). Diodes added after this repair took a pin
# to 0.5051 ns at sign-off on draw 3 of run r80.
run_hook eco_routed
record_hold_step routed_repair

# ----------------------------------------------------------------------------
# Last passes on the extracted wires
# ----------------------------------------------------------------------------

# Slew, and the case ports' nets with their case values lifted, once more
# where either is over its margin. The routed repair ends with pins over
# its own margin (21 pins over 0.40 ns on draw 3 of run r85, one of which
# read 0.5051 ns at sign-off behind four diodes), and it sees no slew on
# the case ports' nets, where a buffer added at global route can route long
# (draw 1 of run r76: test_mode at 0.787 ns). Hold is repaired in the pass
# as well: without it, draw 5 of run r88 ended at -0.0658 ns at
# ff_n40C_1v95, where the routed repair had left +0.039 ns. One pass is
# made: further passes on draw 1, which crowds its upper row channel, cost
# it up to 7.1 ns of clk_pix slack (runs r81 and r82).
extract_corners $stage_dir
record_hold_step routed_repair_extracted
lassign [case_port_slews] case_worst case_target
set limit [sta::max_slew_check_limit]
set worst [expr {$limit - [sta::max_slew_check_slack]}]
set target [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}]
puts [format "eco: worst slew %.3f ns against %.3f ns, case port nets %.3f ns against %.3f ns" \
    $worst $target $case_worst $case_target]
if {$worst > $target || $case_worst > $case_target} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    repair_case_port_nets
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold $eco_hold_margin
    lassign [place_and_route_changes $snapshot] pass_cells pass_nets
    puts "eco: last pass, $pass_cells cells, $pass_nets nets routed again"
    record_hold_step last_pass
    if {[check_antennas] > 0} {
        repair_and_route_antennas
    }
}

# ----------------------------------------------------------------------------
# Clock leaves at the typical corner
# ----------------------------------------------------------------------------

# Sign-off holds every register clock pin to 150 ps at each corner, and the
# repairs above leave clock nets alone. On draw 1 of run r107 a FIFO
# entry's leaf, a clkbuf_8 with 21 antenna diodes on 190 um of wire, read
# 166 ps at tt_025C_1v80. Each leaf whose registers read over the target
# there has its buffer sized to the largest clock buffer.
extract_corners $stage_dir
record_hold_step last_pass_extracted
set_max_transition $eco_clock_slew_target -clock_path [all_clocks]
with_output_to_variable slews [list report_check_types -max_slew -corner $eco_clock_slew_corner \
    -violators -digits 4]
set largest_clock_buffer [lindex $tech(clock_buffer) end]
set leaves [dict create]
foreach line [split $slews \n] {
    if {![regexp {^(\S+)/CLK\s} $line -> register]} continue
    set driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $register/CLK]] \
        -filter "direction==output"]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {$master in $tech(clock_buffer) && $master ne $largest_clock_buffer} {
        dict set leaves $leaf 1
    }
}
set_max_transition 1.5 -clock_path [all_clocks]
puts "eco: [dict size $leaves] clock leaves over $eco_clock_slew_target ns at $eco_clock_slew_corner"
if {[dict size $leaves]} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    foreach leaf [dict keys $leaves] {
        puts "eco: clock leaf $leaf sized to $largest_clock_buffer"
        replace_cell $leaf $largest_clock_buffer
    }
    lassign [place_and_route_changes $snapshot] pass_cells pass_nets
    puts "eco: clock leaves, $pass_cells cells, $pass_nets nets routed again"
    record_hold_step leaves
}

# Tree nets at the slow corner
#
# The builder can string leaves along a channel from one buffer. On draw 2
# of run r116 a FIFO entry's gated tree ran six leaves over 1 mm of the
# south channel from one clkbuf_16, and their inputs read up to 0.547 ns at
# ss_100C_1v60 at sign-off, over the 0.5 ns limit. Placement parasitics put
# them near 0.3 ns, so the tree stage cannot see them, and sign-off and this
# extraction differ by 0.03 to 0.07 ns either way on such nets (run r120).
# Each clock buffer whose input reads over the target here has its driver
# sized to the largest clock buffer, and a driver that is already the
# largest gets one more at the centroid of those loads to drive them. Hold
# is repaired after the split. A 400 um limit on every wire of the tree,
# or a slew aim of 0.35 ns for the tree builder, cured the nets but took
# global route from 18 to 47 and 48 gcells (runs r118 and r122).
extract_corners $stage_dir
record_hold_step leaves_extracted
set tree_target [expr {$limit * $eco_tree_slew_share}]
set_max_transition $tree_target -clock_path [all_clocks]
with_output_to_variable slews [list report_check_types -max_slew -corner $setup_corner \
    -violators -digits 4]
set_max_transition 1.5 -clock_path [all_clocks]
set parents [dict create]
set far [dict create]
foreach line [split $slews \n] {
    if {![regexp {^(\S+)/A\s} $line -> buffer]} continue
    set cell [get_cells -quiet $buffer]
    if {$cell eq "" || [get_property $cell ref_name] ni $tech(clock_buffer)} continue
    set net [get_nets -of_objects [sta::find_pin $buffer/A]]
    set parent [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    if {[get_property $parent ref_name] ni $tech(clock_buffer)} continue
    if {[get_property $parent ref_name] ne $largest_clock_buffer} {
        dict set parents [get_full_name $parent] 1
    } else {
        dict lappend far [get_full_name $net] $buffer/A
    }
}
puts "eco: [dict size $parents] clock buffers sized, [dict size $far] tree nets split, for inputs over [format %.3f $tree_target] ns at $setup_corner"
if {[dict size $parents] || [dict size $far]} {
    set snapshot [cell_snapshot]
    global_route -start_incremental
    foreach parent [dict keys $parents] {
        puts "eco: clock buffer $parent sized to $largest_clock_buffer"
        replace_cell $parent $largest_clock_buffer
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {net loads} $far {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [[[ord::get_db_block] findInst [file dirname $load]] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set location [list [expr {$sum_x / [llength $loads] / $unit}] [expr {$sum_y / [llength $loads] / $unit}]]
        insert_buffer -buffer_cell $largest_clock_buffer -load_pins [get_pins $loads] \
            -location $location -buffer_name clkbuf_far -net_name clknet_far
        puts "eco: [llength $loads] loads of $net behind a new $largest_clock_buffer"
    }
    repair_hold $eco_hold_margin
    lassign [place_and_route_changes $snapshot] pass_cells pass_nets
    puts "eco: tree nets, $pass_cells cells, $pass_nets nets routed again"
    record_hold_step tree_nets
}

# ----------------------------------------------------------------------------
# Hold on the final extraction
# ----------------------------------------------------------------------------

# The clock leaf and tree net steps above move clock arrivals after the
# first hold repair, and took up to 26 ps of hold from a scan hop on
# release 1.8's draws (run r167). Hold is repaired once more on the block's
# own extraction, which equals sign-off's, and the stage fails below on any
# end under eco_hold_floor.
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    extract_corners $stage_dir
    set worst [worst_hold_slack]
    puts [format "eco: worst hold %.4f ns before final hold round %d" $worst $round]
    if {$worst >= $eco_hold_floor + 0.5 * ($eco_hold_margin - $eco_hold_floor)} break
    set snapshot [cell_snapshot]
    global_route -start_incremental
    repair_hold $eco_hold_margin
    lassign [place_and_route_changes $snapshot] pass_cells pass_nets
    puts "eco: final hold round $round, $pass_cells cells, $pass_nets nets routed again"
    if {!$pass_cells} break
    if {[check_antennas] > 0} {
        repair_and_route_antennas
    }
    record_hold_step final_hold_$round
}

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
record_hold_step final
report_stage_timing $stage_dir/eco_timing.rpt
report_stage_clocks $stage_dir/eco_clocks.rpt
set final_hold [worst_hold_slack]
set floor_misses [hold_floor_misses $eco_hold_floor]
puts [format "eco: worst hold %.4f ns at the end, %d ends under the floor of %.4f ns" \
    $final_hold [llength $floor_misses] $eco_hold_floor]
set channel [open $stage_dir/hold_floor.rpt w]
foreach miss $floor_misses {
    puts $channel [join $miss]
}
close $channel

# Whole stage against the routed block it started from: the first round
# above, the rounds of the routed repair and the antenna repair, fill left
# out
set stage_new 0
set stage_resized 0
set stage_moved 0
set stage_diodes 0
set diode_master [lindex $tech(diode) 0]
set now_names [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILL_* $name]} continue
    dict set now_names $name 1
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        if {$master eq $diode_master} {
            incr stage_diodes
        } else {
            incr stage_new
        }
        continue
    }
    lassign [dict get $before $name] old_master old_location
    if {$old_master ne $master} {
        incr stage_resized
    } elseif {$old_location ne [$inst getLocation]} {
        incr stage_moved
    }
}
set stage_removed 0
dict for {name record} $before {
    if {![dict exists $now_names $name]} {
        incr stage_removed
    }
}

set channel [open $stage_dir/eco_result.rpt w]
puts $channel [format "changed_cells      %d\nrouted_nets        %d\nrouter_markers     %d\nantenna_violations %d" \
    $changed_cells $routed_nets $markers $antennas]
puts $channel [format "stage_new          %d\nstage_resized      %d\nstage_moved        %d\nstage_removed      %d\nstage_diodes       %d\nstage_changed      %d" \
    $stage_new $stage_resized $stage_moved $stage_removed $stage_diodes \
    [expr {$stage_new + $stage_resized + $stage_moved + $stage_removed}]]
puts $channel [format "worst_hold         %.4f" $final_hold]
close $channel

if {$markers > 0 || $antennas > 0} {
    puts "eco: $markers router markers, $antennas antenna violations"
    exit 1
}
if {[llength $floor_misses]} {
    puts "eco: hold under the floor, see hold_floor.rpt"
    exit 1
}
