module cvt_bridge_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        other_rst_n,
  input  logic        scan_mode,
  input  logic        start,
  input  logic        start_write,
  input  logic [15:0] start_address,
  input  logic [31:0] start_data,
  output logic        core_in_reset,
  output logic        acknowledged,
  output logic [2:0]  acknowledged_status,
  output logic [31:0] acknowledged_data,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic [2:0]  acknowledge_status,
  input  logic [31:0] acknowledge_data
);

  logic core_reset_synced_n;
  logic acknowledge_synced;
  logic bridge_rst_n;
  logic waiting;
  logic answer_seen;

  // the reset takes two flops and the toggle three, so a toggle cleared by a core reset is never
  // seen here before that reset
  cvt_sync #(
    .STAGES      (2),
    .RESET_VALUE (0)
  ) u_core_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (other_rst_n),
    .data_out (core_reset_synced_n)
  );

  cvt_sync #(
    .STAGES      (3),
    .RESET_VALUE (0)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_synced)
  );

  // the synchronized core reset is held off in scan mode so that it never resets chain flops
  assign core_in_reset = ~core_reset_synced_n & ~scan_mode;
  assign bridge_rst_n  = rst_n & ~core_in_reset;

  assign answer_seen = waiting & (acknowledge_synced == request_toggle);

  // handshake state
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
      acknowledged   <= 1'b0;
    end else begin
      acknowledged <= answer_seen;
      if (start) begin
        request_toggle <= ~request_toggle;
        waiting        <= 1'b1;
      end else if (answer_seen) begin
        waiting <= 1'b0;
      end
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (start) begin
      request_write   <= start_write;
      request_address <= start_address;
      request_data    <= start_data;
    end
  end

  // core answer
  always_ff @(posedge clk) begin
    if (answer_seen) begin
      acknowledged_status <= acknowledge_status;
      acknowledged_data   <= acknowledge_data;
    end
  end

endmodule
