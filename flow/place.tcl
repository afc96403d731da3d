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
read_sdc $layout_sdc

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
# SRAM read capture
# ----------------------------------------------------------------------------

# Read data arrives after the falling edge, so each capture flop is fixed in a
# row just north of its dout1 pin before global placement. The bits share
# up to three rows, because the 256x32 macro's pins lie 6 um apart and a scan flop
# is 9.66 um wide.
set capture [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)[./]read_data\\?\[([0-9]+)\\?\]} [$inst getName] -> wrapper bit]
        && [[$inst getMaster] isSequential]} {
        dict set capture $wrapper $bit $inst
    }
}

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc free_x {row_y x width} {
    global occupied
    set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
    foreach span $spans {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
            return 0
        }
    }
    return 1
}

set captured 0
set rows_at [dict create]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    regsub {[./]u_macro$} [$macro getName] {} wrapper
    if {![dict exists $capture $wrapper]} {
        error "place: no capture flops found for [$macro getName]"
    }
    set top [[$macro getBBox] yMax]
    set left [[$macro getBBox] xMin]
    set right [[$macro getBBox] xMax]
    set heights {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top && [$box xMin] < $right && [$box xMax] > $left} {
            dict lappend rows_at [$box yMin] $row
            lappend heights [$box yMin]
        }
    }
    set heights [lrange [lsort -integer -unique $heights] 0 2]
    if {![llength $heights]} {
        error "place: no row north of [$macro getName]"
    }
    set count [llength $heights]
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout1\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
        set flop [dict get $capture $wrapper $bit]
        set width [[$flop getMaster] getWidth]
        set pin_box [$iterm getBBox]
        set target [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
        set placed 0
        foreach row_y [concat [lrange $heights [expr {$bit % $count}] end] [lrange $heights 0 [expr {$bit % $count - 1}]]] {
            foreach row [dict get $rows_at $row_y] {
                set box [$row getBBox]
                set site [[$row getSite] getWidth]
                set origin [$box xMin]
                set base [expr {$origin + (($target - $origin) / $site) * $site}]
                for {set step 0} {$step < 100 && !$placed} {incr step} {
                    foreach x [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
                        if {$x >= [$box xMin] && $x + $width <= [$box xMax] && [free_x $row_y $x $width]} {
                            $flop setOrient [$row getOrient]
                            $flop setLocation $x $row_y
                            $flop setPlacementStatus FIRM
                            dict lappend occupied $row_y [list $x [expr {$x + $width}]]
                            set placed 1
                            break
                        }
                    }
                }
                if {$placed} break
            }
            if {$placed} break
        }
        if {!$placed} {
            error "place: no free site north of [$macro getName] for dout1\[$bit\]"
        }
        incr captured
    }
}
puts "SRAM capture flops fixed at their pins: $captured"

# ----------------------------------------------------------------------------
# SRAM port clock gates
# ----------------------------------------------------------------------------

# Each port's clock gate is fixed on the free site nearest its macro's clock
# pin, so that the gated net is a short stub and the tree reaches the gate
# where the pin is. Left free, the gates pulled logic out of the spine, and
# global route overflowed 132 and 253 gcells on draws 2 and 4 (run r105);
# some gates also sat by a leaf buffer up to 450 um from their pin, which
# repair then left up to 0.46 ns behind the register mean.
proc nearest_free_site {block x y width} {
    global occupied
    set best ""
    set best_distance 200000
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set dy [expr {abs($row_y + [$box dy] / 2 - $y)}]
        if {$dy >= $best_distance} continue
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set target [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set base [expr {$origin + (($target - $origin) / $site) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set found 0
            foreach candidate [list [expr {$base + $step * $site}] [expr {$base - $step * $site}]] {
                if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
                if {![free_x $row_y $candidate $width]} continue
                set distance [expr {$dy + abs($candidate + $width / 2 - $x)}]
                if {$distance < $best_distance} {
                    set best [list $row $candidate $row_y]
                    set best_distance $distance
                }
                set found 1
            }
            if {$found} break
        }
    }
    return $best
}

set port_gates {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![regexp {^clk[01]$} [[$iterm getMTerm] getName]]} continue
        set gate ""
        foreach term [[$iterm getNet] getITerms] {
            if {[$term isOutputSignal]} {
                set gate [$term getInst]
            }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ni $clock_gate_cells} {
            error "place: [$macro getName] [[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set width [[$gate getMaster] getWidth]
        set spot [nearest_free_site $block $pin_x $pin_y $width]
        if {$spot eq ""} {
            error "place: no free site near [$macro getName] [[$iterm getMTerm] getName]"
        }
        lassign $spot row x row_y
        $gate setOrient [$row getOrient]
        $gate setLocation $x $row_y
        $gate setPlacementStatus FIRM
        lappend port_gates $gate
        dict lappend occupied $row_y [list $x [expr {$x + $width}]]
    }
}
puts "SRAM port clock gates fixed at their pins: [llength $port_gates]"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters of section 5.3 of the design specification are fixed before
# global placement, so that the logic is placed around them
source [file join $flow_dir spares.tcl]
spare_keep_blockages $block
set spare_points [spare_cluster_points $block $spare_tile $spare_min_rows_area]
set spares [spare_place $block $spare_points $spare_mix %s%02d]
set tap_points [spare_cluster_points $block $spare_tap_tile $spare_tap_min_rows_area]
set taps [spare_place $block $tap_points $spare_tap_mix %st%03d]
puts "Spare cells fixed: [llength $spares] in [llength $spare_points] clusters, [llength $taps] in [llength $tap_points] taps"

