module cvt_hit_ingress (
  input  logic        clk,
  // the memory enables take the reset synchronously, every other control flop asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_ready,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        head_pop,
  output logic        status_reserved
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READY_LIMIT = 252;

  logic        transfer;
  logic        port_clk;
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_word;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  read_address;
  logic        read_enable;
  logic        read_stage;
  logic        return_valid;
  logic [31:0] fifo_data;
  logic [7:0]  stored;
  logic        stored_empty;
  logic [8:0]  used;

  logic        space;
  logic        bypass_take;
  logic        fetch_take;
  logic        bypass_clk;
  logic        bypass_valid;
  logic [31:0] bypass_data;
  logic [2:0]  committed;

  logic                         push;
  logic [31:0]                  push_data;
  logic [QUEUE_DEPTH:0]         entry_valid;
  logic [QUEUE_DEPTH-1:0]       shifted_valid;
  logic [QUEUE_DEPTH-1:0]       entry_load;
  logic [QUEUE_DEPTH-1:0]       entry_clk;
  logic [31:0]                  entry_data [QUEUE_DEPTH];

  // west port register
  assign transfer = link_valid & link_ready;

  cvt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= link_data;
  end

  // port_valid enables the fifo write, so it is cleared synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer;
    end
  end

  assign port_word       = port_valid & ~port_data[31];
  assign status_reserved = port_valid & port_data[31];

  // fifo
  cvt_sram_fifo u_fifo (
    .clk           (clk),
    .scan_mode     (scan_mode),
    .write_enable  (port_word),
    .write_address (write_pointer),
    .write_data    (port_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (fifo_data)
  );

  assign stored       = write_pointer - read_pointer;
  assign stored_empty = (write_pointer == read_pointer);

  // fetch or bypass
  // a word bypasses the fifo only when no fetch is on its way, because a fetch
  // issued in either of the last two cycles would reach the queue after it
  assign space       = (committed != 3'(QUEUE_DEPTH)) | head_pop;
  assign bypass_take = port_word & stored_empty & ~read_enable & ~read_stage & space;
  assign fetch_take  = ~stored_empty & space;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_enable   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 8'(port_word);
      read_pointer  <= read_pointer + 8'(fetch_take | bypass_take);
      read_enable   <= fetch_take;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage   <= 1'b0;
      return_valid <= 1'b0;
      bypass_valid <= 1'b0;
      committed    <= '0;
    end else begin
      read_stage   <= read_enable;
      return_valid <= read_stage;
      bypass_valid <= bypass_take;
      committed    <= committed + 3'(fetch_take | bypass_take) - 3'(head_pop);
    end
  end

  cvt_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data <= port_data;
  end

  // head queue
  assign push      = bypass_valid | return_valid;
  assign push_data = bypass_valid ? bypass_data : fifo_data;

  assign entry_valid[QUEUE_DEPTH] = 1'b0;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue
    assign shifted_valid[entry] = head_pop ? entry_valid[entry+1] : entry_valid[entry];

    if (entry == 0) begin : first
      assign entry_load[entry] = push & ~shifted_valid[entry];
    end else begin : other
      assign entry_load[entry] = push & ~shifted_valid[entry] & shifted_valid[entry-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else begin
        entry_valid[entry] <= shifted_valid[entry] | entry_load[entry];
      end
    end

    cvt_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (head_pop | entry_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [31:0] data;

    if (entry == QUEUE_DEPTH - 1) begin : last
      always_ff @(posedge entry_clk[entry]) begin
        data <= push_data;
      end
    end else begin : inner
      always_ff @(posedge entry_clk[entry]) begin
        data <= entry_load[entry] ? push_data : entry_data[entry+1];
      end
    end

    assign entry_data[entry] = data;
  end

  assign head_valid = entry_valid[0];
  assign head_data  = entry_data[0];

  // link ready
  // the port register word and a possible transfer in this cycle count as stored
  assign used = 9'(stored) + 9'(port_valid) + 9'(link_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= (used <= 9'(READY_LIMIT));
    end
  end

  // checks
  pop_needs_head : assert property (@(posedge clk) disable iff (!rst_n) !head_pop || head_valid);
  queue_bound    : assert property (@(posedge clk) disable iff (!rst_n) committed <= 3'(QUEUE_DEPTH));
  fifo_bound     : assert property (@(posedge clk) disable iff (!rst_n) used <= 9'd255);

endmodule
