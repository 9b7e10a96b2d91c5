module hough_row #(
  parameter int LOCAL_ANGLE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       tile_index,
  input  logic             hit_valid,
  input  logic [9:0]       hit_x,
  input  logic [9:0]       hit_y,
  input  logic             clear,
  output logic [31:0][2:0] count_upper,
  output logic [31:0][2:0] count_lower
);

  localparam int BINS = 32;
  localparam int BIN_WIDTH = 20;
  localparam int BIN_OFFSET = 320;
  localparam int GROUP_BINS = 8;
  localparam int GROUPS = BINS / GROUP_BINS;

  logic              hit_valid_copy;
  logic signed [9:0] hit_x_copy;
  logic signed [9:0] hit_y_copy;
  logic              product_valid;
  logic              product_upper;
  logic signed [9:0] cosine_term;
  logic signed [9:0] sine_term;
  logic              radius_valid;
  logic              radius_upper;
  logic signed [10:0] radius;
  logic [BINS-1:0]   onehot_upper;
  logic [BINS-1:0]   onehot_lower;

  // angle constants
  logic signed [10:0] cosine;
  logic signed [10:0] sine;

  hough_angle_table u_angle (
    .tile_index  (tile_index),
    .local_angle (4'(LOCAL_ANGLE)),
    .cosine      (cosine),
    .sine        (sine)
  );

  // hit copy
  // Keep the copies of the rows apart, because synthesis would otherwise merge
  // the equal registers into one that drives every row.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_copy <= 1'b0;
    end else begin
      hit_valid_copy <= hit_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    hit_x_copy <= hit_x;
    hit_y_copy <= hit_y;
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      radius_valid  <= 1'b0;
    end else begin
      product_valid <= hit_valid_copy;
      radius_valid  <= product_valid;
    end
  end

  // radius pipeline
  // verilator lint_off UNUSEDSIGNAL
  logic signed [20:0] cosine_product;
  logic signed [20:0] sine_product;
  // verilator lint_on UNUSEDSIGNAL

  assign cosine_product = hit_x_copy * cosine;
  assign sine_product   = hit_y_copy * sine;

  // No constant of the table reaches -512, so every floored product lies in
  // -512 to 511 and bits 20:19 repeat the sign.
  always_ff @(posedge clk) begin
    product_upper <= ~hit_y_copy[9];
    cosine_term   <= cosine_product[18:9];
    sine_term     <= sine_product[18:9];
    radius_upper  <= product_upper;
    radius        <= 11'(cosine_term) + 11'(sine_term);
  end

  // bin decode
  logic [BINS:0]   at_least;
  logic [BINS-1:0] in_bin;

  for (genvar k = 0; k <= BINS; k++) begin : boundary
    localparam logic signed [10:0] LOWER_EDGE = 11'(BIN_WIDTH * k - BIN_OFFSET);
    assign at_least[k] = radius >= LOWER_EDGE;
  end

  assign in_bin = at_least[BINS-1:0] & ~at_least[BINS:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      onehot_upper <= '0;
      onehot_lower <= '0;
    end else begin
      onehot_upper <= in_bin & {BINS{radius_valid & radius_upper}};
      onehot_lower <= in_bin & {BINS{radius_valid & ~radius_upper}};
    end
  end

  // counter clock gates
  logic [GROUPS-1:0] group_clk;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic enable;

    assign enable = |onehot_upper[g*GROUP_BINS +: GROUP_BINS] | |onehot_lower[g*GROUP_BINS +: GROUP_BINS] | clear;

    cvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  // counters
  for (genvar b = 0; b < BINS; b++) begin : column
    hough_counter_column u_column (
      .clk             (group_clk[b / GROUP_BINS]),
      .rst_n           (rst_n),
      .clear           (clear),
      .increment_upper (onehot_upper[b]),
      .increment_lower (onehot_lower[b]),
      .count_upper     (count_upper[b]),
      .count_lower     (count_lower[b])
    );
  end

endmodule
