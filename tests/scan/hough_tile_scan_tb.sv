`timescale 1ns/1ps

module hough_tile_scan_tb #(
  parameter int CYCLES = 1400
);

  logic       clock;
  logic [1:0] scan_in;
  logic [1:0] scan_out;

  scan_flush #(
    .CHAINS (2),
    .CYCLES (CYCLES)
  ) u_flush (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  hough_tile dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .tile_index      (2'd0),
    .hit_valid       (1'b0),
    .hit_end         (1'b0),
    .hit_x           (10'd0),
    .hit_y           (10'd0),
    .candidate_valid (),
    .candidate_found (),
    .candidate_angle (),
    .candidate_bin   (),
    .candidate_upper (),
    .candidate_lower (),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
