// Host receive link

module spu_host_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // host port
  input  logic [1:0]   host_rx_valid,
  input  logic [5:0]   host_rx_tag,
  input  logic [1:0]   host_rx_last,
  input  logic [511:0] host_rx_data,
  output logic         host_rx_credit,
  output logic         host_rx_link_up,

  // link-up shared with the transmit link
  output logic         link_up_next,

  // oldest buffered beat
  output logic         head_valid,
  output logic [1:0]   head_half_valid,
  output logic [5:0]   head_tag,
  output logic [1:0]   head_last,
  output logic [511:0] head_data,
  input  logic         head_pop
);

  localparam int BEATS      = 8;
  localparam int STORED     = BEATS - 1;
  localparam int BEAT_WIDTH = 2 + 6 + 2 + 512;
  localparam int LINK_DELAY = 16;

  logic [3:0]            link_timer;
  logic                  link_timer_done;
  logic [1:0]            port_valid;
  logic [5:0]            port_tag;
  logic [1:0]            port_last;
  logic [511:0]          port_data;
  logic [BEAT_WIDTH-1:0] port_beat;
  logic [STORED-1:0]     write_select;
  logic [STORED-1:0]     read_select;
  logic [2:0]            stored_count;
  logic                  write;
  logic                  refill;
  logic [STORED-1:0]     entry_clk;
  logic [BEAT_WIDTH-1:0] entry [STORED];
  logic [BEAT_WIDTH-1:0] oldest;
  logic                  head_clk;
  logic [3:0]            credit_pending;
  logic                  credit_send;

  // Count 16 cycles from the end of reset to link-up
  assign link_timer_done = link_timer == 4'(LINK_DELAY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_timer <= '0;
    end else if (!link_timer_done) begin
      link_timer <= link_timer + 4'd1;
    end
  end

  assign link_up_next = rst_n & (host_rx_link_up | link_timer_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rx_link_up <= 1'b0;
    end else begin
      host_rx_link_up <= link_up_next;
    end
  end

  // Register the port, dropping halves while the link is down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= host_rx_valid & {2{host_rx_link_up}};
    end
  end

  always_ff @(posedge clk) begin
    port_tag  <= host_rx_tag;
    port_last <= host_rx_last;
    port_data <= host_rx_data;
  end

  assign port_beat = {port_valid, port_tag, port_last, port_data};

  // Hold eight beats: seven entries and the head register, which keeps
  // the 7-to-1 read select out of the distributor's decision path.
  assign refill = (stored_count != 3'd0) & (~head_valid | head_pop);

  // Write beats that carry a half. A beat sent without a credit finds
  // the buffer full and is dropped, which keeps the stored beats intact.
  assign write = (port_valid != 2'b00) & (stored_count != 3'(STORED));

  // Keep the pointers one-hot, so each select drives its AND-OR term directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= STORED'(1);
      read_select  <= STORED'(1);
      stored_count <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[STORED-2:0], write_select[STORED-1]};
      end
      if (refill) begin
        read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
      end
      stored_count <= stored_count + 3'(write) - 3'(refill);
      head_valid   <= refill | (head_valid & ~head_pop);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar index = 0; index < STORED; index++) begin : g_entry
    spu_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write & write_select[index]),
      .test_mode (test_mode),
      .clk_gated (entry_clk[index])
    );

    logic [BEAT_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= port_beat;
    end

    assign entry[index] = stored;
  end

  // Move the oldest entry into the head register
  always_comb begin
    oldest = '0;
    for (int index = 0; index < STORED; index++) begin
      oldest = oldest | ({BEAT_WIDTH{read_select[index]}} & entry[index]);
    end
  end

  spu_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (refill),
    .test_mode (test_mode),
    .clk_gated (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_half_valid, head_tag, head_last, head_data} <= oldest;
  end

  // Return one credit a cycle, eight at link-up and one per freed entry
  assign credit_send = host_rx_link_up & (credit_pending != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 4'(BEATS);
      host_rx_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + 4'(head_pop) - 4'(credit_send);
      host_rx_credit <= credit_send;
    end
  end

endmodule
