# ============================================================================
# sram_write_hold_removed.sed  write port gated to its selected cycles only
# ============================================================================
s/^\(        \.enable      (write_enable\) | write_hold)/\1)/
