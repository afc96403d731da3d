# ============================================================================
# floorplan.tcl              wide outline: macro grid, rows and outline
# ============================================================================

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
set outline_figures [list \
    [list "spine width" [expr {$grid_x - $margin_x}]] \
    [list "north band height" [expr {$die_height - $grid_top}]]]

# ----------------------------------------------------------------------------
# Blockages and pin regions
# ----------------------------------------------------------------------------

proc outline_blockages {} {
    global grid_insts mouth_overhang mouth_depth die_height core_margin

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
}

proc pin_regions {} {
    global grid_insts south_pin_columns margin_x pin_corner_gap grid_x macro_halo keepout_x2

    # Ingress over the spine, egress east of the keep-out under the first
    # macro columns, and test ports in the mouth of the northern row channel
    set last_egress_column [lindex $grid_insts end [expr {$south_pin_columns - 1}]]
    set east_upper   [lindex $grid_insts 0 end]
    set east_lower   [lindex $grid_insts 1 end]
    return [list [expr {$margin_x + $pin_corner_gap}] [expr {$grid_x - $macro_halo}] \
        [expr {$keepout_x2 + $pin_corner_gap}] [um [[$last_egress_column getBBox] xMax]] \
        [expr {[um [[$east_lower getBBox] yMax]] + $macro_halo}] \
        [expr {[um [[$east_upper getBBox] yMin]] - $macro_halo}]]
}
