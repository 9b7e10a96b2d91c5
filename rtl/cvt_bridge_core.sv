module cvt_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        other_rst_n,
  input  logic        scan_mode,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge_toggle,
  output logic [2:0]  acknowledge_status,
  output logic [31:0] acknowledge_data,
  output logic        bridge_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_complete,
  input  logic [2:0]  complete_status,
  input  logic [31:0] complete_data
);

  logic ring_reset_synced_n;
  logic request_synced;
  logic ring_in_reset;
  logic busy;
  logic accept;

  // the reset takes two flops and the toggle three, so a toggle cleared by a ring reset is never
  // seen here before that reset
  cvt_sync #(
    .STAGES      (2),
    .RESET_VALUE (0)
  ) u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (other_rst_n),
    .data_out (ring_reset_synced_n)
  );

  cvt_sync #(
    .STAGES      (3),
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  // the synchronized ring reset is held off in scan mode so that it never resets chain flops
  assign ring_in_reset = ~ring_reset_synced_n & ~scan_mode;
  assign bridge_rst_n  = rst_n & ~ring_in_reset;

  assign accept = (request_synced != acknowledge_toggle) & ~busy & ~ring_in_reset;

  // handshake state
  always_ff @(posedge clk or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      acknowledge_toggle <= 1'b0;
      busy               <= 1'b0;
      access_start       <= 1'b0;
    end else begin
      access_start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (access_complete) begin
        busy               <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
      end
    end
  end

  // held request
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // held answer
  always_ff @(posedge clk) begin
    if (access_complete) begin
      acknowledge_status <= complete_status;
      acknowledge_data   <= complete_data;
    end
  end

endmodule
