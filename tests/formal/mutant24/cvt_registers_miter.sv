module cvt_registers_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        other_rst_n,
  input logic        request_toggle,
  input logic        request_write,
  input logic [15:0] request_address,
  input logic [31:0] request_data,
  input logic        geometry_grant,
  input logic        geometry_read_valid,
  input logic [47:0] geometry_read_data,
  input logic [1:0]  status_hit_reserved,
  input logic        status_hit_out_of_range,
  input logic        status_hit_event_dropped,
  input logic        status_event_decided,
  input logic        status_event_dropped,
  input logic        status_cluster_reserved,
  input logic        status_cluster_dropped
);

  typedef struct packed {
    logic        acknowledge_toggle;
    logic [2:0]  acknowledge_status;
    logic [31:0] acknowledge_data;
    logic        geometry_request;
    logic        geometry_write;
    logic [7:0]  geometry_address;
    logic [47:0] geometry_write_data;
    logic [10:0] ip_cut;
    logic [9:0]  mip_energy_min;
    logic [9:0]  mip_energy_max;
    logic [9:0]  azimuth_window;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  cvt_registers original (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .other_rst_n              (other_rst_n),
    .scan_mode                (1'b0),
    .request_toggle           (request_toggle),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_data             (request_data),
    .acknowledge_toggle       (original_out.acknowledge_toggle),
    .acknowledge_status       (original_out.acknowledge_status),
    .acknowledge_data         (original_out.acknowledge_data),
    .geometry_request         (original_out.geometry_request),
    .geometry_write           (original_out.geometry_write),
    .geometry_address         (original_out.geometry_address),
    .geometry_write_data      (original_out.geometry_write_data),
    .geometry_grant           (geometry_grant),
    .geometry_read_valid      (geometry_read_valid),
    .geometry_read_data       (geometry_read_data),
    .ip_cut                   (original_out.ip_cut),
    .mip_energy_min           (original_out.mip_energy_min),
    .mip_energy_max           (original_out.mip_energy_max),
    .azimuth_window           (original_out.azimuth_window),
    .status_hit_reserved      (status_hit_reserved),
    .status_hit_out_of_range  (status_hit_out_of_range),
    .status_hit_event_dropped (status_hit_event_dropped),
    .status_event_decided     (status_event_decided),
    .status_event_dropped     (status_event_dropped),
    .status_cluster_reserved  (status_cluster_reserved),
    .status_cluster_dropped   (status_cluster_dropped)
  );

  cvt_registers mutant (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .other_rst_n              (other_rst_n),
    .scan_mode                (1'b0),
    .request_toggle           (request_toggle),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_data             (request_data),
    .acknowledge_toggle       (mutant_out.acknowledge_toggle),
    .acknowledge_status       (mutant_out.acknowledge_status),
    .acknowledge_data         (mutant_out.acknowledge_data),
    .geometry_request         (mutant_out.geometry_request),
    .geometry_write           (mutant_out.geometry_write),
    .geometry_address         (mutant_out.geometry_address),
    .geometry_write_data      (mutant_out.geometry_write_data),
    .geometry_grant           (geometry_grant),
    .geometry_read_valid      (geometry_read_valid),
    .geometry_read_data       (geometry_read_data),
    .ip_cut                   (mutant_out.ip_cut),
    .mip_energy_min           (mutant_out.mip_energy_min),
    .mip_energy_max           (mutant_out.mip_energy_max),
    .azimuth_window           (mutant_out.azimuth_window),
    .status_hit_reserved      (status_hit_reserved),
    .status_hit_out_of_range  (status_hit_out_of_range),
    .status_hit_event_dropped (status_hit_event_dropped),
    .status_event_decided     (status_event_decided),
    .status_event_dropped     (status_event_dropped),
    .status_cluster_reserved  (status_cluster_reserved),
    .status_cluster_dropped   (status_cluster_dropped)
  );

`include "first_reset.svh"

  // rising edges with rst_n high since the last reset edge
  logic [1:0] edges_since_reset = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset <= 2'd0;
    end else if (edges_since_reset != 2'd2) begin
      edges_since_reset <= edges_since_reset + 2'd1;
    end
  end

  // same power-up state
  // Tie only the flops that the first reset edge does not clear at once: the answer registers load
  // in reset from a power-up time-out, so copies that power up apart differ whatever the mutation.
  // Flops with an asynchronous reset and the mutated chain start free.
  always_comb begin
    if (cycle == 3'd0) begin
      assume (original.write_select == mutant.write_select);
      assume (original.geometry_request == mutant.geometry_request);
      assume (original.geometry_withdrawn == mutant.geometry_withdrawn);
      assume (original.geometry_read_pending == mutant.geometry_read_pending);
      assume (original.u_bridge.access_write == mutant.u_bridge.access_write);
      assume (original.u_bridge.access_address == mutant.u_bridge.access_address);
      assume (original.u_bridge.access_data == mutant.u_bridge.access_data);
      assume (original.u_bridge.acknowledge_status == mutant.u_bridge.acknowledge_status);
      assume (original.u_bridge.acknowledge_data == mutant.u_bridge.acknowledge_data);
      assume (original.geometry_high == mutant.geometry_high);
      assume (original.geometry_high_staged == mutant.geometry_high_staged);
    end
  end

  // outputs
  always_comb begin
    if (reset_done) begin
      assert (original_out.acknowledge_toggle == mutant_out.acknowledge_toggle);
      assert (original_out.acknowledge_status == mutant_out.acknowledge_status);
      assert (original_out.acknowledge_data == mutant_out.acknowledge_data);
      assert (original_out.geometry_request == mutant_out.geometry_request);
      assert (original_out.geometry_write == mutant_out.geometry_write);
      assert (original_out.geometry_address == mutant_out.geometry_address);
      assert (original_out.geometry_write_data == mutant_out.geometry_write_data);
      assert (original_out.ip_cut == mutant_out.ip_cut);
      assert (original_out.mip_energy_min == mutant_out.mip_energy_min);
      assert (original_out.mip_energy_max == mutant_out.mip_energy_max);
      assert (original_out.azimuth_window == mutant_out.azimuth_window);
    end
  end

`ifndef OUTPUTS_ONLY
  // state invariants for induction
  always_comb begin
    if (reset_done) begin
      assert (original.u_bridge.u_request_sync.stage == mutant.u_bridge.u_request_sync.stage);
      assert (original.u_bridge.busy == mutant.u_bridge.busy);
      assert (original.u_bridge.access_start == mutant.u_bridge.access_start);
      assert (original.u_bridge.access_write == mutant.u_bridge.access_write);
      assert (original.u_bridge.access_address == mutant.u_bridge.access_address);
      assert (original.u_bridge.access_data == mutant.u_bridge.access_data);
      assert (original.register_pending == mutant.register_pending);
      assert (original.write_select == mutant.write_select);
      assert (original.geometry_high == mutant.geometry_high);
      assert (original.geometry_withdrawn == mutant.geometry_withdrawn);
      assert (original.geometry_read_pending == mutant.geometry_read_pending);
      assert (original.geometry_wait == mutant.geometry_wait);
      assert (original.geometry_high_staged == mutant.geometry_high_staged);
      assert (original.pulse_hit_reserved == mutant.pulse_hit_reserved);
      assert (original.pulse_hit_out_of_range == mutant.pulse_hit_out_of_range);
      assert (original.pulse_hit_event_dropped == mutant.pulse_hit_event_dropped);
      assert (original.pulse_event_decided == mutant.pulse_event_decided);
      assert (original.pulse_event_dropped == mutant.pulse_event_dropped);
      assert (original.pulse_cluster_reserved == mutant.pulse_cluster_reserved);
      assert (original.pulse_cluster_dropped == mutant.pulse_cluster_dropped);
      assert (original.events_decided == mutant.events_decided);
      assert (original.events_dropped == mutant.events_dropped);
      assert (original.words_reserved == mutant.words_reserved);
      assert (original.clusters_dropped == mutant.clusters_dropped);
      assert (original.hits_out_of_range == mutant.hits_out_of_range);
      // the mutated chain catches up two rising edges after rst_n rises
      if (rst_n && edges_since_reset == 2'd2) begin
        assert (original.u_bridge.u_ring_reset_sync.stage == mutant.u_bridge.u_ring_reset_sync.stage);
      end
      if (rst_n && edges_since_reset == 2'd1) begin
        assert (original.u_bridge.u_ring_reset_sync.stage[0] == mutant.u_bridge.u_ring_reset_sync.stage[0]);
      end
    end
  end
`endif

  // non-vacuity
  always_comb begin
    if (reset_done) begin
      cover (original.u_bridge.u_ring_reset_sync.stage != mutant.u_bridge.u_ring_reset_sync.stage
             && mutant.bridge_rst_n);
      cover (edges_since_reset == 2'd2 && original_out.acknowledge_toggle && original_out.ip_cut != 11'd40);
    end
  end

endmodule

config mutant24;
  design work.cvt_registers_miter;
  instance cvt_registers_miter.mutant.u_bridge.u_ring_reset_sync use work.cvt_sync_mutant;
endconfig

config mutant24_bad;
  design work.cvt_registers_miter;
  instance cvt_registers_miter.mutant.u_bridge.u_ring_reset_sync use work.cvt_sync_mutant;
  instance cvt_registers_miter.mutant.u_bridge.u_request_sync use work.cvt_sync_mutant;
endconfig
