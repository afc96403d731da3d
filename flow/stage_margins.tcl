# ============================================================================
# stage_margins.tcl          clk_pix stage margins against the route
# ============================================================================

# Setup slack of clk_pix by which each stage's report differs from the
# extracted route at the slow corner (stage minus routed). The stage-margin
# check holds every stage to within 0.3 ns of the routed figure once its
# margin is taken off. The margins sit apart from the stage settings, so
# that a refit redoes no stage.
#
# Each margin is the mean over runs r50, r51 and r54 (draws 1, 2 and 2,
# routed +1.857, +1.548 and +1.797 ns), whose stages read +0.476 ns
# (synthesis), +1.500, +1.965 and +1.311 ns (placement, repaired and
# legalized) and +1.964, +1.792 and +1.858 ns (tree, after repair). Run r61
# (draw 3, with the region buffers of the clock tree) checks them. The
# placement figure scatters by 0.9 ns over the draws while the route
# scatters by 0.3 ns, so the placement margin holds on r61 and r50 but not
# on r51 and r54.
set stage_margin(synthesis) -1.26
set stage_margin(placement) -0.14
set stage_margin(cts)        0.14
