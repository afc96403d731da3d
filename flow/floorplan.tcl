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

# Macro places, rows and the outline's search stand in the outline's own
# floorplan; it sets the die, the rows' free area and the macro rows
source [file join $outline_dir floorplan.tcl]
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
foreach figure $outline_figures {
    puts [format "  %-34s %12.1f um" {*}$figure]
}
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

outline_blockages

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
