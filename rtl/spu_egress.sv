// Result egress

module spu_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [7:0]   base_row,
  input  logic [15:0]  attributes,
  output logic         read_request,
  output logic         read_half,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic [511:0] bank_data,
  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [3:0]   out_count,
  input  logic         out_ready,
  output logic         active,
  output logic         waiting,
  output logic [8:0]   free_row,
  output logic [8:0]   end_row
);

  logic [7:0]   base;
  logic [15:0]  total;
  logic [8:0]   beats;
  logic [8:0]   read_beat;
  logic         empty;
  logic         reading;
  logic         issue;
  logic [1:0]   flight_valid;
  logic [1:0]   flight_half;
  logic [1:0]   flight_last;
  logic [3:0]   flight_count [2];
  logic [3:0]   issue_count;
  logic [255:0] landing_data;
  logic         landing;
  logic         out_load;
  logic         queue_push;
  logic         queue_pop;
  logic [1:0]   queue_valid;
  logic         queue_head;
  logic         queue_tail;
  logic [255:0] queue_data [2];
  logic [1:0]   queue_last;
  logic [3:0]   queue_count [2];
  logic [1:0]   queue_clk;
  logic         out_clk;
  logic [2:0]   occupancy;
  logic [255:0] next_data;
  logic         next_last;
  logic [3:0]   next_count;
  logic [8:0]   owned_end;
  logic         permitted;
  logic         have_beat;
  logic         empty_beat;

  // Start a result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      base      <= '0;
      total     <= '0;
      beats     <= '0;
      read_beat <= '0;
      empty     <= 1'b0;
    end else begin
      if (start) begin
        active    <= 1'b1;
        base      <= base_row;
        total     <= attributes;
        beats     <= (attributes[11:0] == 12'd0) ? 9'd1 : 9'(({4'd0, attributes[11:0]} + 16'd7) >> 3);
        read_beat <= '0;
        empty     <= attributes == 16'd0;
      end else if (out_load && next_last) begin
        active <= 1'b0;
      end
      if (issue || (empty_beat && out_load)) begin
        read_beat <= read_beat + 9'd1;
      end
    end
  end

  assign reading = active & (read_beat < beats);

  // Issue a half-row read while the queue keeps room for every read in
  // flight, counting the beat that this cycle's permission takes
  assign occupancy    = {2'd0, queue_valid[0]} + {2'd0, queue_valid[1]}
                      + {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} - {2'd0, out_load};
  assign read_request = reading & ~empty & (occupancy < 3'd2);
  assign read_half    = read_beat[0];
  assign read_row     = base + read_beat[8:1];
  assign issue        = read_request & read_grant;

  always_comb begin
    if (read_beat == beats - 9'd1) begin
      issue_count = 4'(total - {read_beat[8:0], 3'd0});
    end else begin
      issue_count = 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_half  <= '0;
      flight_last  <= '0;
      flight_count[0] <= '0;
      flight_count[1] <= '0;
    end else begin
      flight_valid    <= {flight_valid[0], issue};
      flight_half     <= {flight_half[0], read_half};
      flight_last     <= {flight_last[0], read_beat == beats - 9'd1};
      flight_count[0] <= issue_count;
      flight_count[1] <= flight_count[0];
    end
  end

  // Zero the attributes above the count
  always_comb begin
    landing_data = flight_half[1] ? bank_data[511:256] : bank_data[255:0];
    for (int index = 0; index < 8; index++) begin
      if (index[3:0] >= flight_count[1]) begin
        landing_data[32*index +: 32] = '0;
      end
    end
  end

  assign landing = flight_valid[1];

  // Register the permission before any logic, with no reset gate in front
  // of D. It loads the output register only with a beat, and none is held
  // in reset.
  always_ff @(posedge clk) begin
    permitted <= out_ready;
  end

  // Send the next beat in a permitted cycle, and ask while one is held
  assign empty_beat = reading & empty;
  assign have_beat  = queue_valid[queue_head] | landing | empty_beat;
  assign queue_pop  = permitted & queue_valid[queue_head];
  assign out_load   = permitted & have_beat;
  assign queue_push = landing & ~(permitted & ~queue_valid[queue_head]);

  always_comb begin
    if (queue_valid[queue_head]) begin
      next_data  = queue_data[queue_head];
      next_last  = queue_last[queue_head];
      next_count = queue_count[queue_head];
    end else if (landing) begin
      next_data  = landing_data;
      next_last  = flight_last[1];
      next_count = flight_count[1];
    end else begin
      next_data  = '0;
      next_last  = 1'b1;
      next_count = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      out_valid   <= 1'b0;
      out_last    <= 1'b0;
      out_count   <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= ~queue_tail;
      end
      if (queue_pop) begin
        queue_head <= ~queue_head;
      end
      for (int index = 0; index < 2; index++) begin
        if (queue_push && queue_tail == index[0]) begin
          queue_valid[index] <= 1'b1;
        end else if (queue_pop && queue_head == index[0]) begin
          queue_valid[index] <= 1'b0;
        end
      end
      out_valid <= have_beat & rst_early_n;
      if (out_load) begin
        out_last  <= next_last;
        out_count <= next_count;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_queue
    logic [255:0] stored_data;
    logic         stored_last;
    logic [3:0]   stored_count;

    spu_clock_gate u_queue_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (queue_push & (queue_tail == index[0])),
      .test_mode (test_mode),
      .clk_gated (queue_clk[index])
    );

    always_ff @(posedge queue_clk[index]) begin
      stored_data  <= landing_data;
      stored_last  <= flight_last[1];
      stored_count <= flight_count[1];
    end

    assign queue_data[index]  = stored_data;
    assign queue_last[index]  = stored_last;
    assign queue_count[index] = stored_count;
  end

  spu_clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_load),
    .test_mode (test_mode),
    .clk_gated (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_data;
  end

  // Report the rows that egress still owns a cycle late, which only holds
  // the kernel longer, and a read that lost its slot
  assign owned_end = {1'b0, base} + {1'b0, beats[8:1]} + {8'd0, beats[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_row <= '0;
      end_row  <= '0;
      waiting  <= 1'b0;
    end else begin
      free_row <= (read_beat >= beats) ? owned_end : {1'b0, base} + {1'b0, read_beat[8:1]};
      end_row  <= owned_end;
      waiting  <= read_request & ~read_grant;
    end
  end

endmodule
