# ============================================================================
# change.tcl                 zero-rule ECO on the routed block
# ============================================================================

source [file join [file dirname [info script]] .. .. flow settings_back.tcl]

set start_dir [setting ZR_START $results_dir/eco]
set chains_in [setting ZR_CHAINS $results_dir/place/chains.txt]
file mkdir $stage_dir
set_thread_count $drt_threads

open_stage $start_dir/$design.odb
foreach corner $corners {
    read_spef -corner $corner $start_dir/${design}_$corner.spef
}
report_stage_timing $stage_dir/timing_before.rpt

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer

# ----------------------------------------------------------------------------
# Objects by query
# ----------------------------------------------------------------------------

proc instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "change: no instance $name"
    }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[instance $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "change: $name/$pin has no net"
    }
    return [$iterm getNet]
}

# Output of a register, by its RTL name
proc register_q {name} {
    pin_net $name Q
}

proc head_bit {bit} {
    register_q "u_ingress.head_data\[$bit\]\$_DFF_PN0_"
}

set touched [dict create]
set new_cells {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A cell of the change: MASTER, NAME, {PIN NET ...}. The output net is new
# and takes the name, or NET_NAME, and a gate is named u_NAME, because a
# netlist may not give a wire and a cell one name.
proc add_cell {master name connections output {net_name ""}} {
    set cell_name [expr {$net_name eq "" ? "u_$name" : $name}]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $cell_name]
    if {$inst eq "NULL"} {
        error "change: cannot create $name ($master)"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    if {$net_name eq ""} {
        set net_name $name
    }
    set net [odb::dbNet_create [ord::get_db_block] $net_name]
    [$inst findITerm $output] connect $net
    touch $net
    lappend ::new_cells $inst
    return $net
}

# Moves a register's D pin to a new net
proc move_d {register net} {
    set iterm [[instance $register] findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

set cell_prefix sky130_fd_sc_hd__

# The router follows every edit from here on
global_route -start_incremental

# ----------------------------------------------------------------------------
# Rule register
# ----------------------------------------------------------------------------

# The rule register sits ahead of u_ingress.pass in its chain and on its
# gated clock, reset and scan enable, so the shift path stays on one leaf.
set neighbour "u_ingress.pass\$_DFF_PN0_"
set rule_name "u_ingress.zero_rule\$_DFF_PN0_"

set load [add_cell ${cell_prefix}and2_1 zero_rule_load \
    [list A [register_q "u_ingress.config_ok\$_DFF_PN0_"] B [head_bit 31]] X]

set scan_before [pin_net $neighbour SCD]
set rule [add_cell ${cell_prefix}sdfrtp_1 $rule_name \
    [list D $load CLK [pin_net $neighbour CLK] RESET_B [pin_net $neighbour RESET_B] \
         SCE [pin_net $neighbour SCE] SCD $scan_before] Q u_ingress.zero_rule]
set neighbour_scan [[instance $neighbour] findITerm SCD]
$neighbour_scan disconnect
$neighbour_scan connect $rule

# ----------------------------------------------------------------------------
# Valid bit into the window
# ----------------------------------------------------------------------------

set low [add_cell ${cell_prefix}nor4_1 zero_rule_bits_3_0 \
    [list A [head_bit 0] B [head_bit 1] C [head_bit 2] D [head_bit 3]] Y]
set middle [add_cell ${cell_prefix}nor4_1 zero_rule_bits_7_4 \
    [list A [head_bit 4] B [head_bit 5] C [head_bit 6] D [head_bit 7]] Y]
set high [add_cell ${cell_prefix}nor3_1 zero_rule_bits_10_8 \
    [list A [head_bit 8] B [head_bit 9] C [head_bit 10]] Y]
set hole [add_cell ${cell_prefix}and4_1 zero_rule_hole \
    [list A $rule B $low C $middle D $high] X]

set entry "u_window.g_slot\[64\].data\[11\]\$_DFF_P_"
set valid [add_cell ${cell_prefix}and2b_1 zero_rule_valid \
    [list A_N $hole B [pin_net $entry D]] X]
move_d $entry $valid

# ----------------------------------------------------------------------------
# No pass one under a rule change
# ----------------------------------------------------------------------------

set status_issue [pin_net "u_gather.gather_status\$_DFF_PN0_" D]

set differs [add_cell ${cell_prefix}xor2_1 zero_rule_differs \
    [list A $rule B [head_bit 31]] X]
set pass_one [add_cell ${cell_prefix}and4b_1 zero_rule_pass_one \
    [list A_N [register_q "u_ingress.pass\$_DFF_PN0_"] \
          B   [register_q "u_ingress.configured\$_DFF_PN0_"] \
          C   [register_q "u_ingress.flag_complete\$_DFF_PN0_"] \
          D   [register_q "u_ingress.config_same_size\$_DFF_PN0_"]] X]
set pass_two [add_cell ${cell_prefix}and4_1 zero_rule_pass_two \
    [list A $status_issue B [register_q "u_ingress.config_ok\$_DFF_PN0_"] \
          C [head_bit 30] D $differs] X]

set flag "u_gather.gather_flags\[7\]\$_DFF_PN0_"
set no_pass_one [add_cell ${cell_prefix}a21o_1 zero_rule_no_pass_one \
    [list A1 $pass_one A2 $pass_two B1 [pin_net $flag D]] X]
move_d $flag $no_pass_one

# ----------------------------------------------------------------------------
# Rule to status bit 94
# ----------------------------------------------------------------------------

set token "u_gather.gather_pixel\[8\]\$_DFF_PN0_"
set token_rule [add_cell ${cell_prefix}a21o_1 zero_rule_token \
    [list A1 $status_issue A2 $rule B1 [pin_net $token D]] X]
move_d $token $token_rule

set info "u_select.info_1\[8\]\$_DFF_PN0_"
set info_rule [add_cell ${cell_prefix}a21o_1 zero_rule_info \
    [list A1 [register_q "u_gather.tok_status\$_DFF_PN0_"] \
          A2 [register_q "u_gather.tok_pixel\[8\]\$_DFF_PN0_"] B1 [pin_net $info D]] X]
move_d $info $info_rule

set word "u_egress.fifo_data\[94\]\$_DFF_PN0_"
set word_rule [add_cell ${cell_prefix}a21o_1 zero_rule_status_bit \
    [list A1 [register_q "u_refine.fill_status\$_DFF_PN0_"] \
          A2 [register_q "u_refine.fill_info\[8\]\$_DFF_PN0_"] B1 [pin_net $word D]] X]
move_d $word $word_rule

puts "change: [llength $new_cells] cells, [dict size $touched] nets"

# ----------------------------------------------------------------------------
# Placement in filler and decap
# ----------------------------------------------------------------------------

# Each new cell goes into the nearest run of filler and decap, next to the
# mean of the cells that drive its inputs and load its output, and only the
# filler and decap under it is removed. A run that ends at a tie cell keeps
# one site clear of it, because the tie cell breaks npc.2 when it abuts some
# cells.
set fill_masters [concat $tech(decap) $tech(fill)]
set tie_master [lindex $tech(tie_high) 0]

proc is_fill {inst} {
    expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}
}

set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list $row [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

# Placed cells of each row, {x_start x_end instance}, the cells in SKIP
# left out
proc index_rows {{skip {}}} {
    set ::row_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        if {$inst in $skip} continue
        set box [$inst getBBox]
        dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
index_rows

proc fill_runs {y} {
    set runs {}
    set run {}
    set previous NULL
    foreach cell [lsort -integer -index 0 [dict get $::row_cells $y]] {
        lassign $cell x1 x2 inst
        if {[is_fill $inst]} {
            if {[llength $run] && [lindex $run 1] == $x1} {
                lset run 1 $x2
                lset run 2 [concat [lindex $run 2] [list $inst]]
            } else {
                if {[llength $run]} { lappend runs $run }
                set run [list $x1 $x2 [list $inst] $previous]
            }
        } else {
            if {[llength $run]} {
                lappend run $inst
                lappend runs $run
                set run {}
            }
        }
        set previous $inst
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

proc cell_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean of the placed cells that drive the new cell's inputs and load its
# output; clock, reset and scan-enable nets are left out.
proc target_of {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B SCE SCD}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[$other_inst getPlacementStatus] eq "NONE"} continue
            if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
            lassign [cell_center $other_inst] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        error "change: [$inst getName] has no placed neighbour"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set removed_fill {}
set search [expr {60 * $unit}]

proc place_in_fill {inst target} {
    global rows row_cells search removed_fill
    lassign $target tx ty
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set best ""
    dict for {y record} $rows {
        if {abs($y + $height / 2 - $ty) > $search} continue
        if {![dict exists $row_cells $y]} continue
        lassign $record row row_x1 row_x2 site orient
        foreach run [fill_runs $y] {
            lassign $run x1 x2 cells left right
            foreach {side neighbour} [list left $left right $right] {
                if {$neighbour ne "" && $neighbour ne "NULL" && [[$neighbour getMaster] getName] eq $::tie_master} {
                    if {$side eq "left"} { incr x1 $site } else { incr x2 -$site }
                }
            }
            if {$x2 - $x1 < $width} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {max($x1, min($x, $x2 - $width))}]
            set x [expr {$row_x1 + (($x - $row_x1 + $site - 1) / $site) * $site}]
            if {$x + $width > $x2} continue
            set cost [expr {abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient $cells]
            }
        }
    }
    if {$best eq ""} {
        error "change: no filler run for [$inst getName] within [expr {$search / $::unit}] um"
    }
    lassign $best cost x y orient cells
    set kept {}
    foreach cell [dict get $row_cells $y] {
        lassign $cell c1 c2 other
        if {[lsearch -exact $cells $other] >= 0 && $c2 > $x && $c1 < $x + $width} {
            lappend removed_fill [$other getName]
            odb::dbInst_destroy $other
        } else {
            lappend kept $cell
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    lappend kept [list [$box xMin] [$box xMax] $inst]
    dict set row_cells $y $kept
    return [expr {$cost / double($::unit)}]
}

set placement_report [open $stage_dir/placement.rpt w]
foreach inst $new_cells {
    set target [target_of $inst]
    set distance [place_in_fill $inst $target]
    lassign [cell_center $inst] x y
    puts $placement_report [format "%-32s %-28s %9.2f %9.2f %7.2f" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}] $distance]
}
close $placement_report
puts "change: [llength $removed_fill] filler and decap cells removed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

proc route_touched {} {
    global stage_dir drt_iterations drt_time_limit bottom_layer top_layer
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
    detailed_route \
        -output_drc           $stage_dir/drc_route.rpt \
        -droute_end_iter      $drt_iterations \
        -droute_time_limit    $drt_time_limit \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -verbose              1
}

route_touched
set overflow [count_markers $stage_dir/congestion.rpt]
puts "change: incremental global route, $overflow gcells over capacity"

extract_corners $stage_dir
report_stage_timing $stage_dir/timing_routed.rpt

# ----------------------------------------------------------------------------
# Repair of the changed paths
# ----------------------------------------------------------------------------

# Only the new cells may be resized, and only the changed signal nets may be
# buffered. A start cell that grew would overlap its neighbours, and the
# rule register's clock, reset and scan-enable nets gained one pin of the
# kind they already serve. Everything else is dont_touch for the repair and
# released after it.
set new_names [lmap inst $new_cells {$inst getName}]
set global_nets [lmap pin {CLK RESET_B SCE} {[[instance $rule_name] findITerm $pin] getNet}]
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $new_names || [is_fill $inst]} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $touched [$net getName]] && $net ni $global_nets} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
report_check_types -max_slew -max_capacitance -violators

proc cell_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

set before_repair [cell_snapshot]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
foreach inst $held_insts { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# The repair legalizes its buffers by moving other cells, so every start
# cell goes back to where it was, and the repair cells go into filler like
# the cells of the change. A resized cell leaves its old sites to the fill
# at the end.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name] || $inst in $repaired} continue
    lassign [dict get $locations $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "change: $restored cells moved by the repair put back"
index_rows $repaired
set placement_report [open $stage_dir/placement.rpt a]
foreach inst $repaired {
    set target [cell_center $inst]
    set distance [place_in_fill $inst $target]
    lassign [cell_center $inst] x y
    puts $placement_report [format "%-32s %-28s %9.2f %9.2f %7.2f" [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / double($unit)}] [expr {$y / double($unit)}] $distance]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            touch $net
        }
    }
    lappend new_cells $inst
}
close $placement_report
puts "change: repair changed [llength $repaired] cells"
set channel [open $stage_dir/repair.rpt w]
foreach inst $repaired {
    puts $channel [format "%-32s %s" [$inst getName] [[$inst getMaster] getName]]
}
close $channel
if {[llength $repaired]} {
    route_touched
    extract_corners $stage_dir
} else {
    global_route -end_incremental
}

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

