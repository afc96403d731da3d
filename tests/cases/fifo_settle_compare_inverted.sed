# ============================================================================
# fifo_settle_compare_inverted.sed  clk_fab request drop on an inverted compare
# ============================================================================
s/^\(            if (ack_count\) == \(2'(COPY_SETTLE)) begin\)$/\1 != \2/
