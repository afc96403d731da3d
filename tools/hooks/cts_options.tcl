# ============================================================================
# cts_options.tcl            tree builder options of the router
# ============================================================================

# Balanced tree without skew on purpose: port budgets count from the mean
# arrival, and the timing-driven mode joined far cells in twos to fours,
# which gave 15 to 18 levels (CTS-0995). Gates are copied where their
# registers spread over a macro face, so that one gate's subtree no longer
# spans 1.4 mm and arrives late (u_vtrack_dr.write_data, 0.85 ns spread).
set ::cts_tool_options {-no_timing -clone_clock_gates}