if {[check_antennas] > 0} {
    set before_diodes [cell_snapshot]
    global_route -start_incremental
    repair_antennas [lindex $tech(diode) 0] -diode_only -ratio_margin $drt_antenna_margin
    foreach inst [$block getInsts] {
        if {![dict exists $before_diodes [$inst getName]]} {
            set target [cell_center $inst]
            place_in_fill $inst $target
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} { touch [$iterm getNet] }
            }
            lappend new_cells $inst
        }
    }
    route_touched
    extract_corners $stage_dir
}

filler_placement -prefix FILL_ZERO_RULE_ $fill_masters
global_connect
check_placement -verbose

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [physical_only_cells] $stage_dir/$design.v
write_verilog -include_pwr_gnd $stage_dir/${design}_power.v

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The rule register joins the chain of its neighbour, just ahead of it
set channel [open $chains_in]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set out [open $stage_dir/chains.txt w]
set shift 0
set chain ""
foreach line $lines {
    if {[string match #* $line]} {
        puts $out $line
        continue
    }
    lassign $line index position clock name
    if {$index ne $chain} {
        set chain $index
        set shift 0
    }
    if {$name eq $neighbour} {
        puts $out "$index $position $clock $rule_name"
        set shift 1
    }
    puts $out "$index [expr {$position + $shift}] $clock $name"
}
close $out

# ----------------------------------------------------------------------------
# Checks and extracted timing
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $stage_dir/drc.rpt
set markers [count_markers $stage_dir/drc.rpt]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]

