`timescale 1ns/1ps

// A chain's length is the delay after which the random stream leaves it unchanged.
module scan_flush #(
  parameter int  CHAINS    = 2,
  parameter int  CYCLES    = 1400,
  parameter real PERIOD_NS = 40.0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // at least this many bits must come out intact
  localparam int COMPARED = 128;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  initial begin
    clock   = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
    end
    #(PERIOD_NS);

    // inputs change and outputs are sampled at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int delay = 1; delay <= CYCLES - COMPARED && length == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
          if (seen[cycle][chain] !== sent[cycle - delay][chain]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = delay;
        end
      end
      if (length > 0) begin
        $display("chain %0d length %0d", chain, length);
      end else begin
        $display("chain %0d broken", chain);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
