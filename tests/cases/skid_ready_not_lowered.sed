# ============================================================================
# skid_ready_not_lowered.sed  ingress ready kept high while the parser waits
# ============================================================================
s/^\(    assign ready_next *= credit_ok_next\) & ~stop_pending_next;$/\1;/