# ----------------------------------------------------------------------------
# SRAM port 0 pin faces
# ----------------------------------------------------------------------------

# Rows in front of each face with port 0 pins are held to a partial density
# over the span of those pins. Filled to the placement target, they left no
# met1 where the pins' wires turn, and the wide block's global route
# overflowed 8 to 16 gcells at the S macro's south face, the V low macro's
# din0 and the west faces' addr0 (run r155). At 50% they left 2,
# 2, 0 and 1 on release 1.7's flow (run r156).
set dbu [$block getDbUnitsPerMicron]
set face_blockages {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || $pin_face_density == 0} continue
    set box [$macro getBBox]
    set spans [dict create]
    foreach iterm [$macro getITerms] {
        if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
        if {![regexp {^[a-z]+0(\[|$)} [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] == [$box yMin]} {
            dict lappend spans south [$pin xMin] [$pin xMax]
        } elseif {[$pin xMin] == [$box xMin]} {
            dict lappend spans west [$pin yMin] [$pin yMax]
        }
    }
    set x1 [expr {[$box xMin] / double($dbu)}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    dict for {face ends} $spans {
        set low  [expr {[tcl::mathfunc::min {*}$ends] / double($dbu)}]
        set high [expr {[tcl::mathfunc::max {*}$ends] / double($dbu)}]
        if {$face eq "south"} {
            set region [list [expr {$low - $pin_face_margin}] [expr {max($y1 - $pin_face_depth, 0.0)}] \
                [expr {$high + $pin_face_margin}] $y1]
        } else {
            set region [list [expr {max($x1 - $pin_face_depth, 0.0)}] [expr {$low - $pin_face_margin}] \
                $x1 [expr {$high + $pin_face_margin}]]
        }
        lappend face_blockages [create_blockage -region $region -max_density $pin_face_density]
    }
}
puts "SRAM pin faces held to $pin_face_density%: [llength $face_blockages]"

# The square's corridor east of the keep-out carries every wire between the
# spine and the south channel past the DR low macro's addr0 pins, and held
# 9 of draw 3's 12 overflowed gcells (run r155). Its rows are held to a
# partial density as well, because with the faces alone at 50% cells pushed
# off the faces packed the corridor and the ingress pocket, and draw 1 rose
# from 3 to 32 gcells (run r156).
if {$corridor_density > 0} {
    set west_face 1e9
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock] && [[$macro getBBox] yMin] < [lindex $keepout_box 3] * $dbu} {
            set west_face [expr {min($west_face, [[$macro getBBox] xMin] / double($dbu))}]
        }
    }
    lappend face_blockages [create_blockage -region [list [expr {[lindex $keepout_box 2] + $macro_halo}] 0 \
        $west_face [expr {[lindex $keepout_box 3] + $macro_halo}]] -max_density $corridor_density]
    puts "Keep-out corridor held to $corridor_density%"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set start_time [clock seconds]
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "Global placement: [expr {[clock seconds] - $start_time}] s"

# Legalization takes a partial blockage as a hard one, and the taps and
# capture flops under these are fixed, so they go once the cells are spread
foreach blockage $face_blockages {
    odb::dbBlockage_destroy $blockage
}

# The gates may be resized by repair, so legalization may move them again
foreach gate $port_gates {
    $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source [file join $flow_dir scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Ties and repair
# ----------------------------------------------------------------------------

repair_tie_fanout -separation $tie_separation [join $tie_low_cell /]
repair_tie_fanout -separation $tie_separation [join $tie_high_cell /]
puts "Spare inputs tied: [spare_tie $block]"
global_connect

# Port buffers
# Every switching port gets a buffer of its own. test_mode crosses the die
# from the east edge, so each reset bypass that it selects gets a diode.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set diode_master [[ord::get_db] findMaster [lindex $diode_cell 0]]
foreach bypass {u_reset_sync_pix.u_bypass u_reset_sync_fab.u_bypass} {
    set iterm [[$block findInst $bypass] findITerm S]
    set gate [$iterm getInst]
    set diode [odb::dbInst_create $block $diode_master test_mode_diode_[$gate getId]]
    lassign [$gate getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm [lindex $diode_cell 1]] connect [$iterm getNet]
}
global_connect

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
global_connect

# ----------------------------------------------------------------------------
# Legalization and setup repair
# ----------------------------------------------------------------------------

detailed_placement

# Setup repair on the fitted layer RC of the legal placement, so that the
# tree starts from a repaired one. Before legalization the repair's gains
# were lost again: one draw ended its repair at +1.40 ns and read -0.18 ns
# once legalized (run r47). scan_en is held at 0 meanwhile, because its
# unbuffered fan-out would otherwise be the worst path; its tree is built
# after the clock tree.
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
unset_case_analysis [get_ports $scan_enable_port]
global_connect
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
