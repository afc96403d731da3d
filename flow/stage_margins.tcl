# ============================================================================
# stage_margins.tcl          clk_pix stage margins against the route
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
set stage_margin(synthesis) -1.31
set stage_margin(placement)  0.49
set stage_margin(cts)       -0.31
