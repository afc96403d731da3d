# ============================================================================
# stage_margins.tcl          clk_pix stage margins against the route
# ============================================================================

# Setup slack of clk_pix by which each stage's report differs from the
# extracted route at the slow corner (stage minus routed). The stage-margin
# check holds every stage to within 0.3 ns of the routed figure once its
# margin is taken off. The margins sit apart from the stage settings, so
# that a refit redoes no stage.
#
# Each margin is the mean over draws 2 and 3 of run r86 (routed +1.666 and
# +1.540 ns), whose stages read +0.476 ns (synthesis), +1.311 and
# +1.513 ns (placement, repaired and legalized) and +1.678 and +1.942 ns
# (tree, after repair at three corners). Draw 1 is left out, because its
# ECO ended at -1.823 ns. Draws 4 and 5 (run r88) check them.
set stage_margin(synthesis) -1.13
set stage_margin(placement) -0.19
set stage_margin(cts)        0.21
