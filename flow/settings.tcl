# ============================================================================
# settings.tcl               floorplan and placement settings by stage
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
set project_root [file dirname $flow_dir]

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set design_name   ofu
set netlist_file  [setting_from_env OFU_NETLIST $project_root/build/ofu/synth/ofu.v]
set sdc_files     [setting_from_env OFU_SDC     $project_root/constraints/ofu.sdc]
set layout_sdc    [setting_from_env OFU_LAYOUT_SDC $project_root/constraints/ofu_layout.sdc]
set results_dir   [setting_from_env OFU_RESULTS $project_root/build/ofu]
set tech_dir      [setting_from_env OFU_TECH    $project_root/build/tech]

# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

# The technology set-up names the LEF and Liberty files, the site, taps,
# ties, tracks, layer RC and cell lists; its paths count from the project root.
if {![file exists $tech_dir/setup.tcl]} {
    error "settings: $tech_dir/setup.tcl is missing; the technology set-up makes it"
}
source $tech_dir/setup.tcl

set signal_layers    met1-met4
set clock_layers     met1-met4
set pin_layer_hor    met3
set pin_layer_ver    met2
set power_net        VPWR
set ground_net       VGND

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin         {10.12 10.88}
set keepout_box         {0 0 250 250}
set macro_halo          10.0
set macro_edge_gap      20.0
set row_min_width       14.0

# Rows stay this far above and below macros, so the row channels keep a few
# rows for the capture flops and carry wires otherwise; with a 10 um halo the
# placer spread the refiner along them and missed clk_pix by up to 4 ns.
set channel_halo        16.0
# The northern macros' read-capture flops stand in rows of the north edge
# strip, so rows there start this close to the macros' top edge.
set north_halo          2.0
set mouth_overhang      40.0
set mouth_depth         50.0

# SRAM top edges sit this far above a multiple of the pitch to avoid the
# congestion seen with other offsets on this kit.
set sram_top_pitch      6.9
set sram_top_offset     0.8

# The shorter side-data macros are centred on the tracker rows, and their
# bottom edges, which carry the port 0 pins, are snapped the same way. With
# the top edges snapped instead, the gcells along their bottom edges were
# half covered and overflowed where the spine's wires turn into the channel
# (run r34).
set sram_bottom_offset  0.8

# The grid's west faces, with the side-data macros' port 0 pins, stand two
# sites west of a gcell line, the site step nearest the 0.8 um of the top
# edges. At 2.3 um past one, the gcells at their corners kept 3 horizontal
# tracks and overflowed in every draw where the spine's wires turn into the
# channels (run r45).
set sram_west_inset     0.92

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set tracker_master      sky130_sram_2kbyte_1rw1r_32x512_8
set side_master         sky130_sram_1kbyte_1rw1r_32x256_8

# The supply rings are met4 on the east and west faces only, where the met5
# straps land, so no macro is turned by 90 degrees.
set macro_orient        R0

# Port 0 pins of both macros, on the south and west faces in R0
set port0_pins          {din0* dout0* addr0* wmask0* csb0 web0 clk0}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set north_ports         {clk_pix rst_pix_n s_axis_*}
set south_ports         {clk_fab rst_fab_n m_axis_*}
set east_ports          {scan_en test_mode scan_in* scan_out*}
set pin_corner_gap      30.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Sizing, macro rows, pin regions and the placement draw follow the outline,
# and stand in its own folder; the wide 3:2 outline is the default.
set outline             [setting_from_env OFU_OUTLINE wide]
set outline_dir         [file join $flow_dir outline $outline]
if {![file exists [file join $outline_dir settings.tcl]]} {
    error "settings: no outline $outline under [file dirname $outline_dir]"
}
source [file join $outline_dir settings.tcl]

# A draw other than the outline's committed one, for judging the flow
set place_seed          [setting_from_env OFU_DRAW $place_seed]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width          0.48
set met4_width          1.6
set met4_pitch          36.8
set met4_offset         9.2
set met5_width          3.2
set met5_pitch          55.2
set met5_offset         13.8
set feed_layer          met5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer stages stay out of the chains; the database escapes the
# brackets of bus bits, so the pattern takes them with or without
set scan_exclude_regex  {(^|[./])stage[12](_reg)?(\\?\[[0-9]+\\?\])?(\$.*)?$}
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_chains         {clk_pix 8 clk_fab 1}
set chain_band_split    2
set scan_column_width   40.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density       0.80
set place_setup_margin  0.10

# Partial density in front of the SRAMs' port 0 pin faces (place.tcl); the
# outline sets the density of the faces and of the keep-out corridor
set pin_face_depth      40.0
set pin_face_margin     10.0

# Nets longer than this are buffered. Unbuffered met4 runs of about 1.3 mm
# into a small gate broke the side-area antenna rule at sign-off (run r23,
# test_mode and scan_in among them), which the router's own check missed,
# and at 500 um five nets still did by up to 4% (run r25).
set max_wire_length     400
set tie_separation      5.0
set tie_padding_sites   1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster for each part of a tile that holds rows, so that every site
# lies within the reach of section 5.3 of the design specification
set spare_prefix        spare_
set spare_reach         370.0
set spare_tile          340.0
set spare_min_rows_area 1000.0
set spare_mix {
    sky130_fd_sc_hd__sdfrtp_4 2
    sky130_fd_sc_hd__buf_8    2
    sky130_fd_sc_hd__buf_2    2
    sky130_fd_sc_hd__inv_2    2
    sky130_fd_sc_hd__nand2_2  1
    sky130_fd_sc_hd__nor2_2   1
    sky130_fd_sc_hd__and2_2   1
    sky130_fd_sc_hd__or2_2    1
    sky130_fd_sc_hd__xor2_2   1
    sky130_fd_sc_hd__mux2_2   2
    sky130_fd_sc_hd__a21oi_2  1
    sky130_fd_sc_hd__o21ai_2  1
    sky130_fd_sc_hd__a21o_2   1
    sky130_fd_sc_hd__conb_1   1
    sky130_fd_sc_hd__diode_2  1
}

# Tap buffers on a finer tile, each with its own tie, so that a weak
# register output has a spare buffer within its reach
set spare_tap_reach     88.0
set spare_tap_tile      80.0
set spare_tap_min_rows_area 400.0
set spare_tap_mix {
    sky130_fd_sc_hd__buf_4    2
    sky130_fd_sc_hd__conb_1   1
}
set wns_limit           {clk_pix -0.64 clk_fab -0.56}
set report_paths        5
