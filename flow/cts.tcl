# ============================================================================
# cts.tcl                    clock trees, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] settings_back.tcl]

file mkdir $stage_dir
open_stage [setting IN_DB $results_dir/place/$design.odb] 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set_placement_padding -masters [lindex $tech(tie_high) 0] -left $conb_padding -right $conb_padding

# clk_pix regions
#
# The builder splits the sinks' box down to the cluster size and buffers
# every branch, which over this die leaves chains of single-fanout buffers.
# The sinks of the clk_pix net (registers, clock gates and SRAM pins) are
# therefore put behind one root buffer per region of the spine and the
# channels before the tree is built.
set block [ord::get_db_block]

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set spine_east  [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set east_column [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMin}]]

set side_spans [lsort -integer -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] != $spine_east} continue
    list [$box yMin] [$box yMax]
}]]
set spine_edges {}
foreach lower [lrange $side_spans 0 end-1] upper [lrange $side_spans 1 end] {
    lappend spine_edges [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
set row_edges [lsort -integer [lmap inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] != $east_column} continue
    expr {([$box yMin] + [$box yMax]) / 2}
}]]

set region_names(spine) {spine_south spine_middle spine_north}
set region_names(east)  {south row_south row_north north}

proc band_index {y edges} {
    set index 0
    foreach edge $edges {
        if {$y < $edge} break
        incr index
    }
    return $index
}

set clock_net [[$block findBTerm clk_pix] getNet]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$x < $spine_east} {
        set names $region_names(spine)
        set index [band_index $y $spine_edges]
    } else {
        set names $region_names(east)
        set index [band_index $y $row_edges]
    }
    set region [lindex $names [expr {min($index, [llength $names] - 1)}]]
    lappend region_sinks($region) [list $iterm $x $y]
}

# Region buffers
set root_master [[ord::get_db] findMaster [lindex $tech(clock_root) 0]]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
foreach region [concat $region_names(spine) $region_names(east)] {
    if {![info exists region_sinks($region)]} continue
    set sinks $region_sinks($region)
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]

    set net [odb::dbNet_create $block clk_pix_$region]
    $net setSigType CLOCK
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }

    set buffer [odb::dbInst_create $block $root_master clk_pix_${region}_buffer]
    $buffer setLocation [expr {int($x) / $site_width * $site_width}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
}
detailed_placement

# Whole tree from the port
#
# Without -clk_nets the builder keeps the region buffers as cells of its own
# tree and may move sinks between them, and it balances gated branches and
# SRAM pins with the register leaves. Listing the region nets instead gave
# trees balanced only within each net (spread 0.6 to 3.6 ns).
clock_tree_synthesis \
    -root_buf                     [lindex $tech(clock_root) 0] \
    -buf_list                     $tech(clock_buffer) \
    -max_skew                     $cts_max_skew \
    -sink_clustering_size         $cts_sink_cluster_size \
    -sink_clustering_max_diameter $cts_sink_diameter \
    -apply_ndr                    $cts_ndr

detailed_placement
report_cts -out_file $stage_dir/cts_tree.rpt

# Tree cells held in place
#
# The tree's cells that keep their master and place are locked while the
# stage repairs and legalizes the cells that it sizes or adds. Free, the
# repair moved a buffer of a single-fanout chain 5.5 um on square draw 4 of
# run r170, and the chain's extra wire took the register spread from 0.286
# to 0.302 ns, over the stage's bound.
set tree_places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_buffer)} continue
    if {![string match clkbuf_* [$inst getName]] && ![string match clk_*_buffer [$inst getName]]
        && ![string match clone_* [$inst getName]]} continue
    dict set tree_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc lock_tree {} {
    global block tree_places
    set locked {}
    dict for {name record} $tree_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[list [[$inst getMaster] getName] [$inst getLocation]] ne $record} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}
