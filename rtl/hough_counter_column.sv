module hough_counter_column (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       increment_upper,
  input  logic       increment_lower,
  output logic [2:0] count_upper,
  output logic [2:0] count_lower
);

  // saturating counts, clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_upper <= 3'd0;
      count_lower <= 3'd0;
    end else if (clear) begin
      count_upper <= 3'd0;
      count_lower <= 3'd0;
    end else begin
      if (increment_upper && count_upper != 3'd7) begin
        count_upper <= count_upper + 3'd1;
      end
      if (increment_lower && count_lower != 3'd7) begin
        count_lower <= count_lower + 3'd1;
      end
    end
  end

endmodule
