# ============================================================================
# ofu_sq_72fps.limits.toml  occlusion-fill unit, square-slot derivative, 72 fps grade
# ============================================================================

# The limits of ofu_72fps.limits.toml but the die-area goal, which is the
# square outline's, as in ofu_sq.limits.toml.

kind  = "block"
kit   = "sky130hd"
cells = 48000                       # planned size, twice the 24,000-cell estimate; sign-off allows 1.5 times it

# ----------------------------------------------------------------------------
# Bars
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer        = "met4"           # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5

# SRAM power scales with the pixel clock: 8 and 5 mW at 77.76 MHz
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 9.6
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
# A Gray pointer from clk_pix may change every 10.716 ns, so its bits must
# arrive within one clk_pix period less the launch skew.
max_delay_ns = 10.3                 # crossings and reset inputs

[[timing.clock]]
name           = ["clk_pix"]
modes          = ["func"]
period_ns      = 10.716             # 93.312 MHz
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func"]
period_ns      = 11.11              # 90 MHz, as in the 60 fps grade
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
name       = ["s_axis_*"]           # ingress, adjacent DMA, 45 % of clk_pix (4.822 ns)
modes      = ["func"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10.0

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
figure = "die_area_um2"             # the square outline of the 60 fps grade
max    = 3720000
