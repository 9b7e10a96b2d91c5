module cvt_sync_mutant #(
  parameter int STAGES      = 2,
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  // mutation: no reset branch, the chain shifts in reset as well
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], data_in};
  end

  assign data_out = stage[STAGES-1];

endmodule
