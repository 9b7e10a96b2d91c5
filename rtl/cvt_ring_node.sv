module cvt_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        other_rst_n,
  input  logic        scan_mode,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [2:0]  acknowledge_status,
  input  logic [31:0] acknowledge_data
);

  localparam logic [2:0] STATUS_DONE  = 3'd0;
  localparam logic [2:0] STATUS_BUSY  = 3'd1;
  localparam logic [2:0] STATUS_RESET = 3'd3;

  logic        in_valid;
  logic        in_valid_prior;
  logic [7:0]  in_data;

  logic        packet_open;
  logic        collecting;
  logic [2:0]  byte_count;
  logic [47:0] packet_head;
  logic        packet_done;
  logic [55:0] packet;
  logic        packet_response;
  logic        packet_local;
  logic        packet_write;

  logic        core_in_reset;
  logic        start;
  logic        acknowledged;
  logic [2:0]  acknowledged_status;
  logic [31:0] acknowledged_data;

  logic        in_progress;
  logic        answer_held;
  logic [2:0]  answer_held_status;
  logic        answer_new;
  logic        answer_ready;
  logic [2:0]  answer_status;
  logic [31:0] answer_data;
  logic [55:0] answer_packet;

  logic        arrival_push;
  logic [2:0]  arrival_status;
  logic [55:0] arrival_packet;

  logic        sending;
  logic [2:0]  byte_index;
  logic        finishing;
  logic [55:0] slot_head;
  logic        slot_next_valid;
  logic [55:0] slot_next;
  logic        can_push;
  logic        push;
  logic        answer_push;
  logic [55:0] push_packet;

  // input register
  // in_valid resets high, so the cycles in reset never count as the idle cycle that opens a packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid       <= 1'b1;
      in_valid_prior <= 1'b1;
      in_data        <= 8'd0;
    end else begin
      in_valid       <= ring_in_valid;
      in_valid_prior <= in_valid;
      in_data        <= ring_in_data;
    end
  end

  // packet assembly
  assign packet_open     = in_valid & ~in_valid_prior;
  assign packet_done     = in_valid & collecting & (byte_count == 3'd6);
  assign packet          = {packet_head, in_data};
  assign packet_response = packet[55];
  assign packet_local    = ~packet_response & (packet[51:49] == 3'd0);
  assign packet_write    = packet[48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      byte_count <= 3'd0;
    end else if (packet_open) begin
      collecting <= 1'b1;
      byte_count <= 3'd1;
    end else if (!in_valid || packet_done) begin
      collecting <= 1'b0;
      byte_count <= 3'd0;
    end else if (collecting) begin
      byte_count <= byte_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      packet_head <= {packet_head[39:0], in_data};
    end
  end

  // request to the core
  assign start = packet_done & packet_local & ~in_progress & ~core_in_reset;

  cvt_bridge_ring u_bridge (
    .clk                 (clk),
    .rst_n               (rst_n),
    .other_rst_n         (other_rst_n),
    .scan_mode           (scan_mode),
    .start               (start),
    .start_write         (packet_write),
    .start_address       (packet[47:32]),
    .start_data          (packet[31:0]),
    .core_in_reset       (core_in_reset),
    .acknowledged        (acknowledged),
    .acknowledged_status (acknowledged_status),
    .acknowledged_data   (acknowledged_data),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge_toggle  (acknowledge_toggle),
    .acknowledge_status  (acknowledge_status),
    .acknowledge_data    (acknowledge_data)
  );

  // answer of the access in progress
  // a core reset while the access is open ends it with status reset, and the answer is held
  // until the output queue has room
  assign answer_new    = in_progress & ~answer_held & (core_in_reset | acknowledged);
  assign answer_ready  = answer_held | answer_new;
  assign answer_status = answer_held   ? answer_held_status :
                         core_in_reset ? STATUS_RESET :
                                         acknowledged_status;
  assign answer_data   = request_write                 ? request_data :
                         (answer_status == STATUS_DONE) ? acknowledged_data :
                                                          32'd0;
  assign answer_packet = {1'b1, answer_status, 3'b000, request_write, request_address, answer_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_progress        <= 1'b0;
      answer_held        <= 1'b0;
      answer_held_status <= STATUS_DONE;
    end else begin
      if (start) begin
        in_progress <= 1'b1;
      end else if (answer_push) begin
        in_progress <= 1'b0;
      end
      answer_held <= answer_ready & ~answer_push;
      if (answer_new) begin
        answer_held_status <= answer_status;
      end
    end
  end

  // packets that leave straight from the input
  // a packet for another node is forwarded unchanged, a request that finds the bridge occupied or
  // the core in reset is answered at once
  assign arrival_push   = packet_done & (~packet_local | in_progress | core_in_reset);
  assign arrival_status = in_progress ? STATUS_BUSY : STATUS_RESET;
  assign arrival_packet = ~packet_local ? packet :
                          {1'b1, arrival_status, 3'b000, packet_write, packet[47:32],
                           packet[31:0] & {32{packet_write}}};

  // output queue of two packets
  // the arriving packet takes the free place first, so an answer waits rather than a forwarded
  // packet being dropped in the same cycle
  assign finishing   = sending & (byte_index == 3'd6);
  assign can_push    = ~slot_next_valid | ~sending;
  assign answer_push = answer_ready & ~arrival_push & can_push;
  assign push        = (arrival_push & can_push) | answer_push;
  assign push_packet = arrival_push ? arrival_packet : answer_packet;

  // a finished packet is followed by at least one idle cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending         <= 1'b0;
      byte_index      <= 3'd0;
      slot_head       <= 56'd0;
      slot_next_valid <= 1'b0;
    end else if (sending) begin
      sending    <= ~finishing;
      byte_index <= byte_index + 3'd1;
      slot_head  <= {slot_head[47:0], 8'd0};
      if (push) begin
        slot_next_valid <= 1'b1;
      end
    end else if (slot_next_valid) begin
      sending         <= 1'b1;
      byte_index      <= 3'd0;
      slot_head       <= slot_next;
      slot_next_valid <= push;
    end else if (push) begin
      sending    <= 1'b1;
      byte_index <= 3'd0;
      slot_head  <= push_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (sending || slot_next_valid)) begin
      slot_next <= push_packet;
    end
  end

  // the head byte leaves from its own register, and is zero whenever nothing is sent
  assign ring_out_valid = sending;
  assign ring_out_data  = slot_head[55:48];

endmodule
