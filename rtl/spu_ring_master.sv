// Cluster ring master

module spu_ring_master (
  input  logic        clk,
  input  logic        rst_n,

  // chip ring request
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_write,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  // chip ring response
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [31:0] ring_out_data,
  output logic        ring_out_error,

  // cluster ring, towards partition 0
  output logic        flit_out_valid,
  output logic        flit_out_response,
  output logic        flit_out_write,
  output logic        flit_out_error,
  output logic [3:0]  flit_out_target,
  output logic [11:0] flit_out_addr,
  output logic [31:0] flit_out_data,

  // cluster ring, from partition 4
  input  logic        flit_in_valid,
  input  logic        flit_in_response,
  input  logic        flit_in_write,
  input  logic        flit_in_error,
  input  logic [31:0] flit_in_data,

  // core domain status, not yet synchronized
  input  logic        core_rst_n,
  input  logic        rx_link_up,
  input  logic        tx_link_up
);

  localparam logic [31:0] CLUSTER_ID = 32'h5350_0008;
  localparam logic [3:0]  LOCAL_TARGET = 4'd8;

  typedef enum logic [1:0] {
    START,
    IDLE,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        accept;
  logic [3:0]  request_target;
  logic [11:0] request_addr;
  logic        local_error;
  logic [31:0] local_data;
  logic [2:0]  status_sync;
  logic [31:0] cluster_status;
  logic [1:0]  start_count;

  // Synchronize the status bits into the ring clock
  spu_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({core_rst_n, tx_link_up, rx_link_up}),
    .data_out (status_sync)
  );

  assign cluster_status = {29'd0, ~status_sync[2], status_sync[1:0]};

  // Answer cluster registers at once, reads only
  assign request_target = ring_in_addr[15:12];
  assign request_addr   = ring_in_addr[11:0];

  always_comb begin
    local_error = 1'b0;
    local_data  = '0;
    if (ring_in_write) begin
      local_error = 1'b1;
    end else if (request_addr == 12'h000) begin
      local_data = CLUSTER_ID;
    end else if (request_addr == 12'h001) begin
      local_data = cluster_status;
    end else begin
      local_error = 1'b1;
    end
  end

  assign accept = ring_in_valid & ring_in_ready;

  // Take one request at a time and answer it before the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= START;
      start_count    <= '0;
      ring_in_ready  <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      ring_out_error <= 1'b0;
      flit_out_valid <= 1'b0;
    end else begin
      flit_out_valid <= 1'b0;
      unique case (state)
        // Hold requests off until every stop has left its reset, since the
        // stops synchronize the ring reset on their own and may release a
        // cycle after the master.
        START: begin
          start_count <= start_count + 2'd1;
          if (start_count == 2'd3) begin
            ring_in_ready <= 1'b1;
            state         <= IDLE;
          end
        end

        IDLE: begin
          ring_in_ready <= ~accept;
          if (accept && request_target < LOCAL_TARGET) begin
            flit_out_valid <= 1'b1;
            state          <= WAIT;
          end else if (accept && request_target == LOCAL_TARGET) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= local_data;
            ring_out_error <= local_error;
            state          <= RESPOND;
          end else if (accept) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= '0;
            ring_out_error <= 1'b1;
            state          <= RESPOND;
          end
        end

        // A request flit that returns was not taken by any stop
        WAIT: begin
          if (flit_in_valid) begin
            ring_out_valid <= 1'b1;
            ring_out_error <= ~flit_in_response | flit_in_error;
            state          <= RESPOND;
          end
          if (flit_in_valid && flit_in_response && !flit_in_error && !flit_in_write) begin
            ring_out_data <= flit_in_data;
          end else begin
            ring_out_data <= '0;
          end
        end

        RESPOND: begin
          if (ring_out_ready) begin
            ring_out_valid <= 1'b0;
            ring_in_ready  <= 1'b1;
            state          <= IDLE;
          end
        end

      endcase
    end
  end

  // Hold the request flit fields from the accepted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_out_write  <= 1'b0;
      flit_out_target <= '0;
      flit_out_addr   <= '0;
      flit_out_data   <= '0;
    end else if (accept) begin
      flit_out_write  <= ring_in_write;
      flit_out_target <= request_target;
      flit_out_addr   <= request_addr;
      flit_out_data   <= ring_in_data;
    end
  end

  assign flit_out_response = 1'b0;
  assign flit_out_error    = 1'b0;

endmodule
