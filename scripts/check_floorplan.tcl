# ============================================================================
# check_floorplan.tcl        floorplan and scan rules on the placed design
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set floorplan_def [setting_from_env CHECK_FLOORPLAN_DEF [file join $results_dir floorplan ofu.def]]
set placed_def    [setting_from_env CHECK_PLACED_DEF    [file join $results_dir place ofu.def]]
set chain_file    [setting_from_env CHECK_CHAINS        [file join $results_dir place chains.txt]]

set failures {}

proc check {rule passed detail} {
    if {$passed} {
        puts [format "  pass  %-16s %s" $rule $detail]
    } else {
        puts [format "  FAIL  %-16s %s" $rule $detail]
        lappend ::failures $rule
    }
}

# A routed wire's path points, read with the wire decoder, since the
# wire's own bounding box is not readable from Tcl
proc wire_in_box {wire x1 y1 x2 y2} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set inside 0
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set inside 1
            break
        }
    }
    return $inside
}

proc load_def {path} {
    if {![file exists $path]} {
        error "$path is missing"
    }
    set db [odb::dbDatabase_create]
    foreach lef [concat [list $::tech_lef $::cell_lef] $::macro_lefs] {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL"} {
        error "$path could not be read"
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {double($value) / [$block getDefUnits]}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

proc layer_level {tech name} {
    return [[$tech findLayer $name] getRoutingLevel]
}

# Follows a net back through buffers and inverters to its real driver
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port [$term getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set master_name [[$inst getMaster] getName]
        if {[llength $inputs] == 1 && [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} $master_name]} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list inst [$inst getName] [[$driver getMTerm] getName]]
    }
    return "none"
}

# Follows a clock pin back through buffers and clock gates to its port
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [source_of [$iterm getNet]]
        if {[lindex $source 0] ne "inst"} {
            return [lindex $source 1]
        }
        set driver [$::placed findInst [lindex $source 1]]
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            return "none"
        }
    }
    return "none"
}