proc unlock_tree {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
proc legalize_holding_tree {} {
    set locked [lock_tree]
    detailed_placement
    unlock_tree $locked
    puts "tree cells locked during legalization: [llength $locked]"
}

# Isolated sinks
#
# The builder can hand a register to a cluster far from it. On square draw
# 2 of run r161 it put u_egress_fifo.u_sync_read_gray.stage1[5] on a leaf
# 472 um south of it, while four bits of the same bank sat on a leaf 33 um
# away. The long branch took 31 antenna diodes at detailed routing and its
# four registers read 155.8 ps at tt_025C_1v80 at sign-off, behind a
# clkbuf_16 that the ECO cannot size. A register further than the cluster
# diameter from its leaf moves to the nearest leaf below the same clock
# gate or port, if that leaf is under half as far. In run r168 this moved
# 6, 2, 3 and 0 registers on square draws 2, 1, 4 and 3, and square draw
# 2 read 130.4 ps at sign-off.
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# First net above a leaf that a clock gate or a port drives
proc leaf_domain {net} {
    global tech
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $tech(clock_buffer) && ![string match clk_pix_*_buffer [$inst getName]]} {
            return [$net getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}
proc is_clocked_register {iterm} {
    global tech
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock]
        && [$master getName] ni $tech(clock_gate)}
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $tech(clock_buffer)} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[is_clocked_register $iterm]} {
            lappend leaves [list $net [iterm_xy [$inst findITerm X]] [leaf_domain $net]]
            break
        }
    }
}
set sink_reach [expr {$cts_isolated_sink_reach * [$block getDbUnitsPerMicron]}]
set moved 0
foreach leaf $leaves {
    lassign $leaf net origin domain
    foreach iterm [$net getITerms] {
        if {![is_clocked_register $iterm]} continue
        lassign [iterm_xy $iterm] x y
        set reach [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
        if {$reach <= $sink_reach} continue
        set best ""
        set best_reach $reach
        foreach other $leaves {
            lassign $other other_net other_origin other_domain
            if {$other_domain ne $domain || $other_net eq $net} continue
            set other_reach [expr {abs($x - [lindex $other_origin 0]) + abs($y - [lindex $other_origin 1])}]
            if {$other_reach < $best_reach} {
                set best $other_net
                set best_reach $other_reach
            }
        }
        if {$best eq "" || $best_reach > $reach / 2.0} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "isolated sink %s moved from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] [$net getName] [expr {$reach / double([$block getDbUnitsPerMicron])}] \
            [$best getName] [expr {$best_reach / double([$block getDbUnitsPerMicron])}]]
    }
}
puts "isolated sinks moved: $moved"

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of each clock, which only exists
# once the tree does.
set ::clock_tree_built 1
read_budgets {estimate_parasitics -placement}

report_stage_timing $stage_dir/cts_timing_tree.rpt
report_stage_clocks $stage_dir/cts_clocks_tree.rpt

# Late SRAM clock pins
#
# The builder reaches the farthest SRAM pins through chains of clkbuf_4
# cells that each drive only the next one along a channel, which left
# u_vtrack_dr.u_sram_hi's clk0 0.27 ns after the register mean at the slow
# corner (run r101). Each chain cell from the pin upwards is sized to the
# largest clock buffer, one at a time, until the pin is within half the
# offset bound, which leaves the other half to repair and routing; on r101
# three cells took it to -0.04 ns.
#
# Each SRAM port's clock passes a clock gate, whose clock pin is a leaf of
# the register tree. A late pin behind a gate has the gate sized to the
# largest gate cell, and if that is not enough, the gate's clock pin moves
# one level up the tree, to the input net of the leaf buffer that fed it.
set largest_clock_buffer [lindex $tech(clock_buffer) end]
set largest_clock_gate   [lindex $tech(clock_gate) end]
proc register_mean {clock corner} {
    set latencies [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
    expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
proc mend_late_macro_pins {} {
    global setup_corner cts_max_macro_offset tech largest_clock_buffer largest_clock_gate
    set pix_mean [register_mean clk_pix $setup_corner]
    foreach iterm [macro_clock_iterms] {
        set pin [get_pins [$iterm getName]]
        set arrival [macro_clock_arrival $pin $setup_corner clk_pix]
        if {$arrival eq "" || $arrival - $pix_mean <= $cts_max_macro_offset} continue
        set net [$iterm getNet]
        while {$arrival - $pix_mean > $cts_max_macro_offset / 2.0} {
            set driver [net_driver $net]
            if {$driver eq "" || [llength [$net getITerms]] != 2} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]

            # Clock gate: size it, then feed it from the level above
            if {$master in $tech(clock_gate)} {
                if {$master ne $largest_clock_gate} {
                    replace_cell [$cell getName] $largest_clock_gate
                    estimate_parasitics -placement
                    set arrival [macro_clock_arrival $pin $setup_corner clk_pix]
                    if {$arrival - $pix_mean <= $cts_max_macro_offset / 2.0} break
                }
                set clock_term [$cell findITerm CLK]
                set leaf [net_driver [$clock_term getNet]]
                if {$leaf eq "" || [[[$leaf getInst] getMaster] getName] ni $tech(clock_buffer)} break
                set upper [[[$leaf getInst] findITerm A] getNet]
                $clock_term disconnect
                $clock_term connect $upper
                estimate_parasitics -placement
                set arrival [macro_clock_arrival $pin $setup_corner clk_pix]
                puts [format "clock gate %s moved to net %s" [$cell getName] [$upper getName]]
                break
            }

            if {$master ne $largest_clock_buffer} {
                replace_cell [$cell getName] $largest_clock_buffer
                estimate_parasitics -placement
                set arrival [macro_clock_arrival $pin $setup_corner clk_pix]
            }
            set net [[$cell findITerm A] getNet]
        }
        puts [format "late macro clock pin %s: %+.3f ns after sizing its chain" \
            [$iterm getName] [expr {$arrival - $pix_mean}]]
    }
}
mend_late_macro_pins
legalize_holding_tree

# Buffers of both clocks' networks, from each clock pin down through the
# buffers and clock gates to the sinks. Cells of the clock buffer masters
# elsewhere (repair's buffers, port buffers, the reset tree) are left out.
proc clock_network_buffers {} {
    global block tech
    set queue [lmap port {clk_pix clk_fab} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    set names {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $tech(clock_buffer)} {
                lappend names [$inst getName]
            } elseif {$master ni $tech(clock_gate)} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# scan_en gets its buffer tree here from the load and slew limits. Timing
# repair resizes cells down and can break a limit again, so the limits are
# repaired once more at the end.
#
# The clock networks' buffers are held while setup is repaired. Left free,
# the repair delayed the capture registers of u_vtrack_v.u_sram_hi on wide
# draw 2 of release 1.7 to 0.27 ns after the register mean, a spread of
# 0.353 ns against 0.168 ns after the tree. Held, the eight draws kept
# 0.176 to 0.205 ns (run r157). Holding them through the other repairs as
# well took the square's draw 2 from 1 to 24 gcells over at global route.
set locked [lock_tree]
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
set tree_cells [get_cells [clock_network_buffers]]
set_dont_touch $tree_cells
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_touch $tree_cells
repair_design -slew_margin $cts_slew_margin -cap_margin $cts_cap_margin
run_hook cts_repair
unlock_tree $locked

# Repair sizes the SRAM port gates and their leaf buffers for the enables
# and slew, which can leave a pin late again, so the pins are mended once
# more.
mend_late_macro_pins

legalize_holding_tree
check_placement -verbose
estimate_parasitics -placement
record_hold_step tree hold_tree

# ----------------------------------------------------------------------------
# Reports and outputs
# ----------------------------------------------------------------------------

report_stage_timing $stage_dir/cts_timing.rpt

# The stage margin reads functional paths alone. With scan_en free, its
# paths into the scan pins at the functional period set the stage's figure
# on draws 1 and 4 of release 1.7 (run r155).
set_case_analysis 0 [get_ports scan_en]
report_stage_timing $stage_dir/cts_timing_func.rpt
unset_case_analysis [get_ports scan_en]
set faults [report_stage_clocks $stage_dir/cts_clocks.rpt]
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

if {[llength $faults]} {
    puts "clock tree out of bounds:\n  [join $faults "\n  "]"
    exit 1
}
