# ============================================================================
# settings.tcl               square outline of the second SoC slot
# ============================================================================

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# The slot allows a width over height of 0.9 to 1.1. The macro stack fixes
# the height, so the spine takes up the slack; a widening that would
# overshoot the wanted area by more than a row adds a row to the north
# strip instead.
set target_utilization  0.45
set utilization_band    0.02
set aspect_target       1.0
set aspect_band         {0.9 1.1}
set column_channel      60.0
set channel_range       {40.0 60.0}

# The corridor east of the keep-out starts at 120 um, twice the met3
# demand measured there on the wide block (34% of 180 um in run r41), and
# widens with the spine until the rows hold the wanted area.
set keepout_channel     120.0

# Channels from south to north: the south channel, the two tracker row
# channels and the channel under the side-data row, as on the wide block
set south_channel       106.0
set row_channels        {52.0 59.0}
set side_channel        59.0

# The strip north of the side-data row holds its read-capture flops
set north_band_min      26.0

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Rows from north to south: the side-data row along the north edge, then
# one row a tracker with its low half next to the spine
set macro_rows {
    {u_side_delay[./]u_sram_s[./]  u_side_delay[./]u_sram_sw[./] u_side_delay[./]u_sram_se[./]}
    {u_vtrack_v[./]u_sram_lo[./]   u_vtrack_v[./]u_sram_hi[./]}
    {u_vtrack_dl[./]u_sram_lo[./]  u_vtrack_dl[./]u_sram_hi[./]}
    {u_vtrack_dr[./]u_sram_lo[./]  u_vtrack_dr[./]u_sram_hi[./]}
}

# ----------------------------------------------------------------------------
# Pin regions
# ----------------------------------------------------------------------------

# Egress pins spread east of the keep-out under the low tracker column, so
# that the FIFO lies along the south channel
set south_pin_columns   1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Partial densities in percent before global placement, 0 for none. With
# release 1.7's flow the corridor alone at 60% took draws 1 to 4 from 3, 1,
# 12 and 4 gcells to 4, 5, 8 and 0 (run r156). With the reset budget and
# the held tree of release 1.8 the corridor alone left 13, 2, 14 and 14,
# neither hold 15 and 25 on draws 1 and 2, and the pin faces at 60% as well
# 3, 3, 5 and 17 (runs r159 and r160).
set pin_face_density    60
set corridor_density    60

# Global route left 3, 1, 12 and 4 gcells over the reduced capacity on
# draws 1 to 4 of release 1.7 (runs r147 and r148), and 4, 10, 9 and 5
# with the flow of release 1.8 (run r161). Draw 2, committed in release
# 1.7, then fails sign-off's clock slew (155.8 ps at tt behind a clkbuf_16
# leaf), and draws 1 and 4 route clk_pix at +0.682 and +0.852 ns, so draw
# 3 (+1.254 ns) is the committed one. Release 1.9's flow left 0, 4, 0 and
# 10 gcells (run r172), and draw 3 stays committed: no overflow, routed
# clk_pix +1.338 ns, 123 hold buffers.
set place_seed          3
