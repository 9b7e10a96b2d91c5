module hough_tile #(
  parameter int ANGLES_PER_TILE = 6
) (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [1:0] tile_index,
  input  logic       hit_valid,
  input  logic       hit_end,
  input  logic [9:0] hit_x,
  input  logic [9:0] hit_y,
  output logic       candidate_valid,
  output logic       candidate_found,
  output logic [3:0] candidate_angle,
  output logic [4:0] candidate_bin,
  output logic [2:0] candidate_upper,
  output logic [2:0] candidate_lower,
  input  logic       scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic       scan_mode,
  input  logic [1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0] scan_out
);

  localparam int BINS = 32;
  localparam int GROUP_BINS = 8;
  localparam int GROUPS = BINS / GROUP_BINS;
  localparam int ANGLE_BITS = $clog2(ANGLES_PER_TILE);

  typedef struct packed {
    logic [3:0] score;
    logic [4:0] bin;
    logic [2:0] upper;
    logic [2:0] lower;
  } bin_entry_t;

  // the right entry covers higher bins, so it must win strictly
  function automatic bin_entry_t preferred(bin_entry_t left, bin_entry_t right);
    return (right.score > left.score) ? right : left;
  endfunction

  // chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic       input_valid;
  logic       input_end;
  logic [9:0] input_x;
  logic [9:0] input_y;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      input_valid <= 1'b0;
      input_end   <= 1'b0;
    end else begin
      input_valid <= hit_valid;
      input_end   <= hit_end;
    end
  end

  always_ff @(posedge core_clk) begin
    input_x <= hit_x;
    input_y <= hit_y;
  end

  // end marker and scan sequence
  // The end marker takes the same three stages as a hit from copy to radius,
  // so scan_select[0] rises in the cycle its slot reaches the counters.
  logic [2:0]                 end_pipeline;
  logic [ANGLES_PER_TILE-1:0] scan_select;
  logic                       clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_pipeline <= '0;
      scan_select  <= '0;
    end else begin
      end_pipeline <= {end_pipeline[1:0], input_end};
      scan_select  <= {scan_select[ANGLES_PER_TILE-2:0], end_pipeline[2]};
    end
  end

  assign clear = scan_select[ANGLES_PER_TILE-1];

  // rows
  logic [BINS-1:0][2:0] row_upper [ANGLES_PER_TILE];
  logic [BINS-1:0][2:0] row_lower [ANGLES_PER_TILE];

  for (genvar i = 0; i < ANGLES_PER_TILE; i++) begin : row
    hough_row #(
      .LOCAL_ANGLE (i)
    ) u_row (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .tile_index  (tile_index),
      .hit_valid   (input_valid),
      .hit_x       (input_x),
      .hit_y       (input_y),
      .clear       (clear),
      .count_upper (row_upper[i]),
      .count_lower (row_lower[i])
    );
  end

  // row select
  logic [BINS-1:0][2:0]  selected_upper;
  logic [BINS-1:0][2:0]  selected_lower;
  logic [ANGLE_BITS-1:0] selected_angle;

  always_comb begin
    selected_upper = '0;
    selected_lower = '0;
    selected_angle = '0;
    for (int i = 0; i < ANGLES_PER_TILE; i++) begin
      selected_upper |= row_upper[i] & {(BINS * 3){scan_select[i]}};
      selected_lower |= row_lower[i] & {(BINS * 3){scan_select[i]}};
      selected_angle |= scan_select[i] ? ANGLE_BITS'(i) : '0;
    end
  end

  logic                  read_valid;
  logic [ANGLE_BITS-1:0] read_angle;
  logic [BINS-1:0][2:0]  read_upper;
  logic [BINS-1:0][2:0]  read_lower;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |scan_select;
    end
  end

  always_ff @(posedge core_clk) begin
    read_angle <= selected_angle;
    read_upper <= selected_upper;
    read_lower <= selected_lower;
  end

  // best bin of each group
  bin_entry_t bin_entry [BINS];
  bin_entry_t pair_best [BINS / 2];
  bin_entry_t quad_best [BINS / 4];
  bin_entry_t octet_best [BINS / 8];

  always_comb begin
    for (int b = 0; b < BINS; b++) begin
      bin_entry[b].bin   = 5'(b);
      bin_entry[b].upper = read_upper[b];
      bin_entry[b].lower = read_lower[b];
      bin_entry[b].score = (read_upper[b] != 3'd0 && read_lower[b] != 3'd0) ? 4'(read_upper[b]) + 4'(read_lower[b]) : 4'd0;
    end
    for (int n = 0; n < BINS / 2; n++) begin
      pair_best[n] = preferred(bin_entry[2*n], bin_entry[2*n+1]);
    end
    for (int n = 0; n < BINS / 4; n++) begin
      quad_best[n] = preferred(pair_best[2*n], pair_best[2*n+1]);
    end
    for (int n = 0; n < BINS / 8; n++) begin
      octet_best[n] = preferred(quad_best[2*n], quad_best[2*n+1]);
    end
  end

  logic                  group_valid;
  logic [ANGLE_BITS-1:0] group_angle;
  logic [3:0]            group_score [GROUPS];
  logic [2:0]            group_offset [GROUPS];
  logic [2:0]            group_upper [GROUPS];
  logic [2:0]            group_lower [GROUPS];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    group_angle <= read_angle;
    for (int g = 0; g < GROUPS; g++) begin
      group_score[g]  <= octet_best[g].score;
      group_offset[g] <= octet_best[g].bin[2:0];
      group_upper[g]  <= octet_best[g].upper;
      group_lower[g]  <= octet_best[g].lower;
    end
  end

  // best bin of the row
  bin_entry_t group_entry [GROUPS];
  bin_entry_t half_best [GROUPS / 2];
  bin_entry_t row_best;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_entry[g].score = group_score[g];
      group_entry[g].bin   = {2'(g), group_offset[g]};
      group_entry[g].upper = group_upper[g];
      group_entry[g].lower = group_lower[g];
    end
    for (int n = 0; n < GROUPS / 2; n++) begin
      half_best[n] = preferred(group_entry[2*n], group_entry[2*n+1]);
    end
    row_best = preferred(half_best[0], half_best[1]);
  end

  logic                  best_valid;
  logic [ANGLE_BITS-1:0] best_angle;
  logic                  best_found;
  logic [4:0]            best_bin;
  logic [2:0]            best_upper;
  logic [2:0]            best_lower;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= group_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    best_angle <= group_angle;
    best_found <= row_best.score != 4'd0;
    best_bin   <= row_best.bin;
    best_upper <= row_best.upper;
    best_lower <= row_best.lower;
  end

  // output registers
  logic reported;

  assign reported = best_valid & best_found;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
      candidate_found <= 1'b0;
      candidate_angle <= 4'd0;
      candidate_bin   <= 5'd0;
      candidate_upper <= 3'd0;
      candidate_lower <= 3'd0;
    end else begin
      candidate_valid <= best_valid;
      candidate_found <= reported;
      candidate_angle <= best_valid ? 4'(best_angle) : 4'd0;
      candidate_bin   <= reported ? best_bin : 5'd0;
      candidate_upper <= reported ? best_upper : 3'd0;
      candidate_lower <= reported ? best_lower : 3'd0;
    end
  end

endmodule
