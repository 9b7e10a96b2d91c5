module cvt_cluster_ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             cluster_valid,
  // bits 29:20 of a word carry nothing
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cluster_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             cluster_ready,
  input  logic [1:0]       read_request,
  input  logic [1:0][7:0]  read_address,
  output logic [1:0][19:0] read_data,
  output logic [1:0]       buffer_waiting,
  output logic [1:0][11:0] buffer_number,
  output logic [1:0][8:0]  buffer_count,
  input  logic [1:0]       buffer_take,
  input  logic [1:0]       buffer_release,
  output logic             status_cluster_reserved,
  output logic             status_cluster_dropped
);

  logic             accept;
  logic             accept_end;
  logic             port_valid;
  logic [1:0]       port_type;
  logic [19:0]      port_data;
  logic [1:0]       held;
  logic [1:0]       held_next;
  logic             fill_port;
  logic             fill_port_next;
  logic [1:0]       release_seen;

  logic             stage1_valid;
  logic             stage1_end;
  logic [19:0]      stage1_data;
  logic             stage2_valid;
  logic             stage2_end;
  logic [19:0]      stage2_data;

  logic             fill_buffer;
  logic [8:0]       fill_count;
  logic             write_cluster;
  logic             close_event;
  logic [1:0]       write_now;
  logic [1:0]       memory_enable;
  logic [1:0]       memory_write;
  logic [1:0][7:0]  memory_address;
  logic [19:0]      memory_data;
  logic             memory_data_clock;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] buffer_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // west port
  assign accept     = cluster_valid & cluster_ready;
  assign accept_end = accept & (cluster_data[31:30] == 2'b01);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    port_type <= cluster_data[31:30];
    port_data <= cluster_data[19:0];
  end

  // ready falls as soon as the next event's buffer is still held
  always_comb begin
    held_next = held & ~release_seen;
    if (accept_end) begin
      held_next[fill_port] = 1'b1;
    end
    fill_port_next = fill_port ^ accept_end;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held                    <= '0;
      fill_port               <= 1'b0;
      cluster_ready           <= 1'b0;
      status_cluster_reserved <= 1'b0;
    end else begin
      held                    <= held_next;
      fill_port               <= fill_port_next;
      cluster_ready           <= ~held_next[fill_port_next];
      status_cluster_reserved <= port_valid & port_type[1];
    end
  end

  // north margin pipeline
  cvt_cluster_stage u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_valid & ~port_type[1]),
    .in_end    (port_type[0]),
    .in_data   (port_data),
    .out_valid (stage1_valid),
    .out_end   (stage1_end),
    .out_data  (stage1_data)
  );

  cvt_cluster_stage u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage1_valid),
    .in_end    (stage1_end),
    .in_data   (stage1_data),
    .out_valid (stage2_valid),
    .out_end   (stage2_end),
    .out_data  (stage2_data)
  );

  // buffer fill
  assign write_cluster = stage2_valid & ~stage2_end & ~fill_count[8];
  assign close_event   = stage2_valid & stage2_end;
  assign write_now     = {write_cluster & fill_buffer, write_cluster & ~fill_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer            <= 1'b0;
      fill_count             <= '0;
      buffer_waiting         <= '0;
      release_seen           <= '0;
      status_cluster_dropped <= 1'b0;
    end else begin
      if (close_event) begin
        fill_buffer <= ~fill_buffer;
        fill_count  <= '0;
      end else if (write_cluster) begin
        fill_count <= fill_count + 1'b1;
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (close_event && fill_buffer == buffer[0]) begin
          buffer_waiting[buffer] <= 1'b1;
        end else if (buffer_take[buffer]) begin
          buffer_waiting[buffer] <= 1'b0;
        end
      end
      release_seen           <= buffer_release;
      status_cluster_dropped <= stage2_valid & ~stage2_end & fill_count[8];
    end
  end

  always_ff @(posedge clk) begin
    if (close_event) begin
      buffer_number[fill_buffer] <= stage2_data[11:0];
      buffer_count[fill_buffer]  <= fill_count;
    end
  end

  // buffer ports, enables cleared synchronously
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= '0;
      memory_write  <= '0;
    end else begin
      memory_enable <= write_now | read_request;
      memory_write  <= write_now;
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      memory_address[buffer] <= write_now[buffer] ? fill_count[7:0] : read_address[buffer];
    end
  end

  cvt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_cluster),
    .test_enable (scan_en),
    .gated_clk   (memory_data_clock)
  );

  always_ff @(posedge memory_data_clock) begin
    memory_data <= stage2_data;
  end

  cvt_sram_cluster u_buffer0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable[0]),
    .write      (memory_write[0]),
    .address    (memory_address[0]),
    .write_data ({12'd0, memory_data}),
    .read_data  (buffer_read_data[0])
  );

  cvt_sram_cluster u_buffer1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (memory_enable[1]),
    .write      (memory_write[1]),
    .address    (memory_address[1]),
    .write_data ({12'd0, memory_data}),
    .read_data  (buffer_read_data[1])
  );

  assign read_data[0] = buffer_read_data[0][19:0];
  assign read_data[1] = buffer_read_data[1][19:0];

endmodule
