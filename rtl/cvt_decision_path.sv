module cvt_decision_path #(
  parameter int ANGLES_PER_TILE = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            scan_mode,
  input  logic            event_reserve,
  input  logic [11:0]     event_number,
  input  logic            event_discard,
  output logic            event_slot_free,
  input  logic [3:0]      candidate_valid,
  input  logic [3:0]      candidate_found,
  input  logic [3:0][3:0] candidate_angle,
  input  logic [3:0][4:0] candidate_bin,
  input  logic [3:0][2:0] candidate_upper,
  input  logic [3:0][2:0] candidate_lower,
  input  logic            cluster_valid,
  input  logic [31:0]     cluster_data,
  output logic            cluster_ready,
  input  logic [10:0]     ip_cut,
  input  logic [9:0]      mip_energy_min,
  input  logic [9:0]      mip_energy_max,
  input  logic [9:0]      azimuth_window,
  output logic            status_event_decided,
  output logic            status_event_dropped,
  output logic            status_cluster_reserved,
  output logic            status_cluster_dropped,
  output logic            decision_valid,
  output logic            decision_veto,
  output logic [31:0]     decision_track
);

  logic             records_complete;
  logic             list_final;
  logic [3:0]       list_valid;
  logic [3:0][4:0]  list_angle;
  logic [3:0][4:0]  list_bin;
  logic [3:0][2:0]  list_upper;
  logic [3:0][2:0]  list_lower;
  logic [3:0]       list_crosses;
  logic [3:0][9:0]  list_phi_plus;
  logic [3:0][9:0]  list_phi_minus;
  logic [3:0]       list_cut;
  logic [3:0][9:0]  list_plus_low;
  logic [3:0][9:0]  list_plus_high;
  logic [3:0]       list_plus_wrap;
  logic [3:0][9:0]  list_minus_low;
  logic [3:0][9:0]  list_minus_high;
  logic [3:0]       list_minus_wrap;

  logic             reserve_pointer;
  logic             stream_pointer;
  logic             pair_pointer;
  logic             cluster_pointer;
  logic             oldest;
  logic             sorted_target;
  logic             load_target;

  logic [1:0]       reserve_unit;
  logic [1:0]       early_unit;
  logic [1:0]       load_unit;
  logic [1:0]       accept_unit;
  logic [1:0]       drop_unit;
  logic [1:0]       release_unit;
  logic [1:0]       reserved_next;
  logic [1:0]       unit_reserved;
  logic [1:0]       unit_pair_pending;
  logic [1:0]       unit_discard;
  logic [1:0]       unit_finished;
  logic [1:0][11:0] unit_event_number;
  logic [1:0]       unit_read_request;
  logic [1:0]       unit_read_buffer;
  logic [1:0][7:0]  unit_read_address;
  logic [1:0]       unit_buffer_release;
  logic [1:0]       unit_decided;
  logic [1:0]       unit_decided_veto;
  logic [1:0][31:0] unit_decided_track;

  logic [1:0]       buffer_read_request;
  logic [1:0][7:0]  buffer_read_address;
  logic [1:0][19:0] buffer_read_data;
  logic [1:0]       buffer_waiting;
  logic [1:0][11:0] buffer_number;
  logic [1:0][8:0]  buffer_count;
  logic [1:0]       buffer_take;
  logic [1:0]       buffer_release;

  logic             hit_pending;
  logic             hit_discard;
  logic [11:0]      number_difference;
  logic             pair_skip;
  logic             pair_compare;
  logic             pair_accept;
  logic             drop_cluster;
  logic             drop_hit;
  logic             take;
  logic             release_oldest;

  // candidate collection
  cvt_top_four #(
    .ANGLES_PER_TILE (ANGLES_PER_TILE)
  ) u_top_four (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .candidate_valid  (candidate_valid),
    .candidate_found  (candidate_found),
    .candidate_angle  (candidate_angle),
    .candidate_bin    (candidate_bin),
    .candidate_upper  (candidate_upper),
    .candidate_lower  (candidate_lower),
    .records_complete (records_complete),
    .list_final       (list_final),
    .list_valid       (list_valid),
    .list_angle       (list_angle),
    .list_bin         (list_bin),
    .list_upper       (list_upper),
    .list_lower       (list_lower),
    .list_crosses     (list_crosses),
    .list_phi_plus    (list_phi_plus),
    .list_phi_minus   (list_phi_minus)
  );

  // thresholds applied in the cycle the list is final
  for (genvar slot = 0; slot < 4; slot++) begin : limits
    cvt_candidate_limits u_limits (
      .bin_index      (list_bin[slot]),
      .phi_plus       (list_phi_plus[slot]),
      .phi_minus      (list_phi_minus[slot]),
      .ip_cut         (ip_cut),
      .azimuth_window (azimuth_window),
      .cut            (list_cut[slot]),
      .plus_low       (list_plus_low[slot]),
      .plus_high      (list_plus_high[slot]),
      .plus_wrap      (list_plus_wrap[slot]),
      .minus_low      (list_minus_low[slot]),
      .minus_high     (list_minus_high[slot]),
      .minus_wrap     (list_minus_wrap[slot])
    );
  end

  // reservation and candidate streams, both in event order
  assign reserve_unit = {event_reserve & reserve_pointer, event_reserve & ~reserve_pointer};
  assign early_unit   = {records_complete & stream_pointer, records_complete & ~stream_pointer};
  assign load_unit    = {list_final & load_target, list_final & ~load_target};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer <= 1'b0;
      stream_pointer  <= 1'b0;
      sorted_target   <= 1'b0;
      load_target     <= 1'b0;
    end else begin
      reserve_pointer <= reserve_pointer ^ event_reserve;
      stream_pointer  <= stream_pointer ^ records_complete;
      sorted_target   <= stream_pointer;
      load_target     <= sorted_target;
    end
  end

  // pairing of the oldest hit event with the oldest complete cluster event
  assign hit_pending       = unit_pair_pending[pair_pointer];
  assign hit_discard       = unit_discard[pair_pointer];
  assign number_difference = unit_event_number[pair_pointer] - buffer_number[cluster_pointer];
  assign pair_skip         = hit_pending & hit_discard;
  assign pair_compare      = hit_pending & ~hit_discard & buffer_waiting[cluster_pointer];
  assign pair_accept       = pair_compare & (number_difference == 12'd0);
  assign drop_hit          = pair_compare & number_difference[11] & (number_difference[10:0] != 11'd0);
  // a difference of exactly 2048 counts the cluster event as behind
  assign drop_cluster      = pair_compare & ~pair_accept & ~drop_hit;

  assign accept_unit = {pair_accept & pair_pointer, pair_accept & ~pair_pointer};
  assign drop_unit   = {(pair_skip | drop_hit) & pair_pointer, (pair_skip | drop_hit) & ~pair_pointer};
  assign buffer_take = {(pair_accept | drop_cluster) & cluster_pointer, (pair_accept | drop_cluster) & ~cluster_pointer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pointer         <= 1'b0;
      cluster_pointer      <= 1'b0;
      status_event_dropped <= 1'b0;
    end else begin
      pair_pointer         <= pair_pointer ^ (pair_skip | pair_accept | drop_hit);
      cluster_pointer      <= cluster_pointer ^ (pair_accept | drop_cluster);
      status_event_dropped <= drop_cluster | drop_hit;
    end
  end

  // release in event order
  assign release_oldest = take | unit_finished[oldest];
  assign release_unit   = {release_oldest & oldest, release_oldest & ~oldest};
  assign reserved_next  = (unit_reserved & ~release_unit) | reserve_unit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest          <= 1'b0;
      event_slot_free <= 1'b1;
    end else begin
      oldest          <= oldest ^ release_oldest;
      event_slot_free <= ~&reserved_next;
    end
  end

  // match units
  cvt_match_unit u_match0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve         (reserve_unit[0]),
    .reserve_number  (event_number),
    .reserve_discard (event_discard),
    .pair_accept     (accept_unit[0]),
    .pair_buffer     (cluster_pointer),
    .pair_count      (buffer_count[cluster_pointer]),
    .pair_drop       (drop_unit[0]),
    .early           (early_unit[0]),
    .load            (load_unit[0]),
    .list_valid      (list_valid),
    .list_angle      (list_angle),
    .list_bin        (list_bin),
    .list_upper      (list_upper),
    .list_lower      (list_lower),
    .list_crosses    (list_crosses),
    .list_cut        (list_cut),
    .list_plus_low   (list_plus_low),
    .list_plus_high  (list_plus_high),
    .list_plus_wrap  (list_plus_wrap),
    .list_minus_low  (list_minus_low),
    .list_minus_high (list_minus_high),
    .list_minus_wrap (list_minus_wrap),
    .mip_energy_min  (mip_energy_min),
    .mip_energy_max  (mip_energy_max),
    .cluster_word    (buffer_read_data),
    .release_unit    (release_unit[0]),
    .reserved        (unit_reserved[0]),
    .pair_pending    (unit_pair_pending[0]),
    .discard         (unit_discard[0]),
    .finished        (unit_finished[0]),
    .event_number    (unit_event_number[0]),
    .read_request    (unit_read_request[0]),
    .read_buffer     (unit_read_buffer[0]),
    .read_address    (unit_read_address[0]),
    .buffer_release  (unit_buffer_release[0]),
    .decided         (unit_decided[0]),
    .decided_veto    (unit_decided_veto[0]),
    .decided_track   (unit_decided_track[0])
  );

  cvt_match_unit u_match1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .reserve         (reserve_unit[1]),
    .reserve_number  (event_number),
    .reserve_discard (event_discard),
    .pair_accept     (accept_unit[1]),
    .pair_buffer     (cluster_pointer),
    .pair_count      (buffer_count[cluster_pointer]),
    .pair_drop       (drop_unit[1]),
    .early           (early_unit[1]),
    .load            (load_unit[1]),
    .list_valid      (list_valid),
    .list_angle      (list_angle),
    .list_bin        (list_bin),
    .list_upper      (list_upper),
    .list_lower      (list_lower),
    .list_crosses    (list_crosses),
    .list_cut        (list_cut),
    .list_plus_low   (list_plus_low),
    .list_plus_high  (list_plus_high),
    .list_plus_wrap  (list_plus_wrap),
    .list_minus_low  (list_minus_low),
    .list_minus_high (list_minus_high),
    .list_minus_wrap (list_minus_wrap),
    .mip_energy_min  (mip_energy_min),
    .mip_energy_max  (mip_energy_max),
    .cluster_word    (buffer_read_data),
    .release_unit    (release_unit[1]),
    .reserved        (unit_reserved[1]),
    .pair_pending    (unit_pair_pending[1]),
    .discard         (unit_discard[1]),
    .finished        (unit_finished[1]),
    .event_number    (unit_event_number[1]),
    .read_request    (unit_read_request[1]),
    .read_buffer     (unit_read_buffer[1]),
    .read_address    (unit_read_address[1]),
    .buffer_release  (unit_buffer_release[1]),
    .decided         (unit_decided[1]),
    .decided_veto    (unit_decided_veto[1]),
    .decided_track   (unit_decided_track[1])
  );

  // each buffer serves the unit paired with it
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      buffer_read_request[buffer] = 1'b0;
      buffer_read_address[buffer] = unit_read_address[1];
      buffer_release[buffer]      = drop_cluster & (cluster_pointer == buffer[0]);
      for (int unit = 0; unit < 2; unit++) begin
        if (unit_read_buffer[unit] == buffer[0]) begin
          buffer_read_request[buffer] = buffer_read_request[buffer] | unit_read_request[unit];
          buffer_release[buffer]      = buffer_release[buffer] | unit_buffer_release[unit];
        end
      end
      if (unit_read_request[0] && unit_read_buffer[0] == buffer[0]) begin
        buffer_read_address[buffer] = unit_read_address[0];
      end
    end
  end

  // cluster link and buffers
  cvt_cluster_ingress u_cluster_ingress (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .cluster_valid           (cluster_valid),
    .cluster_data            (cluster_data),
    .cluster_ready           (cluster_ready),
    .read_request            (buffer_read_request),
    .read_address            (buffer_read_address),
    .read_data               (buffer_read_data),
    .buffer_waiting          (buffer_waiting),
    .buffer_number           (buffer_number),
    .buffer_count            (buffer_count),
    .buffer_take             (buffer_take),
    .buffer_release          (buffer_release),
    .status_cluster_reserved (status_cluster_reserved),
    .status_cluster_dropped  (status_cluster_dropped)
  );

  // decisions
  cvt_decision_output u_decision_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .oldest         (oldest),
    .decided        (unit_decided),
    .decided_veto   (unit_decided_veto),
    .decided_track  (unit_decided_track),
    .take           (take),
    .decision_valid (decision_valid),
    .decision_veto  (decision_veto),
    .decision_track (decision_track)
  );

  assign status_event_decided = decision_valid;

endmodule
