# ============================================================================
# ofu.toml                   occlusion-fill unit, 60 fps grade sign-off
# ============================================================================

include = "signoff/ofu.limits.toml"
design  = "design.json"

[vars]
build = "build/ofu"                 # another build folder: -D build=FOLDER

[files]
synth = "build/ofu/synth/ofu.v"     # one synthesis serves every outline and draw
def   = "$build/eco/ofu.def"
gds   = "$build/eco/ofu.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ofu.sdc"]
vars = { OFU_MODE = "func", OFU_GRADE = "60fps" }

[[mode]]
name = "shift"
sdc  = ["constraints/ofu.sdc"]
vars = { OFU_MODE = "shift", OFU_GRADE = "60fps" }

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
# Bench
# ----------------------------------------------------------------------------

# A bench takes twelve runs. Both grades' design files hold the same
# twelve: the first runs of workload, stalls, edges, config, resets and
# testmode, zero_clear with its release comparison, and five tests of
# refinement off (configuration bit 32), refine_zero among them with the
# zero rule. The rest run here only, so gate simulation and a release run
# do not see them: refine_clear, refine_stalls, the second runs of config
# and resets, three zero-rule tests, and every further seed.
[[extra_bench]]
top      = "ofu_tb"
files    = ["model/ofu_model_pkg.sv", "tb/ofu_tb.sv"]
plusargs = ["+test=config +seed=2", "+test=resets +seed=2", "+test=zero_edges +seed=1", "+test=zero_switch +seed=1",
            "+test=zero_resets +seed=1", "+test=refine_clear +seed=1", "+test=refine_stalls +seed=1"]

[[extra_bench]]
top      = "ofu_tb"
files    = ["model/ofu_model_pkg.sv", "tb/ofu_tb.sv"]
plusargs = ["+test=stalls +seed=1", "+test=edges +seed=2", "+test=resets +seed=3", "+test=resets +seed=4",
            "+test=zero_edges +seed=2", "+test=zero_clear +seed=2", "+test=zero_switch +seed=2", "+test=zero_resets +seed=2"]

[[extra_bench]]
top      = "ofu_tb"
files    = ["model/ofu_model_pkg.sv", "tb/ofu_tb.sv"]
plusargs = ["+test=refine_on +seed=2", "+test=refine_clear +seed=2", "+test=refine_switch +seed=2", "+test=refine_reject +seed=2",
            "+test=refine_resets +seed=2", "+test=refine_zero +seed=2", "+test=refine_stalls +seed=2"]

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
reason = "FIFO pointers in Gray code, each into a two-flop synchronizer; only the clear and the copies of the reset handshake move a pointer by more than one Gray step, and the other domain takes no count against it until it has followed (design specification, section 4.2)"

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
    ["met5", 2430.42, 245.48], ["met5", 2430.42, 190.28], ["met5", 2430.42, 135.08], ["met5", 2430.42, 79.88],
    ["met5", 2430.42, 24.68], ["met5", 1.60, 1459.88], ["met5", 2430.42, 1459.88], ["met5", 1.60, 1404.68],
    ["met5", 2430.42, 1404.68], ["met5", 1.60, 1349.48], ["met5", 2430.42, 1349.48], ["met5", 1.60, 1294.28],
    ["met5", 2430.42, 1294.28], ["met5", 1.60, 1239.08], ["met5", 2430.42, 1239.08], ["met5", 1.60, 1183.88],
    ["met5", 2430.42, 1183.88], ["met5", 1.60, 1128.68], ["met5", 2430.42, 1128.68], ["met5", 1.60, 1073.48],
    ["met5", 2430.42, 1073.48], ["met5", 1.60, 1018.28], ["met5", 2430.42, 1018.28], ["met5", 1.60, 963.08],
    ["met5", 2430.42, 963.08], ["met5", 1.60, 907.88], ["met5", 2430.42, 907.88], ["met5", 1.60, 852.68],
    ["met5", 2430.42, 852.68], ["met5", 1.60, 797.48], ["met5", 2430.42, 797.48], ["met5", 1.60, 742.28],
    ["met5", 2430.42, 742.28], ["met5", 1.60, 687.08], ["met5", 2430.42, 687.08], ["met5", 1.60, 631.88],
    ["met5", 2430.42, 631.88], ["met5", 1.60, 576.68], ["met5", 2430.42, 576.68], ["met5", 1.60, 521.48],
    ["met5", 2430.42, 521.48], ["met5", 1.60, 466.28], ["met5", 2430.42, 466.28], ["met5", 1.60, 411.08],
    ["met5", 2430.42, 411.08], ["met5", 1.60, 355.88], ["met5", 2430.42, 355.88], ["met5", 1.60, 300.68],
    ["met5", 2430.42, 300.68],
]
sources.VGND = [
    ["met5", 2430.42, 217.88], ["met5", 2430.42, 162.68], ["met5", 2430.42, 107.48], ["met5", 2430.42, 52.28],
    ["met5", 1.60, 1487.48], ["met5", 2430.42, 1487.48], ["met5", 1.60, 1432.28], ["met5", 2430.42, 1432.28],
    ["met5", 1.60, 1377.08], ["met5", 2430.42, 1377.08], ["met5", 1.60, 1321.88], ["met5", 2430.42, 1321.88],
    ["met5", 1.60, 1266.68], ["met5", 2430.42, 1266.68], ["met5", 1.60, 1211.48], ["met5", 2430.42, 1211.48],
    ["met5", 1.60, 1156.28], ["met5", 2430.42, 1156.28], ["met5", 1.60, 1101.08], ["met5", 2430.42, 1101.08],
    ["met5", 1.60, 1045.88], ["met5", 2430.42, 1045.88], ["met5", 1.60, 990.68], ["met5", 2430.42, 990.68],
    ["met5", 1.60, 935.48], ["met5", 2430.42, 935.48], ["met5", 1.60, 880.28], ["met5", 2430.42, 880.28],
    ["met5", 1.60, 825.08], ["met5", 2430.42, 825.08], ["met5", 1.60, 769.88], ["met5", 2430.42, 769.88],
    ["met5", 1.60, 714.68], ["met5", 2430.42, 714.68], ["met5", 1.60, 659.48], ["met5", 2430.42, 659.48],
    ["met5", 1.60, 604.28], ["met5", 2430.42, 604.28], ["met5", 1.60, 549.08], ["met5", 2430.42, 549.08],
    ["met5", 1.60, 493.88], ["met5", 2430.42, 493.88], ["met5", 1.60, 438.68], ["met5", 2430.42, 438.68],
    ["met5", 1.60, 383.48], ["met5", 2430.42, 383.48], ["met5", 1.60, 328.28], ["met5", 2430.42, 328.28],
    ["met5", 1.60, 273.08], ["met5", 2430.42, 273.08],
]
