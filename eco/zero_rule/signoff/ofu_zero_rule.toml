# ============================================================================
# ofu_zero_rule.toml         zero-rule ECO, sign-off configuration
# ============================================================================

include = "signoff/ofu.limits.toml"
design  = "eco/zero_rule/design.json"

[vars]
build = "build/zero_rule"           # another build folder: -D build=FOLDER
start = "build/ofu"                 # the frozen block that the ECO starts from

[files]
synth = "$build/synth/ofu.v"
def   = "$build/layout/ofu.def"
gds   = "$build/layout/ofu.gds"

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------

# The routed block of release 1.2. The change's cells go into filler and
# decap, and only the filler and decap under them is removed. The check
# leaves filler and decap out of its counts, so they need no exception.
[frozen]
start  = "$start/eco/ofu.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO of the zero rule on the routed block of release 1.2"

# Bounds derived in the ECO's specification, Table 5.1
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 51

[[goal]]
figure = "nets_rerouted"
max    = 166

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# A bench takes twelve runs. The design file holds the released bench's main
# runs and one of each test of the change; these are the other seeds.
[[extra_bench]]
top      = "ofu_tb"
files    = ["build/zero_rule/src/model/ofu_model_pkg.sv", "build/zero_rule/src/tb/ofu_tb.sv"]
plusargs = ["+test=stalls +seed=1", "+test=edges +seed=2", "+test=resets +seed=3", "+test=resets +seed=4",
            "+test=zero_edges +seed=2", "+test=zero_clear +seed=2", "+test=zero_switch +seed=2", "+test=zero_resets +seed=2"]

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The grid is fed only at the met5 strap ends on the east and west die edges,
# as the integration notes state. Straps south of the keep-out have an east
# end only.
[power]
workload = "test=workload,seed=1"
sources.VPWR = [
    ["met5", 2405.12, 245.48], ["met5", 2405.12, 190.28], ["met5", 2405.12, 135.08], ["met5", 2405.12, 79.88],
    ["met5", 2405.12, 24.68], ["met5", 1.60, 1459.88], ["met5", 2405.12, 1459.88], ["met5", 1.60, 1404.68],
    ["met5", 2405.12, 1404.68], ["met5", 1.60, 1349.48], ["met5", 2405.12, 1349.48], ["met5", 1.60, 1294.28],
    ["met5", 2405.12, 1294.28], ["met5", 1.60, 1239.08], ["met5", 2405.12, 1239.08], ["met5", 1.60, 1183.88],
    ["met5", 2405.12, 1183.88], ["met5", 1.60, 1128.68], ["met5", 2405.12, 1128.68], ["met5", 1.60, 1073.48],
    ["met5", 2405.12, 1073.48], ["met5", 1.60, 1018.28], ["met5", 2405.12, 1018.28], ["met5", 1.60, 963.08],
    ["met5", 2405.12, 963.08], ["met5", 1.60, 907.88], ["met5", 2405.12, 907.88], ["met5", 1.60, 852.68],
    ["met5", 2405.12, 852.68], ["met5", 1.60, 797.48], ["met5", 2405.12, 797.48], ["met5", 1.60, 742.28],
    ["met5", 2405.12, 742.28], ["met5", 1.60, 687.08], ["met5", 2405.12, 687.08], ["met5", 1.60, 631.88],
    ["met5", 2405.12, 631.88], ["met5", 1.60, 576.68], ["met5", 2405.12, 576.68], ["met5", 1.60, 521.48],
    ["met5", 2405.12, 521.48], ["met5", 1.60, 466.28], ["met5", 2405.12, 466.28], ["met5", 1.60, 411.08],
    ["met5", 2405.12, 411.08], ["met5", 1.60, 355.88], ["met5", 2405.12, 355.88], ["met5", 1.60, 300.68],
    ["met5", 2405.12, 300.68],
]
sources.VGND = [
    ["met5", 2405.12, 217.88], ["met5", 2405.12, 162.68], ["met5", 2405.12, 107.48], ["met5", 2405.12, 52.28],
    ["met5", 1.60, 1487.48], ["met5", 2405.12, 1487.48], ["met5", 1.60, 1432.28], ["met5", 2405.12, 1432.28],
    ["met5", 1.60, 1377.08], ["met5", 2405.12, 1377.08], ["met5", 1.60, 1321.88], ["met5", 2405.12, 1321.88],
    ["met5", 1.60, 1266.68], ["met5", 2405.12, 1266.68], ["met5", 1.60, 1211.48], ["met5", 2405.12, 1211.48],
    ["met5", 1.60, 1156.28], ["met5", 2405.12, 1156.28], ["met5", 1.60, 1101.08], ["met5", 2405.12, 1101.08],
    ["met5", 1.60, 1045.88], ["met5", 2405.12, 1045.88], ["met5", 1.60, 990.68], ["met5", 2405.12, 990.68],
    ["met5", 1.60, 935.48], ["met5", 2405.12, 935.48], ["met5", 1.60, 880.28], ["met5", 2405.12, 880.28],
    ["met5", 1.60, 825.08], ["met5", 2405.12, 825.08], ["met5", 1.60, 769.88], ["met5", 2405.12, 769.88],
    ["met5", 1.60, 714.68], ["met5", 2405.12, 714.68], ["met5", 1.60, 659.48], ["met5", 2405.12, 659.48],
    ["met5", 1.60, 604.28], ["met5", 2405.12, 604.28], ["met5", 1.60, 549.08], ["met5", 2405.12, 549.08],
    ["met5", 1.60, 493.88], ["met5", 2405.12, 493.88], ["met5", 1.60, 438.68], ["met5", 2405.12, 438.68],
    ["met5", 1.60, 383.48], ["met5", 2405.12, 383.48], ["met5", 1.60, 328.28], ["met5", 2405.12, 328.28],
    ["met5", 1.60, 273.08], ["met5", 2405.12, 273.08],
]
