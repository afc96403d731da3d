# ============================================================================
# stage_margins.tcl          clk_pix stage margins against the route
# ============================================================================

# Setup slack of clk_pix by which each stage's report differs from the
# extracted route at the slow corner (stage minus routed). The stage-margin
# check holds every stage to within 0.3 ns of the routed figure once its
# margin is taken off. The margins sit apart from the stage settings, so
# that a refit redoes no stage.
set stage_margin(synthesis) -0.83
set stage_margin(placement) -1.62
set stage_margin(cts)        0.46
