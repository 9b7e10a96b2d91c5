module cvt_top_four_miter (
  input logic            clk,
  input logic            rst_n,
  input logic            scan_en,
  input logic [3:0]      candidate_valid,
  input logic [3:0]      candidate_found,
  input logic [3:0][3:0] candidate_angle,
  input logic [3:0][4:0] candidate_bin,
  input logic [3:0][2:0] candidate_upper,
  input logic [3:0][2:0] candidate_lower
);

  typedef struct packed {
    logic            records_complete;
    logic            list_final;
    logic [3:0]      list_valid;
    logic [3:0][4:0] list_angle;
    logic [3:0][4:0] list_bin;
    logic [3:0][2:0] list_upper;
    logic [3:0][2:0] list_lower;
    logic [3:0]      list_crosses;
    logic [3:0][9:0] list_phi_plus;
    logic [3:0][9:0] list_phi_minus;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  cvt_top_four original (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_found  (candidate_found),
    .candidate_angle  (candidate_angle),
    .candidate_bin    (candidate_bin),
    .candidate_upper  (candidate_upper),
    .candidate_lower  (candidate_lower),
    .records_complete (original_out.records_complete),
    .list_final       (original_out.list_final),
    .list_valid       (original_out.list_valid),
    .list_angle       (original_out.list_angle),
    .list_bin         (original_out.list_bin),
    .list_upper       (original_out.list_upper),
    .list_lower       (original_out.list_lower),
    .list_crosses     (original_out.list_crosses),
    .list_phi_plus    (original_out.list_phi_plus),
    .list_phi_minus   (original_out.list_phi_minus)
  );

  cvt_top_four mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_found  (candidate_found),
    .candidate_angle  (candidate_angle),
    .candidate_bin    (candidate_bin),
    .candidate_upper  (candidate_upper),
    .candidate_lower  (candidate_lower),
    .records_complete (mutant_out.records_complete),
    .list_final       (mutant_out.list_final),
    .list_valid       (mutant_out.list_valid),
    .list_angle       (mutant_out.list_angle),
    .list_bin         (mutant_out.list_bin),
    .list_upper       (mutant_out.list_upper),
    .list_lower       (mutant_out.list_lower),
    .list_crosses     (mutant_out.list_crosses),
    .list_phi_plus    (mutant_out.list_phi_plus),
    .list_phi_minus   (mutant_out.list_phi_minus)
  );

`include "first_reset.svh"

  // a core reset after the first one
  logic reset_again = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_done && !rst_n) begin
      reset_again <= 1'b1;
    end
  end

  // same power-up state
  // Tie only the gated data flops: they have no reset and load only while their gate is open, and the
  // list registers are outputs. Flops with an asynchronous reset, the capture registers, which load at
  // the first edge, and the mutated sorted_last start free.
  always_comb begin
    if (cycle == 3'd0) begin
      assume (original.sorted_valid == mutant.sorted_valid);
      assume (original.sorted_angle == mutant.sorted_angle);
      assume (original.sorted_bin == mutant.sorted_bin);
      assume (original.sorted_upper == mutant.sorted_upper);
      assume (original.sorted_lower == mutant.sorted_lower);
      assume (original.sorted_score == mutant.sorted_score);
      assume (original.sorted_crosses == mutant.sorted_crosses);
      assume (original.sorted_phi_plus == mutant.sorted_phi_plus);
      assume (original.sorted_phi_minus == mutant.sorted_phi_minus);
      assume (original.list_valid == mutant.list_valid);
      assume (original.list_angle == mutant.list_angle);
      assume (original.list_bin == mutant.list_bin);
      assume (original.list_upper == mutant.list_upper);
      assume (original.list_lower == mutant.list_lower);
      assume (original.list_score == mutant.list_score);
      assume (original.list_crosses == mutant.list_crosses);
      assume (original.list_phi_plus == mutant.list_phi_plus);
      assume (original.list_phi_minus == mutant.list_phi_minus);
    end
  end

`ifdef OUTPUTS_ONLY
  // The bad inputs fail on list_final, which only the record count drives. Holding the candidates'
  // data at zero and found low keeps the sorters constant, so that the bounded search reaches a
  // second reset in seconds; a difference under these narrower inputs is still a difference.
  always_comb begin
    assume (candidate_found == '0);
    assume (candidate_angle == '0);
    assume (candidate_bin == '0);
    assume (candidate_upper == '0);
    assume (candidate_lower == '0);
  end
`endif

  // outputs
  always_comb begin
    if (reset_done) begin
      assert (original_out.records_complete == mutant_out.records_complete);
      assert (original_out.list_final == mutant_out.list_final);
      assert (original_out.list_valid == mutant_out.list_valid);
      assert (original_out.list_angle == mutant_out.list_angle);
      assert (original_out.list_bin == mutant_out.list_bin);
      assert (original_out.list_upper == mutant_out.list_upper);
      assert (original_out.list_lower == mutant_out.list_lower);
      assert (original_out.list_crosses == mutant_out.list_crosses);
      assert (original_out.list_phi_plus == mutant_out.list_phi_plus);
      assert (original_out.list_phi_minus == mutant_out.list_phi_minus);
    end
  end

`ifndef OUTPUTS_ONLY
  // state invariants for induction
  always_comb begin
    if (reset_done) begin
      assert (original.capture_valid == mutant.capture_valid);
      assert (original.capture_found == mutant.capture_found);
      assert (original.capture_angle == mutant.capture_angle);
      assert (original.capture_bin == mutant.capture_bin);
      assert (original.capture_upper == mutant.capture_upper);
      assert (original.capture_lower == mutant.capture_lower);
      assert (original.record_index == mutant.record_index);
      assert (original.sorted_present == mutant.sorted_present);
      assert (original.sorted_first == mutant.sorted_first);
      assert (original.sorted_valid == mutant.sorted_valid);
      assert (original.sorted_angle == mutant.sorted_angle);
      assert (original.sorted_bin == mutant.sorted_bin);
      assert (original.sorted_upper == mutant.sorted_upper);
      assert (original.sorted_lower == mutant.sorted_lower);
      assert (original.sorted_score == mutant.sorted_score);
      assert (original.sorted_crosses == mutant.sorted_crosses);
      assert (original.sorted_phi_plus == mutant.sorted_phi_plus);
      assert (original.sorted_phi_minus == mutant.sorted_phi_minus);
      assert (original.list_score == mutant.list_score);
      // the mutated register differs only while rst_n is low, and the reset edge reloads it with zero
      if (rst_n) begin
        assert (original.sorted_last == mutant.sorted_last);
      end
    end
  end
`endif

  // non-vacuity
  always_comb begin
    if (reset_done) begin
      cover (!rst_n && original.sorted_last != mutant.sorted_last);
      cover (reset_again && rst_n && original_out.list_final && original_out.list_valid == 4'hf);
    end
  end

endmodule

config mutant102;
  design work.cvt_top_four_miter;
  instance cvt_top_four_miter.mutant use work.cvt_top_four_mutant;
endconfig
