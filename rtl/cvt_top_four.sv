module cvt_top_four #(
  parameter int ANGLES_PER_TILE = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      candidate_valid,
  input  logic [3:0]      candidate_found,
  // a tile holds at most eight angles, so bit 3 of its local angle is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][3:0] candidate_angle,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][4:0] candidate_bin,
  input  logic [3:0][2:0] candidate_upper,
  input  logic [3:0][2:0] candidate_lower,
  output logic            records_complete,
  output logic            list_final,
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
  logic [3:0][2:0]        capture_angle;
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
  logic [3:0][1:0]        new_rank;
  logic [3:0]             order_valid;
  logic [3:0][4:0]        order_angle;
  logic [3:0][4:0]        order_bin;
  logic [3:0][2:0]        order_upper;
  logic [3:0][2:0]        order_lower;
  logic [3:0][3:0]        order_score;
  logic [3:0]             order_crosses;
  logic [3:0][9:0]        order_phi_plus;
  logic [3:0][9:0]        order_phi_minus;

  logic                   sorted_present;
  logic                   sorted_first;
  logic                   sorted_last;
  logic [3:0]             sorted_valid;
  logic [3:0][4:0]        sorted_angle;
  logic [3:0][4:0]        sorted_bin;
  logic [3:0][2:0]        sorted_upper;
  logic [3:0][2:0]        sorted_lower;
  logic [3:0][3:0]        sorted_score;
  logic [3:0]             sorted_crosses;
  logic [3:0][9:0]        sorted_phi_plus;
  logic [3:0][9:0]        sorted_phi_minus;
  logic                   sorted_clock;

  logic [3:0][3:0]        list_score;
  logic [3:0]             old_valid;
  logic [3:0][3:0]        new_beats_old;
  logic [3:0][5:0]        old_count;
  logic [3:0][5:0]        new_count;
  logic [3:0][3:0]        old_place;
  logic [3:0][3:0]        new_place;
  logic [3:0]             merged_valid;
  logic [3:0][4:0]        merged_angle;
  logic [3:0][4:0]        merged_bin;
  logic [3:0][2:0]        merged_upper;
  logic [3:0][2:0]        merged_lower;
  logic [3:0][3:0]        merged_score;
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
    for (int tile = 0; tile < 4; tile++) begin
      capture_angle[tile] <= candidate_angle[tile][2:0];
    end
    capture_bin   <= candidate_bin;
    capture_upper <= candidate_upper;
    capture_lower <= candidate_lower;
  end

  // record count within the event
  assign record_valid     = |capture_valid;
  assign record_first     = record_index == '0;
  assign records_complete = record_valid && record_index == INDEX_WIDTH'(ANGLES_PER_TILE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index <= '0;
    end else if (records_complete) begin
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

  // order of the four records, tiles hold increasing angles so an equal score ranks the lower tile first
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      new_rank[tile] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other < tile) begin
          new_rank[tile] = new_rank[tile] + {1'b0, new_valid[other] & (new_score[other] >= new_score[tile])};
        end else if (other > tile) begin
          new_rank[tile] = new_rank[tile] + {1'b0, new_valid[other] & (new_score[other] > new_score[tile])};
        end
      end
    end
  end

  always_comb begin
    order_valid     = '0;
    order_angle     = '0;
    order_bin       = '0;
    order_upper     = '0;
    order_lower     = '0;
    order_score     = '0;
    order_crosses   = '0;
    order_phi_plus  = '0;
    order_phi_minus = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int tile = 0; tile < 4; tile++) begin
        if (new_valid[tile] && new_rank[tile] == 2'(slot)) begin
          order_valid[slot]     = 1'b1;
          order_angle[slot]     = order_angle[slot] | new_angle[tile];
          order_bin[slot]       = order_bin[slot] | capture_bin[tile];
          order_upper[slot]     = order_upper[slot] | capture_upper[tile];
          order_lower[slot]     = order_lower[slot] | capture_lower[tile];
          order_score[slot]     = order_score[slot] | new_score[tile];
          order_crosses[slot]   = order_crosses[slot] | new_crosses[tile];
          order_phi_plus[slot]  = order_phi_plus[slot] | new_phi_plus[tile];
          order_phi_minus[slot] = order_phi_minus[slot] | new_phi_minus[tile];
        end
      end
    end
  end

  // sorted records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_present <= 1'b0;
      sorted_first   <= 1'b0;
      sorted_last    <= 1'b0;
      list_final     <= 1'b0;
    end else begin
      sorted_present <= record_valid;
      sorted_first   <= record_valid & record_first;
      sorted_last    <= records_complete;
      list_final     <= sorted_last;
    end
  end

  cvt_clock_gate u_sorted_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (scan_en),
    .gated_clk   (sorted_clock)
  );

  always_ff @(posedge sorted_clock) begin
    sorted_valid     <= order_valid;
    sorted_angle     <= order_angle;
    sorted_bin       <= order_bin;
    sorted_upper     <= order_upper;
    sorted_lower     <= order_lower;
    sorted_score     <= order_score;
    sorted_crosses   <= order_crosses;
    sorted_phi_plus  <= order_phi_plus;
    sorted_phi_minus <= order_phi_minus;
  end

  // merge of two sorted lists, the list restarts with the first record of an event
  assign old_valid = list_valid & {4{~sorted_first}};

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int slot = 0; slot < 4; slot++) begin
        new_beats_old[tile][slot] = sorted_valid[tile] &
          (~old_valid[slot] | ({sorted_score[tile], ~sorted_angle[tile]} > {list_score[slot], ~list_angle[slot]}));
      end
    end
  end

  // both counts are thermometer codes, so a place is found without adding
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      old_count[entry] = 6'b000001;
      new_count[entry] = 6'b000001;
      for (int other = 0; other < 4; other++) begin
        old_count[entry][other + 1] = new_beats_old[other][entry];
        new_count[entry][other + 1] = old_valid[other] & ~new_beats_old[entry][other];
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < 4; entry++) begin
        old_place[slot][entry] = 1'b0;
        new_place[slot][entry] = 1'b0;
        if (entry <= slot) begin
          old_place[slot][entry] = old_valid[entry] & old_count[entry][slot - entry] & ~old_count[entry][slot - entry + 1];
          new_place[slot][entry] = sorted_valid[entry] & new_count[entry][slot - entry] &
                                   ~new_count[entry][slot - entry + 1];
        end
      end
    end
  end

  always_comb begin
    merged_valid     = '0;
    merged_angle     = '0;
    merged_bin       = '0;
    merged_upper     = '0;
    merged_lower     = '0;
    merged_score     = '0;
    merged_crosses   = '0;
    merged_phi_plus  = '0;
    merged_phi_minus = '0;
    for (int slot = 0; slot < 4; slot++) begin
      for (int entry = 0; entry < 4; entry++) begin
        if (old_place[slot][entry]) begin
          merged_valid[slot]     = 1'b1;
          merged_angle[slot]     = merged_angle[slot] | list_angle[entry];
          merged_bin[slot]       = merged_bin[slot] | list_bin[entry];
          merged_upper[slot]     = merged_upper[slot] | list_upper[entry];
          merged_lower[slot]     = merged_lower[slot] | list_lower[entry];
          merged_score[slot]     = merged_score[slot] | list_score[entry];
          merged_crosses[slot]   = merged_crosses[slot] | list_crosses[entry];
          merged_phi_plus[slot]  = merged_phi_plus[slot] | list_phi_plus[entry];
          merged_phi_minus[slot] = merged_phi_minus[slot] | list_phi_minus[entry];
        end
        if (new_place[slot][entry]) begin
          merged_valid[slot]     = 1'b1;
          merged_angle[slot]     = merged_angle[slot] | sorted_angle[entry];
          merged_bin[slot]       = merged_bin[slot] | sorted_bin[entry];
          merged_upper[slot]     = merged_upper[slot] | sorted_upper[entry];
          merged_lower[slot]     = merged_lower[slot] | sorted_lower[entry];
          merged_score[slot]     = merged_score[slot] | sorted_score[entry];
          merged_crosses[slot]   = merged_crosses[slot] | sorted_crosses[entry];
          merged_phi_plus[slot]  = merged_phi_plus[slot] | sorted_phi_plus[entry];
          merged_phi_minus[slot] = merged_phi_minus[slot] | sorted_phi_minus[entry];
        end
      end
    end
  end

  // running list
  cvt_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (sorted_present),
    .test_enable (scan_en),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    list_valid     <= merged_valid;
    list_angle     <= merged_angle;
    list_bin       <= merged_bin;
    list_upper     <= merged_upper;
    list_lower     <= merged_lower;
    list_score     <= merged_score;
    list_crosses   <= merged_crosses;
    list_phi_plus  <= merged_phi_plus;
    list_phi_minus <= merged_phi_minus;
  end

endmodule
