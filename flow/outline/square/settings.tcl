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

# Global route left 3, 1, 12 and 4 gcells over the reduced capacity on
# draws 1 to 4 (runs r147 and r148), so draw 2 is the committed one.
set place_seed          2
