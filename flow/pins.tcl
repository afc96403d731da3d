# ============================================================================
# pins.tcl                   port sides, found by name
# ============================================================================

# Ingress over the spine, egress east of the keep-out under the first macro
# columns, and test ports in the mouth of the northern row channel
set last_egress_column [lindex $grid_insts end [expr {$south_pin_columns - 1}]]
set east_upper   [lindex $grid_insts 0 end]
set east_lower   [lindex $grid_insts 1 end]

set north_west [expr {$margin_x + $pin_corner_gap}]
set north_east [expr {$grid_x - $macro_halo}]
set south_west [expr {$keepout_x2 + $pin_corner_gap}]
set south_east [um [[$last_egress_column getBBox] xMax]]
set east_south [expr {[um [[$east_lower getBBox] yMax]] + $macro_halo}]
set east_north [expr {[um [[$east_upper getBBox] yMin]] - $macro_halo}]

set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:${north_west}-${north_east}
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:${south_west}-${south_east}
set_io_pin_constraint -pin_names [get_ports $east_ports]  -region right:${east_south}-${east_north}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_gap