proc check_rules {} {
    global floorplan_def placed_def chain_file placed

    # ------------------------------------------------------------------------
    # Utilization at the floorplan
    # ------------------------------------------------------------------------

    # Spare cells are placed after the floorplan and count as cells
    set placed [load_def $placed_def]
    set spare_area 0.0
    set spare_count 0
    foreach inst [$placed getInsts] {
        if {[string match "$::spare_prefix*" [$inst getName]]} {
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [um $placed [$master getWidth]] * [um $placed [$master getHeight]]}]
            incr spare_count
        }
    }

    set block [load_def $floorplan_def]
    set cell_area $spare_area
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getName] eq $::tap_cell} {
            continue
        }
        set cell_area [expr {$cell_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
    set free_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free_area [expr {$free_area + [um $block [$box dx]] * [um $block [$box dy]]}]
    }
    set utilization [expr {$free_area > 0 ? $cell_area / $free_area : 0}]

    # The outline grows by whole rows of the core's width, so the target is
    # met when one row less would put the utilization over it.
    set die [$block getDieArea]
    set row [lindex [$block getRows] 0]
    set row_area [expr {[um $block [[$row getSite] getHeight]] * ([um $block [$die dx]] - 2 * [lindex $::core_margin 0])}]
    set lowest [expr {$::target_utilization * $free_area / ($free_area + $row_area)}]
    check utilization [expr {$utilization <= $::target_utilization + 0.0005 && $utilization >= $lowest}] \
        [format "%.2f %% of %.0f um2 free, %d spare cells of %.0f um2 counted, target %.0f %% (least %.2f %% at a row of %.0f um2)" \
            [expr {100 * $utilization}] $free_area $spare_count $spare_area [expr {100 * $::target_utilization}] \
            [expr {100 * $lowest}] $row_area]

    # The outline's own aspect window
    set aspect [expr {double([$die dx]) / [$die dy]}]
    check aspect [expr {$aspect >= [lindex $::aspect_band 0] && $aspect <= [lindex $::aspect_band 1]}] \
        [format "%.3f (%.2f x %.2f um) within %s, outline %s" $aspect [um $block [$die dx]] [um $block [$die dy]] \
            $::aspect_band $::outline]

    # ------------------------------------------------------------------------
    # Placed design
    # ------------------------------------------------------------------------

    set block $placed
    set tech [[$block getDataBase] getTech]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    lassign [lmap value $::keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2

    # Keep-out: no cell, pin or wire, and every signal layer obstructed
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
            lappend inside [$inst getName]
        }
    }
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            if {[overlaps [$pin getBBox] $kx1 $ky1 $kx2 $ky2]} {
                lappend inside "port [$term getName]"
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[overlaps $wire $kx1 $ky1 $kx2 $ky2]} {
                    lappend inside "wire of [$net getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [wire_in_box $wire $kx1 $ky1 $kx2 $ky2]} {
            lappend inside "wire of [$net getName]"
        }
    }
    check keep-out [expr {[llength $inside] == 0}] \
        "[llength $inside] objects in $::keepout_box [lrange $inside 0 4]"

    lassign [split $::signal_layers -] low_layer high_layer
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [layer_level $tech $high_layer]} {
            continue
        }
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer && [$box xMin] <= $kx1 && [$box yMin] <= $ky1
                && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open_layers [$layer getName]
        }
    }
    check keep-out-route [expr {[llength $open_layers] == 0}] "layers without a routing blockage: $open_layers"

    # Pin sides and layers
    set misplaced {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$term getName]
        set expected ""
        foreach {side patterns} [list top $::north_ports bottom $::south_ports right $::east_ports] {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set expected $side
                }
            }
        }
        set pins [$term getBPins]
        if {[llength $pins] == 0} {
            lappend misplaced "$name unplaced"
            continue
        }
        foreach pin $pins {
            set box [$pin getBBox]
            set side none
            if {[$box yMax] == [$die yMax]} { set side top }
            if {[$box yMin] == [$die yMin]} { set side bottom }
            if {[$box xMax] == [$die xMax]} { set side right }
            if {[$box xMin] == [$die xMin]} { set side left }
            if {$side ne $expected || ($side eq "bottom" && [$box xMin] < $kx2)} {
                lappend misplaced "$name on $side"
            }
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getRoutingLevel] > [layer_level $tech $high_layer]} {
                    lappend misplaced "$name on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
    check pin-sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

    # Routing layers
    set high_signal [layer_level $tech $high_layer]
    set high_clock  [layer_level $tech [lindex [split $::clock_layers -] 1]]
    set special_signals {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
            lappend special_signals [$net getName]
        }
    }
    check routing-layers [expr {$high_signal <= [layer_level $tech met4] && $high_clock <= [layer_level $tech met4]
        && [llength $special_signals] == 0}] \
        "signals $::signal_layers, clocks $::clock_layers, signal nets with special wiring: [llength $special_signals]"

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set manufacturing [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set min_channel [expr {round([lindex $::channel_range 0] * $dbu)}]
    set max_channel [expr {round(([lindex $::channel_range 1] + $::sram_top_pitch) * $dbu)}]
    set edge_gap [expr {round($::macro_edge_gap * $dbu)}]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        foreach distance [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                               [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]] {
            if {$distance < $edge_gap} {
                lappend faults "$name [format %.1f [expr {$distance / double($dbu)}]] um from the edge"
            }
        }
        # A macro turned by 90 degrees leaves its met4 supply ring parallel
        # to the met5 straps
        set orient [$inst getOrient]
        if {$orient ni {R0 MX MY R180} || $orient ne $::macro_orient} {
            lappend faults "$name in $orient, not $::macro_orient"
        }
        lassign [$inst getLocation] x y
        if {$x % $manufacturing || $y % $manufacturing} {
            lappend faults "$name off the manufacturing grid"
        }
        set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
        if {($x - [$core xMin]) % $site_width} {
            lappend faults "$name off the site grid"
        }

        # Faces that carry pins, and those that carry port 0
        set faces [dict create]
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_box [$iterm getBBox]
            set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set centre_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set distances [list west [expr {$centre_x - [$box xMin]}] east [expr {[$box xMax] - $centre_x}] \
                                south [expr {$centre_y - [$box yMin]}] north [expr {[$box yMax] - $centre_y}]]
            set face [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set port0 0
            foreach pattern $::port0_pins {
                if {[string match $pattern $pin_name]} {
                    set port0 1
                }
            }
            dict set faces $face [expr {[dict exists $faces $face] && [dict get $faces $face] || $port0}]
        }

        # Room in front of each face: to the die edge, the keep-out or a macro
        dict for {face port0} $faces {
            switch $face {
                west  { set room [expr {[$box xMin] - [$die xMin]}] }
                east  { set room [expr {[$die xMax] - [$box xMax]}] }
                south { set room [expr {[$box yMin] - [$die yMin]}] }
                north { set room [expr {[$die yMax] - [$box yMax]}] }
            }
            set neighbour ""
            set obstacles [list [list keep-out $kx1 $ky1 $kx2 $ky2]]
            foreach other $macros {
                if {$other ne $inst} {
                    set other_box [$other getBBox]
                    lappend obstacles [list [$other getName] [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]
                }
            }
            foreach obstacle $obstacles {
                lassign $obstacle other_name ox1 oy1 ox2 oy2
                set gap ""
                switch $face {
                    west  { if {$ox2 <= [$box xMin] && $oy1 < [$box yMax] && $oy2 > [$box yMin]} { set gap [expr {[$box xMin] - $ox2}] } }
                    east  { if {$ox1 >= [$box xMax] && $oy1 < [$box yMax] && $oy2 > [$box yMin]} { set gap [expr {$ox1 - [$box xMax]}] } }
                    south { if {$oy2 <= [$box yMin] && $ox1 < [$box xMax] && $ox2 > [$box xMin]} { set gap [expr {[$box yMin] - $oy2}] } }
                    north { if {$oy1 >= [$box yMax] && $ox1 < [$box xMax] && $ox2 > [$box xMin]} { set gap [expr {$oy1 - [$box yMax]}] } }
                }
                if {$gap ne "" && $gap < $room} {
                    set room $gap
                    set neighbour $other_name
                }
            }
            if {$port0 && $room < $min_channel} {
                lappend faults "$name port 0 on the $face face has [format %.1f [expr {$room / double($dbu)}]] um"
            }
            if {$neighbour ne "" && $neighbour ne "keep-out" && ($room < $min_channel || $room > $max_channel)} {
                lappend faults "$name $face channel to $neighbour is [format %.1f [expr {$room / double($dbu)}]] um"
            }
        }
    }
    check macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
        "[llength $macros] macros, [llength $faults] faults [lrange $faults 0 3]"

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------

    if {![file exists $chain_file]} {
        error "$chain_file is missing"
    }
    set chains [dict create]
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign [regexp -all -inline {\S+} $line] index position clock name
        dict lappend chains $index [list $position $clock $name]
    }
    close $handle

    set expected_chains {}
    set index 0
    dict for {clock count} $::scan_chains {
        for {set i 0} {$i < $count} {incr i} {
            lappend expected_chains $index $clock
            incr index
        }
    }

    # The chain file gives names as in the netlist, without the database's escapes
    set by_name [dict create]
    foreach inst [$block getInsts] {
        dict set by_name [string map {\\ {}} [$inst getName]] $inst
    }

    set faults {}
    set chained [dict create]
    set enable_port [$block findBTerm $::scan_enable_port]
    if {[dict size $chains] != [dict size $expected_chains]} {
        lappend faults "[dict size $chains] chains, [dict size $expected_chains] expected"
    }
    dict for {index clock} $expected_chains {
        if {![dict exists $chains $index]} {
            lappend faults "chain $index missing"
            continue
        }
        set expected_source [list port "${::scan_in_port}\[$index\]"]
        set previous ""
        foreach item [lsort -integer -index 0 [dict get $chains $index]] {
            lassign $item position chain_clock name
            if {![dict exists $by_name $name]} {
                lappend faults "chain $index: $name is not in the design"
                break
            }
            set inst [dict get $by_name $name]
            dict set chained [$inst getName] 1
            if {$chain_clock ne $clock || [clock_of $inst] ne $clock} {
                lappend faults "chain $index: $name is not on $clock"
            }
            if {[regexp $::scan_exclude_regex $name]} {
                lappend faults "chain $index: synchronizer flop $name"
            }
            set source [source_of [[$inst findITerm SCD] getNet]]
            if {$source ne $expected_source} {
                lappend faults "chain $index: $name SCD from '$source', not '$expected_source'"
            }
            if {[source_of [[$inst findITerm SCE] getNet]] ne [list port $::scan_enable_port]} {
                lappend faults "chain $index: $name SCE is not on $::scan_enable_port"
            }
            set expected_source [list inst [$inst getName] Q]
            set previous $name
        }
        set out_term [$block findBTerm "${::scan_out_port}\[$index\]"]
        if {$out_term eq "NULL" || [source_of [$out_term getNet]] ne $expected_source} {
            lappend faults "chain $index: scan_out\[$index\] is not driven by $previous"
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"
            && ![dict exists $chained [$inst getName]]} {
            lappend faults "[$inst getName] is in no chain"
        }
    }
    set lengths {}
    dict for {index items} $chains {
        lappend lengths [llength $items]
    }
    check scan-chains [expr {[llength $faults] == 0}] \
        "lengths $lengths, [llength $faults] faults [lrange $faults 0 3]"
}

if {[catch {check_rules} message]} {
    puts "  FAIL  check could not run: $message"
    exit 1
}
if {[llength $failures] > 0} {
    puts "Floorplan check failed: [join $failures {, }]"
    exit 1
}
puts "Floorplan check passed"
