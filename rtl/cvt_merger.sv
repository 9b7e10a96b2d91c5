module cvt_merger #(
  parameter int ANGLES_PER_TILE = 6
) (
  input  logic             clk,
  // the memory enables take the reset synchronously, every other control flop asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic [1:0]       head_valid,
  input  logic [1:0][31:0] head_data,
  output logic [1:0]       head_pop,

  input  logic             event_slot_free,
  output logic             event_reserve,
  output logic [11:0]      event_number,
  output logic             event_discard,

  output logic             broadcast_valid,
  output logic             broadcast_end,
  output logic [9:0]       broadcast_x,
  output logic [9:0]       broadcast_y,

  input  logic             geometry_request,
  input  logic             geometry_write,
  input  logic [7:0]       geometry_address,
  input  logic [47:0]      geometry_write_data,
  output logic             geometry_grant,
  output logic             geometry_read_valid,
  output logic [47:0]      geometry_read_data,

  output logic             status_hit_out_of_range,
  output logic             status_hit_event_dropped
);

  localparam int SHADOW_WIDTH = (ANGLES_PER_TILE > 2) ? $clog2(ANGLES_PER_TILE) : 1;

  logic [1:0]             head_end;
  logic [1:0]             link_open;
  logic [1:0]             eligible;
  logic [1:0]             end_pop;
  logic [1:0]             drop_pop;
  logic [1:0]             link_done;
  logic [1:0]             end_seen;
  logic [1:0]             number_clk;
  logic [11:0]            end_number [2];
  logic [1:0][11:0]       number_now;
  logic                   shadow;
  logic [SHADOW_WIDTH-1:0] shadow_count;
  logic                   hit_issue;
  logic                   issue_link;
  logic                   last_link;
  logic                   commit;
  logic                   slot_free;
  logic [11:0]            difference;
  logic                   mismatch;
  logic                   link1_behind;
  logic                   dropping;
  logic                   drop_link;
  logic [11:0]            drop_gap;
  logic                   drop_behind;
  logic                   drop_done;

  logic                   between_events;
  logic                   grant_take;
  logic                   memory_enable;
  logic                   memory_write;
  logic [7:0]             memory_address;
  logic [47:0]            geometry_data;
  logic                   ring_read_stage;

  logic [7:0]             issue_address;
  logic [7:0]             issue_strip;
  logic                   valid1;
  logic                   valid2;
  logic                   valid3;
  logic                   valid4;
  logic                   end1;
  logic                   end2;
  logic                   end3;
  logic                   end4;
  logic [7:0]             strip1;
  logic [7:0]             strip2;
  logic [7:0]             strip3;
  logic signed [13:0]     step_x;
  logic signed [13:0]     step_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0]     product_x;
  logic signed [21:0]     product_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   product_clk;
  logic signed [13:0]     scaled_x;
  logic signed [13:0]     scaled_y;
  logic signed [9:0]      origin_x;
  logic signed [9:0]      origin_y;
  logic signed [14:0]     sum_x;
  logic signed [14:0]     sum_y;
  logic                   in_range;
  logic                   broadcast_clk;

  // link heads
  for (genvar link = 0; link < 2; link++) begin : head
    assign head_end[link]   = head_data[link][30];
    assign link_open[link]  = ~end_seen[link] & ~dropping;
    assign eligible[link]   = head_valid[link] & ~head_end[link] & link_open[link] & ~shadow;
    assign end_pop[link]    = head_valid[link] & head_end[link] & link_open[link];
    assign drop_pop[link]   = head_valid[link] & dropping & (drop_link == 1'(link));
    assign link_done[link]  = end_seen[link] | end_pop[link];
    assign number_now[link] = end_seen[link] ? end_number[link] : head_data[link][11:0];

    assign head_pop[link] = (hit_issue & (issue_link == 1'(link))) | end_pop[link] | drop_pop[link];

    cvt_clock_gate u_number_gate (
      .clk         (clk),
      .enable      (end_pop[link]),
      .test_enable (scan_en),
      .gated_clk   (number_clk[link])
    );

    logic [11:0] number;

    always_ff @(posedge number_clk[link]) begin
      number <= head_data[link][11:0];
    end

    assign end_number[link] = number;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_seen[link] <= 1'b0;
      end else if (commit) begin
        end_seen[link] <= 1'b0;
      end else if (end_pop[link]) begin
        end_seen[link] <= 1'b1;
      end
    end
  end

  // round robin
  assign hit_issue  = |eligible;
  assign issue_link = eligible[1] & (~eligible[0] | ~last_link);
  assign issue_address = head_data[issue_link][29:22];
  assign issue_strip   = head_data[issue_link][21:14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_link <= 1'b0;
    end else if (hit_issue) begin
      last_link <= issue_link;
    end
  end

  // merged end marker
  assign shadow = (shadow_count != '0);
  assign commit = link_done[0] & link_done[1] & ~shadow & slot_free;

  // a difference of exactly 2048 puts link 0 behind
  assign difference   = number_now[1] - number_now[0];
  assign mismatch     = (difference != 12'd0);
  assign link1_behind = difference[11] & (difference != 12'h800);

  // reservation registers at both ends of the channel
  // The reservation and the free flag each cross the die through a register,
  // so the merger sees a slot taken three cycles after its commit. Commits are
  // at least ANGLES_PER_TILE cycles apart, so the stale flag is never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free     <= 1'b0;
      event_reserve <= 1'b0;
    end else begin
      slot_free     <= event_slot_free;
      event_reserve <= commit;
    end
  end

  always_ff @(posedge clk) begin
    event_number  <= number_now[0];
    event_discard <= mismatch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_count <= '0;
    end else if (commit) begin
      shadow_count <= SHADOW_WIDTH'(ANGLES_PER_TILE - 1);
    end else if (shadow) begin
      shadow_count <= shadow_count - 1'b1;
    end
  end

  // drop of the link that is behind
  assign drop_gap    = end_number[~drop_link] - head_data[drop_link][11:0];
  assign drop_behind = (drop_gap != 12'd0) & (~drop_gap[11] | drop_gap == 12'h800);
  assign drop_done   = drop_pop[drop_link] & head_end[drop_link] & ~drop_behind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping  <= 1'b0;
      drop_link <= 1'b0;
    end else if (commit) begin
      dropping  <= mismatch;
      drop_link <= link1_behind;
    end else if (drop_done) begin
      dropping  <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hit_event_dropped <= 1'b0;
    end else begin
      status_hit_event_dropped <= commit & mismatch;
    end
  end

  // geometry table access
  // ring accesses are served between events only, so a write applies from the
  // next event's first hit, and a marker held for a match unit counts as between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      between_events <= 1'b1;
    end else if (commit) begin
      between_events <= 1'b1;
    end else if (hit_issue) begin
      between_events <= 1'b0;
    end
  end

  // the grant follows a cycle that issued no hit, so the ring takes the macro
  // cycle that such a hit would have used
  assign grant_take = geometry_request & ~geometry_grant & ~hit_issue & (between_events | (end_seen[0] & end_seen[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      geometry_grant <= 1'b0;
    end else begin
      memory_enable  <= hit_issue | grant_take;
      memory_write   <= grant_take & geometry_write;
      geometry_grant <= grant_take;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= hit_issue ? issue_address : geometry_address;
  end

  // write data comes straight from the requester, which holds it until the grant has passed
  cvt_sram_geometry u_geometry (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (geometry_write_data),
    .read_data  (geometry_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_stage     <= 1'b0;
      geometry_read_valid <= 1'b0;
    end else begin
      ring_read_stage     <= geometry_grant & ~memory_write;
      geometry_read_valid <= ring_read_stage;
    end
  end

  assign geometry_read_data = geometry_data;

  // slot pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      end1   <= 1'b0;
      end2   <= 1'b0;
      end3   <= 1'b0;
      end4   <= 1'b0;
    end else begin
      valid1 <= hit_issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      end1   <= commit;
      end2   <= end1;
      end3   <= end2;
      end4   <= end3;
    end
  end

  always_ff @(posedge clk) begin
    strip1 <= issue_strip;
    strip2 <= strip1;
    strip3 <= strip2;
  end

  // strip times step
  // keeping bits 21:8 of each product is the floor division by 256
  assign step_x = geometry_data[27:14];
  assign step_y = geometry_data[13:0];

  assign product_x = $signed({1'b0, strip3}) * step_x;
  assign product_y = $signed({1'b0, strip3}) * step_y;

  cvt_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    scaled_x <= product_x[21:8];
    scaled_y <= product_y[21:8];
    origin_x <= geometry_data[47:38];
    origin_y <= geometry_data[37:28];
  end

  // position and range
  assign sum_x    = 15'(origin_x) + 15'(scaled_x);
  assign sum_y    = 15'(origin_y) + 15'(scaled_y);
  assign in_range = (sum_x[14:9] == '0 | sum_x[14:9] == '1) & (sum_y[14:9] == '0 | sum_y[14:9] == '1);

  // broadcast register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid         <= 1'b0;
      broadcast_end           <= 1'b0;
      status_hit_out_of_range <= 1'b0;
    end else begin
      broadcast_valid         <= valid4 & in_range;
      broadcast_end           <= end4;
      status_hit_out_of_range <= valid4 & ~in_range;
    end
  end

  cvt_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_x <= sum_x[9:0];
    broadcast_y <= sum_y[9:0];
  end

  // checks
  commit_alone  : assert property (@(posedge clk) disable iff (!rst_n) !(commit && hit_issue));
  grant_no_hit  : assert property (@(posedge clk) disable iff (!rst_n) !(geometry_grant && valid1));
  pop_with_head : assert property (@(posedge clk) disable iff (!rst_n) (head_pop & ~head_valid) == 2'b00);

endmodule
