# ============================================================================
# hold_repair.tcl            hold repair of the ends that miss
# ============================================================================

# The router's hold repair also pads ends that meet the margin narrowly.
# On run r62 the ECO found 2 ends under its margin and inserted 2,281
# buffers, and global route found none and inserted 1,675.
# -hold_missed_only keeps it to the ends under the margin.
repair_timing -hold -hold_margin $::hold_margin -hold_missed_only
