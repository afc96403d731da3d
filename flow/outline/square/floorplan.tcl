# ============================================================================
# floorplan.tcl              square outline: macro rows and outline
# ============================================================================

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set side_row     [lindex $grid_insts 0]
set tracker_rows [lrange $grid_insts 1 end]

proc row_width {row_insts} {
    global column_channel
    set width 0.0
    foreach inst $row_insts {
        set width [expr {$width + [lindex [inst_size $inst] 0]}]
    }
    return [expr {$width + $column_channel * ([llength $row_insts] - 1)}]
}

# Tracker rows stack from the south edge with every top edge snapped. The
# side-data row sits a channel above them with its bottom edge, which
# carries port 0, snapped the same way.
set macro_y [dict create]
set bottom $south_channel
foreach row_insts [lreverse $tracker_rows] channel [concat $row_channels $side_channel] {
    set height [lindex [inst_size [lindex $row_insts 0]] 1]
    set top [snap_up [expr {$bottom + $height}] $sram_top_pitch $sram_top_offset]
    foreach inst $row_insts {
        dict set macro_y [$inst getName] [expr {$top - $height}]
    }
    set bottom [expr {$top + $channel}]
}
set side_bottom [snap_up $bottom $sram_top_pitch $sram_bottom_offset]
foreach inst $side_row {
    dict set macro_y [$inst getName] $side_bottom
}
set grid_top [expr {$side_bottom + [lindex [inst_size [lindex $side_row 0]] 1]}]

# Each row keeps to the east edge; x offsets count from the row's west side
set macro_dx [dict create]
foreach row_insts $grid_insts {
    set x 0.0
    foreach inst $row_insts {
        set x [snap_up $x $site_width]
        dict set macro_dx [$inst getName] $x
        set x [expr {$x + [lindex [inst_size $inst] 0] + $column_channel}]
    }
}
set grid_width [row_width [lindex $tracker_rows 0]]
set side_width [row_width $side_row]

set height_min [expr {$grid_top + $north_band_min}]
set width_min  [expr {$keepout_x2 + $keepout_channel + $grid_width + $macro_edge_gap}]

# West face of a row of the given width: the east gap less the row, snapped
# west to a site and then to the gcell grid less the inset
proc row_west {die_width width} {
    global margin_x macro_edge_gap site_width sram_top_pitch sram_west_inset
    set x [expr {$margin_x + [snap_down [expr {$die_width - $macro_edge_gap - $width - $margin_x}] $site_width]}]
    return [snap_down $x $sram_top_pitch [expr {-$sram_west_inset}]]
}

proc grid_west {die_width} {
    return [row_west $die_width $::grid_width]
}

# ----------------------------------------------------------------------------
# Rows for a given outline
# ----------------------------------------------------------------------------

proc build_rows {die_width die_height} {
    global block dbu site_name margin_x margin_y grid_insts side_row macro_y macro_dx
    global grid_width side_width macro_orient macro_halo channel_halo north_halo
    global keepout_x1 keepout_y1 keepout_x2 keepout_y2

    foreach row [$block getRows] {
        odb::dbRow_destroy $row
    }
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

    set grid_x [row_west $die_width $grid_width]
    set side_x [row_west $die_width $side_width]
    foreach row_insts $grid_insts {
        set row_x [expr {$row_insts eq $side_row ? $side_x : $grid_x}]
        foreach inst $row_insts {
            set name [$inst getName]
            $inst setPlacementStatus PLACED
            $inst setOrient $macro_orient
            $inst setLocation [expr {round(($row_x + [dict get $macro_dx $name]) * $dbu)}] \
                [expr {round([dict get $macro_y $name] * $dbu)}]
            $inst setPlacementStatus FIRM
        }
    }

    # Macros with their halos; the side-data row's read-capture flops stand
    # in the north strip, so its north face keeps a narrow one
    foreach inst [concat {*}$grid_insts] {
        set box [$inst getBBox]
        set top_halo [expr {$inst in $side_row ? $north_halo : $channel_halo}]
        cut_rows_in_box [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $channel_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $top_halo}]
    }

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
    return [list $area $grid_x $side_x]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The least outline stands where its rows already hold the free area
# wanted. Otherwise the spine widens while the die is narrower than the
# aspect target, and the north strip grows a row at a time after that; a
# widening that would overshoot by more than a row adds a row instead.
set die_width  [outline_width $width_min]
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
lassign [build_rows $die_width $die_height] free_area grid_x side_x
set outline_figures [list \
    [list "spine width" [expr {$grid_x - $margin_x}]] \
    [list "keep-out corridor" [expr {$grid_x - $keepout_x2}]] \
    [list "ingress pin pocket" [expr {$side_x - $macro_halo - $margin_x - $pin_corner_gap}]] \
    [list "north strip height" [expr {$die_height - $grid_top}]]]

# ----------------------------------------------------------------------------
# Blockages and pin regions
# ----------------------------------------------------------------------------

proc outline_blockages {} {
    global grid_insts side_row mouth_overhang mouth_depth die_height core_margin

    # Mouths of the gaps between macro neighbours
    foreach row_insts $grid_insts {
        foreach left [lrange $row_insts 0 end-1] right [lrange $row_insts 1 end] {
            set x1 [expr {[um [[$left getBBox] xMax]] - $mouth_overhang}]
            set x2 [expr {[um [[$right getBBox] xMin]] + $mouth_overhang}]
            set bottom [um [[$left getBBox] yMin]]
            set top    [um [[$left getBBox] yMax]]
            create_blockage -region [list $x1 [expr {max($bottom - $mouth_depth, 0.0)}] $x2 $bottom] -soft
            create_blockage -region [list $x1 $top $x2 [expr {min($top + $mouth_depth, $die_height)}]] -soft
        }
    }

    # West mouths of the south channel, the tracker row channels and the
    # channel under the side-data row, where the spine's wires turn east
    set west_column [lmap row [lrange $grid_insts 1 end] {lindex $row 0}]
    set west_face [um [[[lindex $west_column 0] getBBox] xMin]]
    set channel_tops [list [lindex $core_margin 1]]
    set channel_bottoms {}
    foreach inst [lreverse $west_column] {
        lappend channel_bottoms [um [[$inst getBBox] yMin]]
        lappend channel_tops [um [[$inst getBBox] yMax]]
    }
    lappend channel_bottoms [um [[[lindex $side_row 0] getBBox] yMin]]
    foreach low $channel_tops high $channel_bottoms {
        create_blockage -region [list [expr {$west_face - $mouth_depth}] $low \
            [expr {$west_face + $mouth_overhang}] $high] -soft
    }
}

proc pin_regions {} {
    global grid_insts side_row south_pin_columns margin_x pin_corner_gap macro_halo keepout_x2

    # Ingress in the pocket west of the side-data row, egress east of the
    # keep-out under the low tracker column, and test ports in the mouth of
    # the channel under the side-data row
    set last_egress_column [lindex $grid_insts end [expr {$south_pin_columns - 1}]]
    set east_upper [lindex $side_row end]
    set east_lower [lindex $grid_insts 1 end]
    return [list [expr {$margin_x + $pin_corner_gap}] [expr {[um [[[lindex $side_row 0] getBBox] xMin]] - $macro_halo}] \
        [expr {$keepout_x2 + $pin_corner_gap}] [um [[$last_egress_column getBBox] xMax]] \
        [expr {[um [[$east_lower getBBox] yMax]] + $macro_halo}] \
        [expr {[um [[$east_upper getBBox] yMin]] - $macro_halo}]]
}
