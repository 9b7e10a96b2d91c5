module cvt_match_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  input  logic [11:0]      reserve_number,
  input  logic             reserve_discard,
  input  logic             pair_accept,
  input  logic             pair_buffer,
  input  logic [8:0]       pair_count,
  input  logic             pair_drop,
  input  logic             early,
  input  logic             load,
  input  logic [3:0]       list_valid,
  input  logic [3:0][4:0]  list_angle,
  input  logic [3:0][4:0]  list_bin,
  input  logic [3:0][2:0]  list_upper,
  input  logic [3:0][2:0]  list_lower,
  input  logic [3:0]       list_crosses,
  input  logic [3:0]       list_cut,
  input  logic [3:0][9:0]  list_plus_low,
  input  logic [3:0][9:0]  list_plus_high,
  input  logic [3:0]       list_plus_wrap,
  input  logic [3:0][9:0]  list_minus_low,
  input  logic [3:0][9:0]  list_minus_high,
  input  logic [3:0]       list_minus_wrap,
  input  logic [9:0]       mip_energy_min,
  input  logic [9:0]       mip_energy_max,
  input  logic [1:0][19:0] cluster_word,
  input  logic             release_unit,
  output logic             reserved,
  output logic             pair_pending,
  output logic             discard,
  output logic             finished,
  output logic [11:0]      event_number,
  output logic             read_request,
  output logic             read_buffer,
  output logic [7:0]       read_address,
  output logic             buffer_release,
  output logic             decided,
  output logic             decided_veto,
  output logic [31:0]      decided_track
);

  logic            paired;
  logic            replaying;
  logic            early_seen;
  logic            candidates_final;
  logic [8:0]      cluster_count;
  logic [8:0]      read_pointer;
  logic            reads_left;
  logic [2:0]      read_pipeline;
  logic            compare_valid;
  logic [7:0]      matched;
  logic            done;

  logic [3:0]      bank_valid;
  logic [3:0][4:0] bank_angle;
  logic [3:0][4:0] bank_bin;
  logic [3:0][2:0] bank_upper;
  logic [3:0][2:0] bank_lower;
  logic [3:0]      bank_crosses;
  logic [3:0]      bank_cut;
  logic [7:0][9:0] bank_low;
  logic [7:0][9:0] bank_high;
  logic [7:0]      bank_wrap;
  logic [9:0]      bank_energy_min;
  logic [9:0]      bank_energy_max;
  logic            bank_clock;

  logic [19:0]     word;
  logic [9:0]      energy;
  logic [9:0]      azimuth;
  logic            mip;
  logic [7:0]      in_window;

  logic [3:0]      match_plus;
  logic [3:0]      match_minus;
  logic [3:0]      candidate_veto;
  logic [1:0]      pick;
  logic            described;
  logic [22:0]     description;
  logic            decision_clock;

  // event state
  assign reads_left     = read_pointer != cluster_count;
  assign read_request   = replaying & reads_left & (early_seen | early);
  assign read_address   = read_pointer[7:0];
  assign buffer_release = replaying & ~reads_left;
  assign compare_valid  = read_pipeline[2];
  assign finished       = reserved & discard & candidates_final & ~pair_pending;
  assign done           = reserved & paired & candidates_final & ~replaying & ~(|read_pipeline) & ~decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved         <= 1'b0;
      discard          <= 1'b0;
      pair_pending     <= 1'b0;
      paired           <= 1'b0;
      replaying        <= 1'b0;
      early_seen       <= 1'b0;
      candidates_final <= 1'b0;
      read_pointer     <= '0;
      read_pipeline    <= '0;
      decided          <= 1'b0;
    end else begin
      read_pipeline <= {read_pipeline[1:0], read_request};
      if (reserve) begin
        reserved         <= 1'b1;
        discard          <= reserve_discard;
        pair_pending     <= 1'b1;
        paired           <= 1'b0;
        replaying        <= 1'b0;
        early_seen       <= 1'b0;
        candidates_final <= 1'b0;
        decided          <= 1'b0;
      end else begin
        if (release_unit) begin
          reserved         <= 1'b0;
          paired           <= 1'b0;
          candidates_final <= 1'b0;
          decided          <= 1'b0;
        end else if (done) begin
          decided <= 1'b1;
        end
        if (pair_drop) begin
          discard      <= 1'b1;
          pair_pending <= 1'b0;
        end else if (pair_accept) begin
          pair_pending <= 1'b0;
          paired       <= 1'b1;
          replaying    <= 1'b1;
        end else if (buffer_release) begin
          replaying <= 1'b0;
        end
        if (early) begin
          early_seen <= 1'b1;
        end
        if (load) begin
          candidates_final <= 1'b1;
        end
      end
      if (pair_accept) begin
        read_pointer <= '0;
      end else if (read_request) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      event_number <= reserve_number;
    end
    if (pair_accept) begin
      read_buffer   <= pair_buffer;
      cluster_count <= pair_count;
    end
  end

  // candidates and thresholds of the event
  cvt_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_valid      <= list_valid;
    bank_angle      <= list_angle;
    bank_bin        <= list_bin;
    bank_upper      <= list_upper;
    bank_lower      <= list_lower;
    bank_crosses    <= list_crosses;
    bank_cut        <= list_cut;
    for (int slot = 0; slot < 4; slot++) begin
      bank_low[2 * slot]      <= list_plus_low[slot];
      bank_high[2 * slot]     <= list_plus_high[slot];
      bank_wrap[2 * slot]     <= list_plus_wrap[slot];
      bank_low[2 * slot + 1]  <= list_minus_low[slot];
      bank_high[2 * slot + 1] <= list_minus_high[slot];
      bank_wrap[2 * slot + 1] <= list_minus_wrap[slot];
    end
    bank_energy_min <= mip_energy_min;
    bank_energy_max <= mip_energy_max;
  end

  // compare and accumulate
  assign word    = cluster_word[read_buffer];
  assign energy  = word[19:10];
  assign azimuth = word[9:0];
  assign mip     = energy >= bank_energy_min && energy <= bank_energy_max;

  always_comb begin
    for (int crossing = 0; crossing < 8; crossing++) begin
      if (bank_wrap[crossing]) begin
        in_window[crossing] = azimuth >= bank_low[crossing] || azimuth <= bank_high[crossing];
      end else begin
        in_window[crossing] = azimuth >= bank_low[crossing] && azimuth <= bank_high[crossing];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matched <= '0;
    end else if (load) begin
      matched <= '0;
    end else if (compare_valid && mip) begin
      matched <= matched | in_window;
    end
  end

  // decision of the event
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      match_plus[slot]     = bank_crosses[slot] & matched[2 * slot];
      match_minus[slot]    = bank_crosses[slot] & matched[2 * slot + 1];
      candidate_veto[slot] = bank_valid[slot] & bank_cut[slot] & match_plus[slot] & match_minus[slot];
    end
    casez (candidate_veto)
      4'b???1: pick = 2'd0;
      4'b??10: pick = 2'd1;
      4'b?100: pick = 2'd2;
      4'b1000: pick = 2'd3;
      default: pick = 2'd0;
    endcase
    described   = bank_valid[pick];
    description = {bank_angle[pick], bank_bin[pick], bank_upper[pick], bank_lower[pick], bank_cut[pick],
                   bank_crosses[pick], match_plus[pick], match_minus[pick], candidate_veto[pick], pick};
  end

  cvt_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decided_veto  <= |candidate_veto;
    decided_track <= {event_number[7:0], described, described ? description : 23'd0};
  end

endmodule
