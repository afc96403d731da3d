# ============================================================================
# margins.tcl                clk_pix stage margins of the wide outline
# ============================================================================

# Setup slack of clk_pix by which each stage's report differs from the
# extracted route at the slow corner (stage minus routed). The stage-margin
# check holds every stage to within 0.3 ns of the routed figure once its
# margin is taken off. The margins sit apart from the stage settings, so
# that a refit redoes no stage. The routed figure is that of the
# functional mode (scripts/routed_timing.tcl).
#
# Each margin is the middle of the range over draws 1 to 3 of the 72 fps
# flow (runs r102 and r103, routed +1.152, +1.292 and +1.034 ns), whose
# stages read -0.148 ns (synthesis, every draw), +1.809, +1.621 and
# +1.679 ns (placement) and +0.703, +1.104 and +0.868 ns (tree). Draw 4
# (routed +0.879 ns) was held out: its synthesis margin holds, and its
# placement and tree read 0.47 and 0.48 ns off.
#
# With the SRAM port gates in the RTL, synthesis maps the egress pixel
# counter, its worst clk_pix path, 0.71 ns faster (+0.561 ns), while the
# routed figures stay (draws 1 and 2 of runs r108 and r109, +1.002 and
# +1.191 ns). The synthesis margin is refitted to the middle of those two.
# Draw 3 fails the global-route gate, and draw 4 (+0.193 ns) is held out
# as before. Placement and the tree keep their margins: on draws 1 and 2
# they read +0.069 and +0.245 ns, and -0.067 and +0.247 ns off.
#
# The spare cells, fixed before global placement, and the wider spine of
# release 1.6 moved every stage against the route (runs r132 and r128).
#
# The folded netlist of release 1.7 draws every placement anew. Synthesis
# reads +0.066 ns on every draw, while the routed figure of draws 1, 3 and
# 4 (runs r144 and r150) is +0.677, +1.171 and +1.440 ns, so one margin
# cannot serve all three within 0.3 ns. Each margin is the middle of draws
# 1 and 3, the two with the least overflow: the stages read -0.611 and
# -1.105 ns (synthesis), +0.733 and +0.814 ns (placement) and +0.338 and
# -0.235 ns (tree) from the route. Draw 4 reads 0.52, 0.67 and 0.93 ns off
# and is held out, and draw 2 stops at the tree's register spread. The
# spread of the routed figure over draws was not traced to its paths.
#
# Release 1.8 changes the flow on every draw (run r161: routed +1.090,
# +0.695, +0.563 and +1.035 ns on draws 1 to 4). The stages read -1.025,
# -0.629, -0.497 and -0.969 ns (synthesis), -0.026, +0.882, +0.572 and
# +0.190 ns (placement) and +0.097, +0.158, +0.202 and +0.094 ns (tree)
# from the route. With scan_en held at 0 in its report the tree stage
# ranges over 0.11 ns. Synthesis fits all four at -0.76. Placement ranges
# over 0.91 ns, so no margin fits all four; 0.27 fits draws 1, 3 and 4 and
# leaves draw 2 0.61 ns off.
#
# Release 1.9 reads routed parasitics from sign-off's extractor, which
# moves the routed figure (run r172: +0.998, +1.132, +0.764 and +1.100 ns
# on draws 1 to 4). The stages read -0.932, -1.066, -0.698 and -1.034 ns
# (synthesis), +0.066, +0.445, +0.371 and +0.125 ns (placement) and
# +0.130, -0.291, +0.004 and -0.375 ns (tree). Each margin is the middle
# of the four, and every draw fits within 0.3 ns; the tree ranges over
# 0.505 ns.
#
# The netlist of the lost-count fix (release 1.10) draws every placement
# anew (runs r178 and r179, draws 2 to 4 with the global-route gate and the
# tree's bound lifted for diagnosis: routed +1.300, +1.348, +0.867 and
# +1.059 ns). The stages read -0.789, -0.837, -0.356 and -0.548 ns
# (synthesis), +0.540, +0.504, +1.308 and +1.143 ns (placement) and -0.304,
# -0.432, -0.131 and -0.407 ns (tree). Synthesis at -0.60 and the tree at
# -0.28, the middle of each range, fit all four. Placement ranges over
# 0.80 ns; 0.52 fits draws 1 and 2, the committed draw 1 among them, and
# leaves draws 3 and 4 0.79 and 0.62 ns off.
set stage_margin(synthesis) -0.60
set stage_margin(placement)  0.52
set stage_margin(cts)       -0.28
