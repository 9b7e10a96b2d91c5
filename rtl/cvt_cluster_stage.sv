module cvt_cluster_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_end,
  input  logic [19:0] in_data,
  output logic        out_valid,
  output logic        out_end,
  output logic [19:0] out_data
);

  logic stage_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  cvt_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_end  <= in_end;
    out_data <= in_data;
  end

endmodule
