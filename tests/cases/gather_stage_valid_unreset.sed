# ============================================================================
# gather_stage_valid_unreset.sed  gather stage valid without its reset
# ============================================================================
/^    always_ff @(posedge clk or negedge rst_n) begin$/{
N
N
N
N
s/^    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            gather_valid <= 1'b0;\n        end else begin\n/    always_ff @(posedge clk) begin\n        begin\n/
}
