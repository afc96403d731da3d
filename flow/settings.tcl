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

# Outline from the cell area; the spine and the north band take up the slack.
# An aspect of 1.6 lets the spine grow before the north band, which keeps the
# refiner and selector compact.
set target_utilization  0.45
set utilization_band    0.02
set aspect_target       1.65
set aspect_band         {1.35 1.65}
set core_margin         {10.12 10.88}
set keepout_box         {0 0 250 250}
set macro_halo          10.0
set macro_edge_gap      20.0
set column_channel      60.0
set row_min_width       14.0
set channel_range       {40.0 60.0}

# Every wire between the spine and the south channel passes east of the
# keep-out. The west faces then snap up to the gcell grid, which leaves the
# corridor 165 to 172 um wide. The corridor and the south channel carry the
# area taken for the 45% outline, because their tracks were among the least
# used in run r41 (met3 at 34% and 46% of its track length). The upper row
# channel, at 61%, is one 6.9 um step wider. The lower one stays at 52 um:
# at 45 um its rows were full, and the ECO's buffers were legalized up to
# 460 um away (run r48, -5.8 and -32 ns in two of three draws).
set keepout_channel     165.0

# Row channels from south to north. Row channels narrower by less than one
# 6.9 um step leave the snapped macros where they are.
set south_channel       106.0
set row_channels        {52.0 59.0}

# The strip north of the V row holds its read-capture flops. Tap insertion
# drops rows in a strip under 14 um between a macro and the core edge, so
# the strip is the core margin plus 14 um at least.
set north_band_min      26.0

# Rows stay this far above and below macros, so the row channels keep a few
# rows for the capture flops and carry wires otherwise; with a 10 um halo the
# placer spread the refiner along them and missed clk_pix by up to 4 ns.
set channel_halo        16.0
# The V row's read-capture flops stand in rows of the north edge strip, so
# rows there start this close to the macros' top edge.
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

# Rows from north to south: side data next to the spine, then the tracker's
# low and high columns
set macro_rows {
    {u_side_delay[./]u_sram_s[./]  u_vtrack_v[./]u_sram_lo[./]  u_vtrack_v[./]u_sram_hi[./]}
    {u_side_delay[./]u_sram_sw[./] u_vtrack_dl[./]u_sram_lo[./] u_vtrack_dl[./]u_sram_hi[./]}
    {u_side_delay[./]u_sram_se[./] u_vtrack_dr[./]u_sram_lo[./] u_vtrack_dr[./]u_sram_hi[./]}
}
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

# Egress pins spread east under this many macro columns, so that the FIFO
# lies along the south channel and not in the corridor beside the keep-out
set south_pin_columns   2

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

# Nets longer than this are buffered. Unbuffered met4 runs of about 1.3 mm
# into a small gate broke the side-area antenna rule at sign-off (run r23,
# test_mode and scan_in among them), which the router's own check missed,
# and at 500 um five nets still did by up to 4% (run r25).
set max_wire_length     400
# With the spare cells of release 1.6, global route left 15, 1, 154 and
# 284 gcells over the reduced capacity on draws 1 to 4 (runs r132 and
# r128), so draw 2 is the committed one; release 1.5 committed draw 1.
set place_seed          2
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
