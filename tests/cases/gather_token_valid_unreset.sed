# ============================================================================
# gather_token_valid_unreset.sed  token valid without its asynchronous reset
# ============================================================================
s/^module ofu_gather (/module ofu_gather_mutant (/
/^    always_ff @(posedge clk or negedge rst_n) begin$/{
N
N
N
N
s/^    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            tok_valid <= 1'b0;\n        end else begin\n/    always_ff @(posedge clk) begin\n        begin\n/
}
