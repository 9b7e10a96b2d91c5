`timescale 1ns/1ps

// Both test clocks run from one source, in phase, at the shift period.
module pasni_cvt_scan_tb #(
  parameter int CYCLES = 1400
);

  logic        clock;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  scan_flush #(
    .CHAINS (12),
    .CYCLES (CYCLES)
  ) u_flush (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  pasni_cvt dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .hit0_valid     (1'b0),
    .hit0_data      (32'd0),
    .hit0_ready     (),
    .hit1_valid     (1'b0),
    .hit1_data      (32'd0),
    .hit1_ready     (),
    .cluster_valid  (1'b0),
    .cluster_data   (32'd0),
    .cluster_ready  (),
    .decision_valid (),
    .decision_veto  (),
    .decision_track (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
