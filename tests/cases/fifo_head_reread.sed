# ============================================================================
# fifo_head_reread.sed       FIFO output register reloads the presented word
# ============================================================================
s/^\(    assign read_address = \)head_held ? read_pointer\[4:0\] + 5'd1 : read_pointer\[4:0\];$/\1read_pointer[4:0];/
