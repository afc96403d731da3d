# ============================================================================
# ofu.toml                   occlusion-fill unit, sign-off configuration
# ============================================================================

include = "signoff/ofu.limits.toml"
design  = "design.json"

[files]
synth = "build/ofu/synth/ofu.v"
def   = "build/ofu/finish/ofu.def"
gds   = "build/ofu/finish/ofu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ofu.sdc"]
vars = { OFU_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/ofu.sdc"]
vars = { OFU_MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/tech/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM view limits these pins to a 0.04 ns slew, which no cell meets; the constraints' 0.5 ns design limit holds them"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axis_tdata[116]", "s_axis_tdata[117]", "s_axis_tdata[118]", "s_axis_tdata[119]", "s_axis_tdata[120]", "s_axis_tdata[121]",
          "s_axis_tdata[122]", "s_axis_tdata[123]", "s_axis_tdata[124]", "s_axis_tdata[125]", "s_axis_tdata[126]", "s_axis_tdata[127]"]
reason = "reserved bits of the pixel and configuration beats, ignored by the interface"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_pix_n", "rst_fab_n"]
modes  = ["func"]
reason = "each reset asserts at once and is released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_pix_n", "rst_fab_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers in scan shift, and the tester holds the reset pins static there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.write_gray", "u_egress_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress_fifo.pix_request", "u_egress_fifo.pix_ack", "u_egress_fifo.fab_request", "u_egress_fifo.fab_ack"]
reason = "reset request and acknowledge flags between the domains, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_egress_fifo.g_entry*"]
to     = ["u_egress_fifo.out_data"]
reason = "FIFO words, read into the clk_fab output register only where the synchronized write pointer shows them written"
