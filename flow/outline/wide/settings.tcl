# ============================================================================
# settings.tcl               wide 3:2 outline
# ============================================================================

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Outline from the cell area; the spine and the north band take up the slack.
# An aspect of 1.65 lets the spine grow before the north band, which keeps
# the refiner and selector compact.
set target_utilization  0.45
set utilization_band    0.02
set aspect_target       1.65
set aspect_band         {1.35 1.65}
set column_channel      60.0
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

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Rows from north to south: side data next to the spine, then the tracker's
# low and high columns
set macro_rows {
    {u_side_delay[./]u_sram_s[./]  u_vtrack_v[./]u_sram_lo[./]  u_vtrack_v[./]u_sram_hi[./]}
    {u_side_delay[./]u_sram_sw[./] u_vtrack_dl[./]u_sram_lo[./] u_vtrack_dl[./]u_sram_hi[./]}
    {u_side_delay[./]u_sram_se[./] u_vtrack_dr[./]u_sram_lo[./] u_vtrack_dr[./]u_sram_hi[./]}
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------

# Egress pins spread east under this many macro columns, so that the FIFO
# lies along the south channel and not in the corridor beside the keep-out
set south_pin_columns   2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Partial densities in percent before global placement, 0 for none. The
# pin faces at 50% took release 1.7's draws 1 to 4 from 8, 11, 12 and 16
# gcells to 2, 2, 0 and 1 (run r156, draw 2 with the spread bound lifted).
set pin_face_density    50
set corridor_density    0

# With refinement off in the RTL (release 1.7), global route left 8 and
# 12 gcells over the reduced capacity on draws 1 and 3 and 16 on draw 4,
# and draw 2 stopped at the clock tree's register spread (run r143). The
# flow of release 1.8 left 1, 1, 4 and 1 and routed clk_pix at +1.090,
# +0.695, +0.563 and +1.035 ns (run r161), so draw 1 stayed the committed
# one. Release 1.9's flow left 4, 1, 1 and 0 gcells with 23, 159, 277 and
# 85 hold buffers (run r172), and draw 4 was committed. On the netlist of
# release 1.10 the same flow leaves 3, 32, 46 and 1 gcells, so draws 2 and
# 3 stop at the global-route gate, and draw 4's tree takes 5.599 ns against
# the tree stage's bound of 5.5 ns (run r178). Draw 1 is committed: tree
# 5.206 ns, routed clk_pix +1.300 ns, the only draw that passes every gate.
set place_seed          1
