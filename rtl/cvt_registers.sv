module cvt_registers (
  input  logic        clk,
  // enables and write strobes take the reset synchronously, every other flop asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        other_rst_n,
  input  logic        scan_mode,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic [2:0]  acknowledge_status,
  output logic [31:0] acknowledge_data,
  output logic        geometry_request,
  output logic        geometry_write,
  output logic [7:0]  geometry_address,
  output logic [47:0] geometry_write_data,
  input  logic        geometry_grant,
  input  logic        geometry_read_valid,
  input  logic [47:0] geometry_read_data,
  output logic [10:0] ip_cut,
  output logic [9:0]  mip_energy_min,
  output logic [9:0]  mip_energy_max,
  output logic [9:0]  azimuth_window,
  input  logic [1:0]  status_hit_reserved,
  input  logic        status_hit_out_of_range,
  input  logic        status_hit_event_dropped,
  input  logic        status_event_decided,
  input  logic        status_event_dropped,
  input  logic        status_cluster_reserved,
  input  logic        status_cluster_dropped
);

  localparam logic [2:0]  STATUS_DONE    = 3'd0;
  localparam logic [2:0]  STATUS_TIMEOUT = 3'd2;
  localparam logic [2:0]  STATUS_ADDRESS = 3'd4;
  localparam logic [31:0] BLOCK_ID       = 32'h4356_5401;
  localparam logic [9:0]  TIMEOUT_LAST   = 10'd1023;

  localparam int SELECT_IP_CUT         = 0;
  localparam int SELECT_ENERGY_MIN     = 1;
  localparam int SELECT_ENERGY_MAX     = 2;
  localparam int SELECT_WINDOW         = 3;
  localparam int SELECT_GEOMETRY_HIGH  = 4;

  /* verilator lint_off SYNCASYNCNET */
  logic        bridge_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic        access_complete;
  logic [2:0]  complete_status;
  logic [31:0] complete_data;

  logic        geometry_access;
  logic        register_pending;
  logic        register_mapped;
  logic [31:0] register_value;
  logic [4:0]  write_select;

  logic [15:0] geometry_high;
  logic [15:0] geometry_high_staged;
  logic        geometry_read_pending;
  logic        geometry_granted;
  logic        geometry_high_load;
  logic        geometry_expired;
  logic        geometry_withdrawn;
  logic        geometry_timeout;
  logic [9:0]  geometry_wait;

  logic [1:0]  pulse_hit_reserved;
  logic        pulse_hit_out_of_range;
  logic        pulse_hit_event_dropped;
  logic        pulse_event_decided;
  logic        pulse_event_dropped;
  logic        pulse_cluster_reserved;
  logic        pulse_cluster_dropped;
  logic [1:0]  dropped_increment;
  logic [1:0]  reserved_increment;
  logic [15:0] events_decided;
  logic [15:0] events_dropped;
  logic [15:0] words_reserved;
  logic [15:0] clusters_dropped;
  logic [15:0] hits_out_of_range;

  cvt_bridge_core u_bridge (
    .clk                (clk),
    .rst_n              (rst_n),
    .other_rst_n        (other_rst_n),
    .scan_mode          (scan_mode),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_status (acknowledge_status),
    .acknowledge_data   (acknowledge_data),
    .bridge_rst_n       (bridge_rst_n),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_complete    (access_complete),
    .complete_status    (complete_status),
    .complete_data      (complete_data)
  );

  // address decode and read
  assign geometry_access = access_address[15:8] == 8'h10;

  always_comb begin
    register_mapped = 1'b1;
    register_value  = 32'd0;
    case (access_address)
      16'h0000: register_value = BLOCK_ID;
      16'h0001: register_value = {21'd0, ip_cut};
      16'h0002: register_value = {22'd0, mip_energy_min};
      16'h0003: register_value = {22'd0, mip_energy_max};
      16'h0004: register_value = {22'd0, azimuth_window};
      16'h0005: register_value = {16'd0, geometry_high};
      16'h0010: register_value = {16'd0, events_decided};
      16'h0011: register_value = {16'd0, events_dropped};
      16'h0012: register_value = {16'd0, words_reserved};
      16'h0013: register_value = {16'd0, clusters_dropped};
      16'h0014: register_value = {16'd0, hits_out_of_range};
      default:  register_mapped = 1'b0;
    endcase
  end

  // register access, answered in the cycle its write strobe is high
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      register_pending <= 1'b0;
    end else begin
      register_pending <= access_start & ~geometry_access;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 5'd0;
    end else begin
      write_select[SELECT_IP_CUT]        <= access_start & access_write & (access_address == 16'h0001);
      write_select[SELECT_ENERGY_MIN]    <= access_start & access_write & (access_address == 16'h0002);
      write_select[SELECT_ENERGY_MAX]    <= access_start & access_write & (access_address == 16'h0003);
      write_select[SELECT_WINDOW]        <= access_start & access_write & (access_address == 16'h0004);
      write_select[SELECT_GEOMETRY_HIGH] <= access_start & access_write & (access_address == 16'h0005);
    end
  end

  // configuration bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_cut         <= 11'd40;
      mip_energy_min <= 10'd20;
      mip_energy_max <= 10'd80;
      azimuth_window <= 10'd12;
    end else begin
      if (write_select[SELECT_IP_CUT]) begin
        ip_cut <= access_data[10:0];
      end
      if (write_select[SELECT_ENERGY_MIN]) begin
        mip_energy_min <= access_data[9:0];
      end
      if (write_select[SELECT_ENERGY_MAX]) begin
        mip_energy_max <= access_data[9:0];
      end
      if (write_select[SELECT_WINDOW]) begin
        azimuth_window <= access_data[9:0];
      end
    end
  end

  // GEOMETRY_HIGH has no reset: the ring master that owns it runs on through a core reset, and the
  // GEOMETRY write that it stages must store what the master wrote
  always_ff @(posedge clk) begin
    if (geometry_high_load) begin
      geometry_high <= geometry_read_data[47:32];
    end else if (write_select[SELECT_GEOMETRY_HIGH]) begin
      geometry_high <= access_data[15:0];
    end
  end

  // geometry access through the merger
  // request and read flag are cleared synchronously, because the request enables the geometry
  // SRAM in the grant cycle
  // a merger that decides on the last cycle of the request grants one cycle later, so the
  // withdrawn request still takes a grant in the cycle after the time-out
  assign geometry_granted   = (geometry_request | geometry_withdrawn) & geometry_grant;
  assign geometry_high_load = geometry_read_pending & geometry_read_valid;
  assign geometry_expired   = geometry_request & ~geometry_grant & (geometry_wait == TIMEOUT_LAST);
  assign geometry_timeout   = geometry_withdrawn & ~geometry_grant;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      geometry_request      <= 1'b0;
      geometry_withdrawn    <= 1'b0;
      geometry_read_pending <= 1'b0;
    end else begin
      if (access_start && geometry_access) begin
        geometry_request <= 1'b1;
      end else if (geometry_granted || geometry_expired) begin
        geometry_request <= 1'b0;
      end
      geometry_withdrawn <= geometry_expired;
      if (geometry_granted && !access_write) begin
        geometry_read_pending <= 1'b1;
      end else if (geometry_read_valid) begin
        geometry_read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      geometry_wait <= 10'd0;
    end else if (access_start) begin
      geometry_wait <= 10'd0;
    end else if (geometry_request) begin
      geometry_wait <= geometry_wait + 10'd1;
    end
  end

  // the staged high half has no reset, so a core reset never changes a write the merger is making
  always_ff @(posedge clk) begin
    if (access_start) begin
      geometry_high_staged <= geometry_high;
    end
  end

  assign geometry_write      = access_write;
  assign geometry_address    = access_address[7:0];
  assign geometry_write_data = {geometry_high_staged, access_data};

  // answer to the bridge
  assign access_complete = register_pending | (geometry_granted & access_write) | geometry_high_load |
                           geometry_timeout;
  assign complete_status = geometry_timeout                     ? STATUS_TIMEOUT :
                           (register_pending & ~register_mapped) ? STATUS_ADDRESS :
                                                                   STATUS_DONE;
  assign complete_data   = geometry_read_pending ? geometry_read_data[31:0] : register_value;

  // status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_hit_reserved      <= 2'd0;
      pulse_hit_out_of_range  <= 1'b0;
      pulse_hit_event_dropped <= 1'b0;
      pulse_event_decided     <= 1'b0;
      pulse_event_dropped     <= 1'b0;
      pulse_cluster_reserved  <= 1'b0;
      pulse_cluster_dropped   <= 1'b0;
    end else begin
      pulse_hit_reserved      <= status_hit_reserved;
      pulse_hit_out_of_range  <= status_hit_out_of_range;
      pulse_hit_event_dropped <= status_hit_event_dropped;
      pulse_event_decided     <= status_event_decided;
      pulse_event_dropped     <= status_event_dropped;
      pulse_cluster_reserved  <= status_cluster_reserved;
      pulse_cluster_dropped   <= status_cluster_dropped;
    end
  end

  assign dropped_increment  = {1'b0, pulse_hit_event_dropped} + {1'b0, pulse_event_dropped};
  assign reserved_increment = {1'b0, pulse_hit_reserved[0]} + {1'b0, pulse_hit_reserved[1]} +
                              {1'b0, pulse_cluster_reserved};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_decided    <= 16'd0;
      events_dropped    <= 16'd0;
      words_reserved    <= 16'd0;
      clusters_dropped  <= 16'd0;
      hits_out_of_range <= 16'd0;
    end else begin
      events_decided    <= events_decided + {15'd0, pulse_event_decided};
      events_dropped    <= events_dropped + {14'd0, dropped_increment};
      words_reserved    <= words_reserved + {14'd0, reserved_increment};
      clusters_dropped  <= clusters_dropped + {15'd0, pulse_cluster_dropped};
      hits_out_of_range <= hits_out_of_range + {15'd0, pulse_hit_out_of_range};
    end
  end

endmodule
