module cvt_decision_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             oldest,
  input  logic [1:0]       decided,
  input  logic [1:0]       decided_veto,
  input  logic [1:0][31:0] decided_track,
  output logic             take,
  output logic             decision_valid,
  output logic             decision_veto,
  output logic [31:0]      decision_track
);

  assign take = decided[oldest];

  // east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_veto  <= 1'b0;
      decision_track <= '0;
    end else begin
      decision_valid <= take;
      decision_veto  <= take & decided_veto[oldest];
      decision_track <= take ? decided_track[oldest] : 32'd0;
    end
  end

endmodule
