// Included inside a miter module with inputs clk and rst_n: counts the rising edges of the first
// reset, which lasts RESET_EDGES edges, and gives reset_done once they have passed. The miter's
// assertions hold from reset_done on.
`ifndef RESET_EDGES
`define RESET_EDGES 2
`endif

  // cycle count up to the end of the first reset
  logic [2:0] cycle = 3'd0;
  logic       reset_done;

  always_ff @(posedge clk) begin
    if (!reset_done) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign reset_done = cycle >= 3'(`RESET_EDGES);

  // first reset
  always_comb begin
    if (!reset_done) begin
      assume (!rst_n);
    end
  end
