# ============================================================================
# margins.tcl                clk_pix stage margins of the square outline
# ============================================================================

# Setup slack of clk_pix by which each stage's report differs from the
# extracted route at the slow corner (stage minus routed). The stage-margin
# check holds every stage to within 0.3 ns of the routed figure once its
# margin is taken off. The margins sit apart from the stage settings, so
# that a refit redoes no stage. The routed figure is that of the
# functional mode (scripts/routed_timing.tcl).
#
# Each margin is the middle of draws 1 and 2 of the square outline, the
# two with the least overflow (runs r150 and r151, routed +0.877 and
# +1.075 ns), whose stages read -0.811 and -1.009 ns (synthesis), +0.168
# and +0.606 ns (placement) and +0.050 and -0.343 ns (tree) from the
# route. Draw 3 (routed +1.132 ns) falls within 0.3 ns of every stage.
# Draw 4 (routed +0.580 ns) reads 0.40 and 0.64 ns off at synthesis and
# placement and is held out. Against the wide block the placement margin
# is 0.38 ns smaller: placement reads nearer the route on this outline, and
# the cause was not traced to its paths.
#
# Release 1.8 changes the flow on every draw (run r161: routed +0.682,
# +1.257, +1.254 and +0.852 ns on draws 1 to 4). The stages read -0.616,
# -1.192, -1.188 and -0.786 ns (synthesis), +0.333, +0.149, +1.019 and
# +1.001 ns (placement) and -0.207, -0.013, -0.149 and -0.151 ns (tree)
# from the route. Synthesis fits all four at -0.90 and the tree at -0.11.
# Placement ranges over 0.87 ns; 0.86 fits draws 3 and 4, the committed
# draw among them, and leaves draws 1 and 2 0.53 and 0.71 ns off.
#
# Release 1.9 reads routed parasitics from sign-off's extractor (run r172:
# routed +0.687, +1.364, +1.338 and +1.456 ns on draws 1 to 4). The stages
# read -0.621, -1.298, -1.273 and -1.390 ns (synthesis), +0.328, +0.042,
# +0.935 and +0.397 ns (placement) and +0.434, -0.328, -0.660 and -0.493 ns
# (tree). Draw 1's low routed figure sets it apart at every stage, and no
# margin fits all four. Synthesis at -1.20 and the tree at -0.45 fit draws
# 2 to 4, and placement at 0.64 fits draws 3 and 4, the committed draw 3
# among them.
#
# The netlist of the lost-count fix (release 1.10) draws every placement
# anew (run r178: routed +1.231, +1.464, +1.316 and +0.859 ns on draws 1
# to 4). The stages read -0.720, -0.953, -0.805 and -0.349 ns (synthesis),
# +0.809, +0.847, +0.711 and +1.390 ns (placement) and +0.051, -0.294,
# -0.360 and +0.036 ns (tree). The tree at -0.15, the middle of its range,
# fits all four. Draw 4's low routed figure sets it apart at synthesis and
# placement: synthesis at -0.66 fits draws 1 to 3 and leaves draw 4
# 0.31 ns off, and placement at 0.78 fits draws 1 to 3, the committed draw
# 3 among them, and leaves draw 4 0.61 ns off.
set stage_margin(synthesis) -0.66
set stage_margin(placement)  0.78
set stage_margin(cts)       -0.15
