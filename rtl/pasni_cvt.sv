module pasni_cvt #(
  parameter int ANGLES_PER_TILE = 6
) (
  input  logic        core_clk,
  // each raw reset also enters the other domain's synchronizer as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  output logic        hit0_ready,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  output logic        hit1_ready,

  input  logic        cluster_valid,
  input  logic [31:0] cluster_data,
  output logic        cluster_ready,

  output logic        decision_valid,
  output logic        decision_veto,
  output logic [31:0] decision_track,

  input  logic        ring_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  // chains 8 to 11 are connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  logic             core_rst_sync_n;
  logic             ring_rst_sync_n;

  logic [1:0]       head_valid;
  logic [1:0][31:0] head_data;
  logic [1:0]       head_pop;
  logic [1:0]       status_hit_reserved;

  logic             broadcast_valid;
  logic             broadcast_end;
  logic [9:0]       broadcast_x;
  logic [9:0]       broadcast_y;

  logic             event_slot_free;
  logic             event_reserve;
  logic [11:0]      event_number;
  logic             event_discard;

  logic [3:0]       candidate_valid;
  logic [3:0]       candidate_found;
  logic [3:0][3:0]  candidate_angle;
  logic [3:0][4:0]  candidate_bin;
  logic [3:0][2:0]  candidate_upper;
  logic [3:0][2:0]  candidate_lower;

  logic             geometry_request;
  logic             geometry_write;
  logic [7:0]       geometry_address;
  logic [47:0]      geometry_write_data;
  logic             geometry_grant;
  logic             geometry_read_valid;
  logic [47:0]      geometry_read_data;

  logic [10:0]      ip_cut;
  logic [9:0]       mip_energy_min;
  logic [9:0]       mip_energy_max;
  logic [9:0]       azimuth_window;

  logic             status_hit_out_of_range;
  logic             status_hit_event_dropped;
  logic             status_event_decided;
  logic             status_event_dropped;
  logic             status_cluster_reserved;
  logic             status_cluster_dropped;

  logic             request_toggle;
  logic             request_write;
  logic [15:0]      request_address;
  logic [31:0]      request_data;
  logic             acknowledge_toggle;
  logic [2:0]       acknowledge_status;
  logic [31:0]      acknowledge_data;

  // resets
  cvt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  cvt_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // hit links
  cvt_hit_ingress u_hit_ingress0 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .link_valid      (hit0_valid),
    .link_data       (hit0_data),
    .link_ready      (hit0_ready),
    .head_valid      (head_valid[0]),
    .head_data       (head_data[0]),
    .head_pop        (head_pop[0]),
    .status_reserved (status_hit_reserved[0])
  );

  cvt_hit_ingress u_hit_ingress1 (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .link_valid      (hit1_valid),
    .link_data       (hit1_data),
    .link_ready      (hit1_ready),
    .head_valid      (head_valid[1]),
    .head_data       (head_data[1]),
    .head_pop        (head_pop[1]),
    .status_reserved (status_hit_reserved[1])
  );

  cvt_merger #(
    .ANGLES_PER_TILE (ANGLES_PER_TILE)
  ) u_merger (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync_n),
    .scan_en                  (scan_en),
    .scan_mode                (scan_mode),
    .head_valid               (head_valid),
    .head_data                (head_data),
    .head_pop                 (head_pop),
    .event_slot_free          (event_slot_free),
    .event_reserve            (event_reserve),
    .event_number             (event_number),
    .event_discard            (event_discard),
    .broadcast_valid          (broadcast_valid),
    .broadcast_end            (broadcast_end),
    .broadcast_x              (broadcast_x),
    .broadcast_y              (broadcast_y),
    .geometry_request         (geometry_request),
    .geometry_write           (geometry_write),
    .geometry_address         (geometry_address),
    .geometry_write_data      (geometry_write_data),
    .geometry_grant           (geometry_grant),
    .geometry_read_valid      (geometry_read_valid),
    .geometry_read_data       (geometry_read_data),
    .status_hit_out_of_range  (status_hit_out_of_range),
    .status_hit_event_dropped (status_hit_event_dropped)
  );

  // tiles
  hough_tile u_tile0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .tile_index      (2'd0),
    .hit_valid       (broadcast_valid),
    .hit_end         (broadcast_end),
    .hit_x           (broadcast_x),
    .hit_y           (broadcast_y),
    .candidate_valid (candidate_valid[0]),
    .candidate_found (candidate_found[0]),
    .candidate_angle (candidate_angle[0]),
    .candidate_bin   (candidate_bin[0]),
    .candidate_upper (candidate_upper[0]),
    .candidate_lower (candidate_lower[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  hough_tile u_tile1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .tile_index      (2'd1),
    .hit_valid       (broadcast_valid),
    .hit_end         (broadcast_end),
    .hit_x           (broadcast_x),
    .hit_y           (broadcast_y),
    .candidate_valid (candidate_valid[1]),
    .candidate_found (candidate_found[1]),
    .candidate_angle (candidate_angle[1]),
    .candidate_bin   (candidate_bin[1]),
    .candidate_upper (candidate_upper[1]),
    .candidate_lower (candidate_lower[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  hough_tile u_tile2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .tile_index      (2'd2),
    .hit_valid       (broadcast_valid),
    .hit_end         (broadcast_end),
    .hit_x           (broadcast_x),
    .hit_y           (broadcast_y),
    .candidate_valid (candidate_valid[2]),
    .candidate_found (candidate_found[2]),
    .candidate_angle (candidate_angle[2]),
    .candidate_bin   (candidate_bin[2]),
    .candidate_upper (candidate_upper[2]),
    .candidate_lower (candidate_lower[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  hough_tile u_tile3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
    .tile_index      (2'd3),
    .hit_valid       (broadcast_valid),
    .hit_end         (broadcast_end),
    .hit_x           (broadcast_x),
    .hit_y           (broadcast_y),
    .candidate_valid (candidate_valid[3]),
    .candidate_found (candidate_found[3]),
    .candidate_angle (candidate_angle[3]),
    .candidate_bin   (candidate_bin[3]),
    .candidate_upper (candidate_upper[3]),
    .candidate_lower (candidate_lower[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  assign scan_out[11:8] = 4'd0;

  // decision
  cvt_decision_path #(
    .ANGLES_PER_TILE (ANGLES_PER_TILE)
  ) u_decision (
    .clk                     (core_clk),
    .rst_n                   (core_rst_sync_n),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .event_reserve           (event_reserve),
    .event_number            (event_number),
    .event_discard           (event_discard),
    .event_slot_free         (event_slot_free),
    .candidate_valid         (candidate_valid),
    .candidate_found         (candidate_found),
    .candidate_angle         (candidate_angle),
    .candidate_bin           (candidate_bin),
    .candidate_upper         (candidate_upper),
    .candidate_lower         (candidate_lower),
    .cluster_valid           (cluster_valid),
    .cluster_data            (cluster_data),
    .cluster_ready           (cluster_ready),
    .ip_cut                  (ip_cut),
    .mip_energy_min          (mip_energy_min),
    .mip_energy_max          (mip_energy_max),
    .azimuth_window          (azimuth_window),
    .status_event_decided    (status_event_decided),
    .status_event_dropped    (status_event_dropped),
    .status_cluster_reserved (status_cluster_reserved),
    .status_cluster_dropped  (status_cluster_dropped),
    .decision_valid          (decision_valid),
    .decision_veto           (decision_veto),
    .decision_track          (decision_track)
  );

  // register ring
  cvt_ring_node u_ring_node (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .other_rst_n        (core_rst_n),
    .scan_mode          (scan_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_status (acknowledge_status),
    .acknowledge_data   (acknowledge_data)
  );

  cvt_registers u_registers (
    .clk                      (core_clk),
    .rst_n                    (core_rst_sync_n),
    .other_rst_n              (ring_rst_n),
    .scan_mode                (scan_mode),
    .request_toggle           (request_toggle),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_data             (request_data),
    .acknowledge_toggle       (acknowledge_toggle),
    .acknowledge_status       (acknowledge_status),
    .acknowledge_data         (acknowledge_data),
    .geometry_request         (geometry_request),
    .geometry_write           (geometry_write),
    .geometry_address         (geometry_address),
    .geometry_write_data      (geometry_write_data),
    .geometry_grant           (geometry_grant),
    .geometry_read_valid      (geometry_read_valid),
    .geometry_read_data       (geometry_read_data),
    .ip_cut                   (ip_cut),
    .mip_energy_min           (mip_energy_min),
    .mip_energy_max           (mip_energy_max),
    .azimuth_window           (azimuth_window),
    .status_hit_reserved      (status_hit_reserved),
    .status_hit_out_of_range  (status_hit_out_of_range),
    .status_hit_event_dropped (status_hit_event_dropped),
    .status_event_decided     (status_event_decided),
    .status_event_dropped     (status_event_dropped),
    .status_cluster_reserved  (status_cluster_reserved),
    .status_cluster_dropped   (status_cluster_dropped)
  );

endmodule
