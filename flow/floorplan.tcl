# ============================================================================
# floorplan.tcl              outline, macros, keep-out, rows and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design_name
foreach sdc $sdc_files {
    read_sdc $sdc
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value pitch {offset 0.0}} {
    return [expr {ceil(($value - $offset) / $pitch - 1e-9) * $pitch + $offset}]
}

proc snap_down {value pitch {offset 0.0}} {
    return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}

proc scan_equivalent {master_name} {
    if {![regsub {__(e?)df([a-z]+_[0-9]+)$} $master_name {__s\1df\2} scan_name]} {
        return ""
    }
    if {[$::db findMaster $scan_name] eq "NULL"} {
        return ""
    }
    return $scan_name
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

set cell_area 0.0
set scan_delta 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    set scan_name [scan_equivalent [$master getName]]
    if {$scan_name eq "" || [regexp $scan_exclude_regex [$inst getName]]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    set scan_area [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]]}]
    set scan_delta [expr {$scan_delta + $scan_area - $area}]
    incr flop_count
}
set placed_area [expr {$cell_area + $scan_delta}]

# Spare clusters count as cells, and their number follows the rows
source [file join $flow_dir spares.tcl]
set cluster_area [expr {[spare_cluster_area $db $spare_mix] / $dbu / $dbu}]
set tap_area [expr {[spare_cluster_area $db $spare_tap_mix] / $dbu / $dbu}]

proc free_area_wanted {} {
    global block placed_area cluster_area tap_area target_utilization
    set clusters [llength [spare_cluster_points $block $::spare_tile $::spare_min_rows_area]]
    set taps [llength [spare_cluster_points $block $::spare_tap_tile $::spare_tap_min_rows_area]]
    set spare_area [expr {$clusters * $cluster_area + $taps * $tap_area}]
    return [list [expr {($placed_area + $spare_area) / $target_utilization}] $clusters $taps $spare_area]
}

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------

# Each slot is found by instance name among the blocks, so a change of
# hierarchy separator or an extra wrapper level still matches.
proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[regexp "(^|\[./\])$pattern" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

set grid_insts {}
foreach row $macro_rows {
    set row_insts {}
    foreach pattern $row {
        lappend row_insts [find_macro $pattern]
    }
    lappend grid_insts $row_insts
}
if {[llength $macros] != [llength [concat {*}$grid_insts]]} {
    error "floorplan: [llength $macros] macros in the netlist, [llength [concat {*}$grid_insts]] in the grid"
}

proc inst_size {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
lassign $core_margin margin_x margin_y
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Each column stacks from the south edge with every top edge snapped; a
# column of shorter macros is then centred on the tallest one.
set columns {}
for {set column 0} {$column < [llength [lindex $grid_insts 0]]} {incr column} {
    set column_insts {}
    foreach row [lreverse $grid_insts] {
        lappend column_insts [lindex $row $column]
    }
    lappend columns $column_insts
}

set macro_y [dict create]
set grid_top 0.0
set column_tops {}
foreach column_insts $columns {
    set bottom $south_channel
    foreach inst $column_insts channel [concat $row_channels 0] {
        set height [lindex [inst_size $inst] 1]
        set top [snap_up [expr {$bottom + $height}] $sram_top_pitch $sram_top_offset]
        dict set macro_y [$inst getName] [expr {$top - $height}]
        set bottom [expr {$top + $channel}]
    }
    lappend column_tops $top
    set grid_top [expr {max($grid_top, $top)}]
}
foreach column_insts $columns top $column_tops {
    set shift [snap_down [expr {($grid_top - $top) / 2}] $sram_top_pitch]
    foreach inst $column_insts {
        set y [expr {[dict get $macro_y [$inst getName]] + $shift}]
        if {$top < $grid_top} {
            set y [snap_down $y $sram_top_pitch $sram_bottom_offset]
        }
        dict set macro_y [$inst getName] $y
    }
}

# Columns stack from the east edge; x offsets count from the grid's west side
set macro_dx [dict create]
set grid_width 0.0
set row_insts [lindex $grid_insts 0]
set column_count [llength $row_insts]
for {set column 0} {$column < $column_count} {incr column} {
    set column_width 0.0
    foreach row $grid_insts {
        set column_width [expr {max($column_width, [lindex [inst_size [lindex $row $column]] 0])}]
    }
    set grid_width [snap_up $grid_width $site_width]
    foreach row $grid_insts {
        dict set macro_dx [[lindex $row $column] getName] $grid_width
    }
    set grid_width [expr {$grid_width + $column_width + ($column < $column_count - 1 ? $column_channel : 0)}]
}

set height_min [expr {$grid_top + $north_band_min}]
set width_min  [expr {$keepout_x2 + $keepout_channel + $grid_width + $macro_edge_gap}]

# Removes the parts of rows that overlap a box given in microns
proc cut_rows_in_box {x1 y1 x2 y2} {
    global block dbu site row_min_width
    set site_step [$site getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= round($y2 * $dbu) || [$box yMax] <= round($y1 * $dbu)
            || [$box xMin] >= round($x2 * $dbu) || [$box xMax] <= round($x1 * $dbu)} {
            continue
        }
        set name   [$row getName]
        set orient [$row getOrient]
        set row_x1 [$box xMin]
        set row_x2 [$box xMax]
        set row_y  [$box yMin]
        odb::dbRow_destroy $row
        set left_sites  [expr {int(floor((round($x1 * $dbu) - $row_x1) / double($site_step)))}]
        set right_start [expr {$row_x1 + int(ceil((round($x2 * $dbu) - $row_x1) / double($site_step))) * $site_step}]
        set right_sites [expr {($row_x2 - $right_start) / $site_step}]
        if {$left_sites * $site_step >= $row_min_width * $dbu} {
            odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $left_sites $site_step
        }
        if {$right_sites * $site_step >= $row_min_width * $dbu} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_step
        }
    }
}

