`timescale 1ns/1ps

module reset_xprop_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real RING_PERIOD_NS = 50.0;
  // the specification's minimum reset length
  localparam real RESET_NS       = 200.0;
  localparam int  CHECK_CYCLES   = 400;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        hit0_ready;
  logic        hit1_ready;
  logic        cluster_ready;
  logic        decision_valid;
  logic        decision_veto;
  logic [31:0] decision_track;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [11:0] scan_out;

  // Data inputs stay unknown while their valid is low, so that an unqualified use shows as X.
  pasni_cvt dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .hit0_valid     (1'b0),
    .hit0_data      (32'bx),
    .hit0_ready     (hit0_ready),
    .hit1_valid     (1'b0),
    .hit1_data      (32'bx),
    .hit1_ready     (hit1_ready),
    .cluster_valid  (1'b0),
    .cluster_data   (32'bx),
    .cluster_ready  (cluster_ready),
    .decision_valid (decision_valid),
    .decision_veto  (decision_veto),
    .decision_track (decision_track),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'bx),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  int samples = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic sample(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("unknown %s = %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      sample("hit0_ready", hit0_ready);
      sample("hit1_ready", hit1_ready);
      sample("cluster_ready", cluster_ready);
      sample("decision_valid", decision_valid);
      sample("decision_veto", decision_veto);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample("ring_out_valid", ring_out_valid);
    end
  end

  // both resets from time zero for the minimum length, released together
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("samples %0d unknown %0d until %0.1f ns", samples, unknown, $realtime);
    if (unknown == 0 && samples > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