extract_corners $stage_dir
report_stage_timing $stage_dir/timing.rpt
report_stage_clocks $stage_dir/clocks.rpt

# Slack at the ends that the change feeds
set ends [list "$rule_name/D" "$neighbour/SCD" "$entry/D" "$flag/D" "$token/D" "$info/D" "$word/D"]
set channel [open $stage_dir/changed_ends.rpt w]
foreach corner $corners {
    foreach end $ends {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable report [list \
                report_checks -to [get_pins $end] -path_delay $delay -scenes $corner -format end -digits 4]
            set slack ""
            foreach line [split $report \n] {
                if {[regexp {([-0-9.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> value]} {
                    set slack $value
                }
            }
            if {$slack eq ""} {
                error "change: no $kind path to $end at $corner"
            }
            puts $channel [format "%-14s %-5s %-40s %s" $corner $kind $end $slack]
        }
    }
}
close $channel

set fill_added 0
foreach inst [$block getInsts] {
    if {[string match FILL_ZERO_RULE_* [$inst getName]]} {
        incr fill_added
    }
}
set channel [open $stage_dir/change_result.rpt w]
puts $channel [format "cells_new          %d\nfill_removed       %d\nfill_added         %d\nnets_routed        %d\noverflow_gcells    %d\nrouter_markers     %d\nantenna_violations %d" \
    [llength [lsort -unique [lmap inst $new_cells {$inst getName}]]] [llength $removed_fill] $fill_added \
    [dict size $touched] $overflow $markers $antennas]
close $channel

if {$markers > 0 || $antennas > 0} {
    puts "change: $markers router markers, $antennas antenna violations"
    exit 1
}