# ----------------------------------------------------------------------------
# Rows for a given outline
# ----------------------------------------------------------------------------

# West edge of the macro grid: the east gap less the grid, snapped west
# to a site and then to the gcell grid less the inset
proc grid_west {die_width} {
    global margin_x macro_edge_gap grid_width site_width sram_top_pitch sram_west_inset
    set grid_x [expr {$margin_x + [snap_down [expr {$die_width - $macro_edge_gap - $grid_width - $margin_x}] $site_width]}]
    return [snap_down $grid_x $sram_top_pitch [expr {-$sram_west_inset}]]
}

# Builds the rows, places the macros and cuts rows around macros and the
# keep-out; returns the area left in rows.  The grid keeps to the east edge,
# so the spine and the north band are the only dimensions that change.
proc build_rows {die_width die_height} {
    global block dbu site site_width margin_x margin_y grid_insts macro_y
    global macro_dx grid_width macro_edge_gap macro_orient macro_halo channel_halo
    global row_min_width north_halo keepout_x1 keepout_y1 keepout_x2 keepout_y2 site_name

    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

    set grid_x [grid_west $die_width]
    foreach inst [concat {*}$grid_insts] {
        set name [$inst getName]
        $inst setPlacementStatus PLACED
        $inst setOrient $macro_orient
        $inst setLocation [expr {round(($grid_x + [dict get $macro_dx $name]) * $dbu)}] \
            [expr {round([dict get $macro_y $name] * $dbu)}]
        $inst setPlacementStatus FIRM
    }

    # Macros with their halos. The north face of the northern row keeps a
    # narrow one, because its read-capture flops stand in the edge strip.
    set north_row [lindex $grid_insts 0]
    foreach inst [concat {*}$grid_insts] {
        set box [$inst getBBox]
        set top_halo [expr {$inst in $north_row ? $north_halo : $channel_halo}]
        cut_rows_in_box [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $channel_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $top_halo}]
    }

    # Keep-out and its halo
    cut_rows_in_box [expr {$keepout_x1 - $macro_halo}] [expr {$keepout_y1 - $macro_halo}] \
        [expr {$keepout_x2 + $macro_halo}] [expr {$keepout_y2 + $macro_halo}]

    # Gaps between neighbours in a macro row carry only wires
    foreach row_insts $grid_insts {
        foreach left [lrange $row_insts 0 end-1] right [lrange $row_insts 1 end] {
            set left_box [$left getBBox]
            set right_box [$right getBBox]
            cut_rows_in_box [um [$left_box xMax]] \
                [expr {[um [expr {max([$left_box yMin], [$right_box yMin])}]] - $macro_halo}] \
                [um [$right_box xMin]] \
                [expr {[um [expr {min([$left_box yMax], [$right_box yMax])}]] + $macro_halo}]
        }
    }

    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    }
    return [list $area $grid_x]
}

