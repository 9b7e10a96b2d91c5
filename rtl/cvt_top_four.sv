module cvt_top_four #(
  parameter int ANGLES_PER_TILE = 8
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      candidate_valid,
  input  logic [3:0]      candidate_found,
  input  logic [3:0][3:0] candidate_angle,
  input  logic [3:0][4:0] candidate_bin,
  input  logic [3:0][2:0] candidate_upper,
  input  logic [3:0][2:0] candidate_lower,
  output logic            record_early,
  output logic            record_last,
  output logic [3:0]      list_valid,
  output logic [3:0][4:0] list_angle,
  output logic [3:0][4:0] list_bin,
  output logic [3:0][2:0] list_upper,
  output logic [3:0][2:0] list_lower,
  output logic [3:0]      list_crosses,
  output logic [3:0][9:0] list_phi_plus,
  output logic [3:0][9:0] list_phi_minus
);

  localparam int INDEX_WIDTH = $clog2(ANGLES_PER_TILE);

  logic [3:0]             capture_valid;
  logic [3:0]             capture_found;
  logic [3:0][3:0]        capture_angle;
  logic [3:0][4:0]        capture_bin;
  logic [3:0][2:0]        capture_upper;
  logic [3:0][2:0]        capture_lower;
  logic                   record_valid;
  logic [INDEX_WIDTH-1:0] record_index;
  logic                   record_first;

  logic [3:0]             new_valid;
  logic [3:0][4:0]        new_angle;
  logic [3:0][3:0]        new_score;
  logic [3:0]             new_crosses;
  logic [3:0][9:0]        new_phi_plus;
  logic [3:0][9:0]        new_phi_minus;
  logic [3:0]             old_valid;
  logic [3:0][3:0]        old_score;
  logic [3:0][3:0]        new_beats_old;
  logic [7:0][2:0]        rank;
  logic [7:0]             entry_valid;
  logic [7:0][4:0]        entry_angle;
  logic [7:0][4:0]        entry_bin;
  logic [7:0][2:0]        entry_upper;
  logic [7:0][2:0]        entry_lower;
  logic [7:0]             entry_crosses;
  logic [7:0][9:0]        entry_phi_plus;
  logic [7:0][9:0]        entry_phi_minus;
  logic [3:0]             merged_valid;
  logic [3:0][4:0]        merged_angle;
  logic [3:0][4:0]        merged_bin;
  logic [3:0][2:0]        merged_upper;
  logic [3:0][2:0]        merged_lower;
  logic [3:0]             merged_crosses;
  logic [3:0][9:0]        merged_phi_plus;
  logic [3:0][9:0]        merged_phi_minus;
  logic                   list_clock;

  // capture at the east mouth
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_found <= candidate_found;
    capture_angle <= candidate_angle;
    capture_bin   <= candidate_bin;
    capture_upper <= candidate_upper;
    capture_lower <= candidate_lower;
  end

  // record count within the event
  assign record_valid = |capture_valid;
  assign record_first = record_index == '0;
  assign record_early = record_valid && record_index == INDEX_WIDTH'(ANGLES_PER_TILE - 2);
  assign record_last  = record_valid && record_index == INDEX_WIDTH'(ANGLES_PER_TILE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index <= '0;
    end else if (record_last) begin
      record_index <= '0;
    end else if (record_valid) begin
      record_index <= record_index + 1'b1;
    end
  end

  // arriving records and their crossings
  for (genvar tile = 0; tile < 4; tile++) begin : arrival
    assign new_valid[tile] = capture_valid[tile] & capture_found[tile];
    assign new_angle[tile] = 5'(tile * ANGLES_PER_TILE) + 5'(capture_angle[tile]);
    assign new_score[tile] = 4'(capture_upper[tile]) + 4'(capture_lower[tile]);

    cvt_crossing u_crossing (
      .angle     (new_angle[tile]),
      .bin_index (capture_bin[tile]),
      .crosses   (new_crosses[tile]),
      .phi_plus  (new_phi_plus[tile]),
      .phi_minus (new_phi_minus[tile])
    );
  end

  // the list restarts with the first record of an event
  for (genvar slot = 0; slot < 4; slot++) begin : held
    assign old_valid[slot] = list_valid[slot] & ~record_first;
    assign old_score[slot] = 4'(list_upper[slot]) + 4'(list_lower[slot]);
  end

  // pairwise order, higher score first, then lower angle
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int slot = 0; slot < 4; slot++) begin
        new_beats_old[tile][slot] = {new_score[tile], ~new_angle[tile]} > {old_score[slot], ~list_angle[slot]};
      end
    end
  end

  // rank of every entry among the valid ones
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      rank[slot] = 3'(slot);
      for (int tile = 0; tile < 4; tile++) begin
        rank[slot] = rank[slot] + 3'(new_valid[tile] & new_beats_old[tile][slot]);
      end
    end
    for (int tile = 0; tile < 4; tile++) begin
      rank[4 + tile] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        rank[4 + tile] = rank[4 + tile] + {2'd0, old_valid[slot] & ~new_beats_old[tile][slot]};
      end
      // tiles hold increasing angles, so an equal score ranks the lower tile first
      for (int other = 0; other < 4; other++) begin
        if (other < tile) begin
          rank[4 + tile] = rank[4 + tile] + 3'(new_valid[other] & (new_score[other] >= new_score[tile]));
        end else if (other > tile) begin
          rank[4 + tile] = rank[4 + tile] + 3'(new_valid[other] & (new_score[other] > new_score[tile]));
        end
      end
    end
  end

  assign entry_valid     = {new_valid, old_valid};
  assign entry_angle     = {new_angle, list_angle};
  assign entry_bin       = {capture_bin, list_bin};
  assign entry_upper     = {capture_upper, list_upper};
  assign entry_lower     = {capture_lower, list_lower};
  assign entry_crosses   = {new_crosses, list_crosses};
  assign entry_phi_plus  = {new_phi_plus, list_phi_plus};
  assign entry_phi_minus = {new_phi_minus, list_phi_minus};

  // slot k takes the valid entry of rank k
  always_comb begin
    merged_valid     = '0;
    merged_angle     = '0;
    merged_bin       = '0;
    merged_upper     = '0;
    merged_lower     = '0;
    merged_crosses   = '0;
    merged_phi_plus  = '0;
    merged_phi_minus = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (entry_valid[entry] && rank[entry] == 3'(slot)) begin
          merged_valid[slot]     = 1'b1;
          merged_angle[slot]     = merged_angle[slot] | entry_angle[entry];
          merged_bin[slot]       = merged_bin[slot] | entry_bin[entry];
          merged_upper[slot]     = merged_upper[slot] | entry_upper[entry];
          merged_lower[slot]     = merged_lower[slot] | entry_lower[entry];
          merged_crosses[slot]   = merged_crosses[slot] | entry_crosses[entry];
          merged_phi_plus[slot]  = merged_phi_plus[slot] | entry_phi_plus[entry];
          merged_phi_minus[slot] = merged_phi_minus[slot] | entry_phi_minus[entry];
        end
      end
    end
  end

  // running list
  cvt_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    list_valid     <= merged_valid;
    list_angle     <= merged_angle;
    list_bin       <= merged_bin;
    list_upper     <= merged_upper;
    list_lower     <= merged_lower;
    list_crosses   <= merged_crosses;
    list_phi_plus  <= merged_phi_plus;
    list_phi_minus <= merged_phi_minus;
  end

endmodule
