# ============================================================================
# ofu_sq.limits.toml     occlusion-fill unit, square-slot derivative, limits
# ============================================================================

# The derivative is the same design in a slot of about 1:1. Its limits are
# those of ofu.limits.toml but the die-area goal, which the square outline
# sets: 45 % of the free area with the nine macros stacked about 1,950 um
# tall, about 3,630,000 um2, and room for one more channel.

kind  = "block"
kit   = "sky130hd"
cells = 48000                       # ceiling, twice the 24,000 cells at REACH = 64

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer        = "met4"           # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 11.1                 # crossings and reset inputs, one clk_fab period

[[timing.clock]]
name           = ["clk_pix"]
modes          = ["func"]
period_ns      = 12.86              # 77.76 MHz
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 11.11              # 90 MHz
uncertainty_ns = [0.05, 0.33]

[[timing.clock]]
name           = ["clk_pix"]
modes          = ["shift"]
period_ns      = 50.0               # scan shift, 20 MHz
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.33]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name   = ["clk_pix", "clk_fab"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name      = ["s_axis_*"]            # ingress, adjacent DMA, 45 % of clk_pix
modes     = ["func"]
input_ns  = [0.0, 5.8]
output_ns = [0.0, 5.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["m_axis_*"]            # egress, distant fabric, 50 % of clk_fab
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

[[timing.port]]
name       = ["*"]                  # scan, test and every port in shift
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_row_cycles"         # FIGURE row_cycles, one 960-pixel row slot
max    = 1080

[[goal]]
figure = "die_area_um2"             # square outline at 45 % starting utilization, about 1,865 x 1,950 um
max    = 3720000