proc outline_height {height} {
    global margin_y row_height
    return [expr {[snap_up [expr {$height - 2 * $margin_y}] $row_height] + 2 * $margin_y}]
}

proc outline_width {width} {
    global margin_x site_width
    return [expr {[snap_up [expr {$width - 2 * $margin_x}] $site_width] + 2 * $margin_x}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The least outline stands where its rows already hold the free area
# wanted. Otherwise the spine widens while the die is narrower than the
# aspect target, and the north band grows a row at a time after that. The
# spine widens only when the grid snaps a gcell west, which can add more
# than a row of the core's width: where that would overshoot the wanted
# area by more than a row, a row is added instead.
set die_width  [outline_width $width_min]

# The grid snaps west onto the gcell grid, so the die widens until the
# corridor keeps its width
while {[grid_west $die_width] < $keepout_x2 + $keepout_channel} {
    set die_width [outline_width [expr {$die_width + $site_width}]]
}
set die_height [outline_height $height_min]
lassign [build_rows $die_width $die_height] free_area
lassign [free_area_wanted] free_target clusters taps spare_area
for {set step 0} {$free_area < $free_target} {incr step} {
    if {$step > 500} {
        error "floorplan: no outline reaches [format %.0f $free_target] um2 of rows"
    }
    set core_height [expr {$die_height - 2 * $margin_y}]
    set row_area [expr {$row_height * ($die_width - 2 * $margin_x)}]
    set taller [outline_height [expr {$die_height + $row_height}]]
    if {$die_width / $die_height < $aspect_target} {
        set widening [expr {max($site_width, ($free_target - $free_area) / $core_height)}]
        set wider [outline_width [expr {$die_width + $widening}]]
        lassign [build_rows $wider $die_height] wider_area
        if {$wider_area > $free_target + $row_area} {
            set die_height $taller
        } else {
            set die_width $wider
        }
    } else {
        set die_height $taller
    }
    lassign [build_rows $die_width $die_height] free_area
    lassign [free_area_wanted] free_target clusters taps spare_area
}
lassign [build_rows $die_width $die_height] free_area grid_x
set placed_area [expr {$placed_area + $spare_area}]
set core_height [expr {$die_height - 2 * $margin_y}]

set core_width   [expr {$die_width - 2 * $margin_x}]
set die_area     [expr {$die_width * $die_height}]
set macro_area 0.0
foreach inst $macros {
    lassign [inst_size $inst] width height
    set macro_area [expr {$macro_area + $width * $height}]
}
set keepout_area [expr {($keepout_x2 - $keepout_x1) * ($keepout_y2 - $keepout_y1)}]
set halo_area    [expr {$die_area - $macro_area - $keepout_area - $free_area}]
set utilization  [expr {$placed_area / $free_area}]
set aspect       [expr {$die_width / $die_height}]
set spine_width  [expr {$grid_x - $margin_x}]
set north_band   [expr {$die_height - $grid_top}]

puts "Outline derivation"
puts [format "  %-34s %12.0f um2" "synthesized cell area" $cell_area]
puts [format "  %-34s %12.0f um2  (%d flops)" "scan flop growth" $scan_delta $flop_count]
puts [format "  %-34s %12.0f um2  (%d clusters, %d taps)" "spare cells" $spare_area $clusters $taps]
puts [format "  %-34s %12.0f um2" "cell area with the spares" $placed_area]
puts [format "  %-34s %12.0f um2" "free area for [expr {round($target_utilization * 100)}] %" $free_target]
puts [format "  %-34s %12.2f x %.2f um" "least outline for the grid" [outline_width $width_min] [outline_height $height_min]]
puts [format "  %-34s %12.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-34s %12.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-34s %12.0f um2" "die area" $die_area]
puts [format "  %-34s %12.0f um2" "macro area" $macro_area]
puts [format "  %-34s %12.0f um2" "keep-out area" $keepout_area]
puts [format "  %-34s %12.0f um2" "halos, edge gaps, core margin" $halo_area]
puts [format "  %-34s %12.0f um2" "free area (rows)" $free_area]
puts [format "  %-34s %12.1f %%" "utilization of the free area" [expr {100 * $utilization}]]
puts [format "  %-34s %12.3f" "aspect ratio" $aspect]
puts [format "  %-34s %12.1f um" "spine width" $spine_width]
puts [format "  %-34s %12.1f um" "north band height" $north_band]
puts "Macros (name, x, y, orientation)"
foreach inst [concat {*}$grid_insts] {
    lassign [$inst getLocation] x y
    puts [format "  %-36s %9.3f %9.3f  %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
}

if {abs($utilization - $target_utilization) > $utilization_band} {
    error "floorplan: utilization [format %.3f $utilization] is outside $target_utilization +/- $utilization_band; the macro grid does not fit this cell area"
}
if {$aspect < [lindex $aspect_band 0] || $aspect > [lindex $aspect_band 1]} {
    error "floorplan: aspect ratio [format %.3f $aspect] is outside $aspect_band"
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Mouths of the gaps between macro neighbours: the placer packs them, and
# the wires that leave each gap then overflow there.
foreach row_insts $grid_insts {
    foreach left [lrange $row_insts 0 end-1] right [lrange $row_insts 1 end] {
        set x1 [expr {[um [[$left getBBox] xMax]] - $mouth_overhang}]
        set x2 [expr {[um [[$right getBBox] xMin]] + $mouth_overhang}]
        set bottom [expr {max([um [[$left getBBox] yMin]], [um [[$right getBBox] yMin]])}]
        set top    [expr {min([um [[$left getBBox] yMax]], [um [[$right getBBox] yMax]])}]
        create_blockage -region [list $x1 [expr {max($bottom - $mouth_depth, 0.0)}] $x2 $bottom] -soft
        create_blockage -region [list $x1 $top $x2 [expr {min($top + $mouth_depth, $die_height)}]] -soft
    }
}

# West mouths of the row channels and the south channel, where the spine's
# wires turn east past the side-data column. Cells packed there took the
# tracks that the turn needs (runs r44 to r46).
set west_column [lmap row $grid_insts {lindex $row 0}]
set west_face [um [[[lindex $west_column 0] getBBox] xMin]]
set channel_tops [list [lindex $core_margin 1]]
set channel_bottoms {}
foreach inst [lreverse $west_column] {
    lappend channel_bottoms [um [[$inst getBBox] yMin]]
    lappend channel_tops [um [[$inst getBBox] yMax]]
}
foreach low [lrange $channel_tops 0 end-1] high $channel_bottoms {
    create_blockage -region [list [expr {$west_face - $mouth_depth}] $low \
        [expr {$west_face + $mouth_overhang}] $high] -soft
}

# Keep-out: no cells, no routing and no grid on any routing layer
create_blockage -region $keepout_box
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region $keepout_box -layer [$layer getName]
    }
}

# ----------------------------------------------------------------------------
# Tracks and taps
# ----------------------------------------------------------------------------

source $tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0 -row_min_width $row_min_width

# ----------------------------------------------------------------------------
# Scan, grid and pins
# ----------------------------------------------------------------------------

set stage_dir [file join $results_dir floorplan]
file mkdir $stage_dir

source [file join $flow_dir scan_insert.tcl]
source [file join $flow_dir pdn.tcl]
source [file join $flow_dir pins.tcl]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_design_area
write_db  [file join $stage_dir ofu.odb]
write_def [file join $stage_dir ofu.def]
