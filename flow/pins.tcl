# ============================================================================
# pins.tcl                   port sides, found by name
# ============================================================================

lassign [pin_regions] north_west north_east south_west south_east east_south east_north

set_io_pin_constraint -pin_names [get_ports $north_ports] -region top:${north_west}-${north_east}
set_io_pin_constraint -pin_names [get_ports $south_ports] -region bottom:${south_west}-${south_east}
set_io_pin_constraint -pin_names [get_ports $east_ports]  -region right:${east_south}-${east_north}

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance $pin_corner_gap
