// Register ring stop

module spu_ring_stop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic [2:0]  partition_id,
  input  logic        ring_in_valid,
  input  logic        ring_in_response,
  input  logic        ring_in_write,
  input  logic        ring_in_error,
  input  logic [3:0]  ring_in_target,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_response,
  output logic        ring_out_write,
  output logic        ring_out_error,
  output logic [3:0]  ring_out_target,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,
  output logic        uop_write,
  output logic [5:0]  uop_write_address,
  output logic [63:0] uop_write_data,
  input  logic        bist_request,
  input  logic [5:0]  bist_address,
  input  logic        bist_value,
  output logic        bist_acknowledge
);

  logic        arriving_valid;
  logic        arriving_response;
  logic        arriving_write;
  logic        arriving_error;
  logic [3:0]  arriving_target;
  logic [11:0] arriving_addr;
  logic [31:0] arriving_data;
  logic        core_up;
  logic        acknowledge_seen;
  logic        bist_request_seen;
  logic        take;
  logic        busy;
  logic [3:0]  request_target;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_data;
  logic        finish;
  logic        approved;
  logic        uop_access;
  logic [31:0] low_word;
  logic        ring_write;
  logic        bist_write;

  // Bring the core reset and both acknowledges into the ring clock. The core
  // reset level is sampled even during a ring reset, so that the stop does not
  // refuse accesses for a core that was never reset.
  spu_sync u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_up)
  );

  spu_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  spu_sync u_bist_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_request),
    .data_out (bist_request_seen)
  );

  // Register the ring port before any logic, with no reset gate in front
  // of D. The registers below reset themselves, so a flit seen during the
  // stop's reset goes nowhere.
  always_ff @(posedge clk) begin
    arriving_valid    <= ring_in_valid;
    arriving_response <= ring_in_response;
    arriving_write    <= ring_in_write;
    arriving_error    <= ring_in_error;
    arriving_target   <= ring_in_target;
    arriving_addr     <= ring_in_addr;
    arriving_data     <= ring_in_data;
  end

  // Take a request flit addressed to this partition
  assign take = arriving_valid & ~arriving_response & (arriving_target == {1'b0, partition_id})
              & ~busy & ~response_valid;

  assign finish     = busy & request & acknowledge_seen;
  assign uop_access = request_address[11:7] == 5'b00010;
  assign approved   = finish & ~acknowledge_error & request_write & uop_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_target  <= '0;
      request_address <= '0;
      request_data    <= '0;
      response_valid  <= 1'b0;
      response_error  <= 1'b0;
      response_data   <= '0;
      low_word        <= '0;
    end else begin
      if (take) begin
        request_write   <= arriving_write;
        request_target  <= arriving_target;
        request_address <= arriving_addr;
        request_data    <= arriving_data;
      end

      // Answer at once while the core is in reset. A request already raised
      // waits for the core's answer, which is an error if the reset reached
      // the core before the access was carried out.
      if (take && !core_up) begin
        response_valid <= 1'b1;
        response_error <= 1'b1;
        response_data  <= '0;
      end else if (take) begin
        busy <= 1'b1;
      end else if (busy && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (finish) begin
        busy           <= 1'b0;
        request        <= 1'b0;
        response_valid <= 1'b1;
        response_error <= acknowledge_error;
        response_data  <= (acknowledge_error | request_write) ? 32'd0 : acknowledge_data;
      end else if (response_valid && !(arriving_valid && !take)) begin
        response_valid <= 1'b0;
      end

      if (approved && !request_address[0]) begin
        low_word <= request_data;
      end
    end
  end

  // Pass other flits on and put the response into an empty slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid    <= 1'b0;
      ring_out_response <= 1'b0;
      ring_out_write    <= 1'b0;
      ring_out_error    <= 1'b0;
      ring_out_target   <= '0;
      ring_out_addr     <= '0;
      ring_out_data     <= '0;
    end else if (arriving_valid && !take) begin
      ring_out_valid    <= 1'b1;
      ring_out_response <= arriving_response;
      ring_out_write    <= arriving_write;
      ring_out_error    <= arriving_error;
      ring_out_target   <= arriving_target;
      ring_out_addr     <= arriving_addr;
      ring_out_data     <= arriving_data;
    end else if (response_valid) begin
      ring_out_valid    <= 1'b1;
      ring_out_response <= 1'b1;
      ring_out_write    <= request_write;
      ring_out_error    <= response_error;
      ring_out_target   <= request_target;
      ring_out_addr     <= request_address;
      ring_out_data     <= response_data;
    end else begin
      ring_out_valid    <= 1'b0;
      ring_out_response <= 1'b0;
      ring_out_write    <= 1'b0;
      ring_out_error    <= 1'b0;
      ring_out_target   <= '0;
      ring_out_addr     <= '0;
      ring_out_data     <= '0;
    end
  end

  // Write the micro-op RAM for the ring first, then for BIST
  assign ring_write = approved & request_address[0];
  assign bist_write = bist_request_seen & ~bist_acknowledge & ~ring_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_acknowledge <= 1'b0;
    end else if (bist_write) begin
      bist_acknowledge <= 1'b1;
    end else if (!bist_request_seen) begin
      bist_acknowledge <= 1'b0;
    end
  end

  assign uop_write         = ring_write | bist_write;
  assign uop_write_address = ring_write ? request_address[6:1] : bist_address;
  assign uop_write_data    = ring_write ? {request_data, low_word} : {64{bist_value}};

endmodule
