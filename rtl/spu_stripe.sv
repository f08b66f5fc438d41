// Ingress striping

module spu_stripe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_ready,
  input  logic         bist_running,
  input  logic [7:0]   first_descriptor_base,
  input  logic [11:0]  first_descriptor_tuples,
  input  logic [3:0]   first_descriptor_attributes,
  input  logic [7:0]   second_descriptor_base,
  input  logic [11:0]  second_descriptor_tuples,
  input  logic [3:0]   second_descriptor_attributes,
  input  logic         alternate,
  input  logic         descriptor_written,
  input  logic         kernel_done,
  input  logic [7:0]   released_rows,
  output logic         write_request,
  output logic         write_half,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  input  logic         write_grant,
  output logic         batch_held,
  output logic [7:0]   batch_base,
  output logic [3:0]   batch_attributes,
  output logic [11:0]  batch_tuples,
  output logic         busy,
  output logic         overflow,
  output logic [11:0]  last_tuples
);

  logic         port_valid;
  logic         port_last;
  logic [255:0] port_data;
  logic         port_offered;
  logic         port_clk;
  logic         port_beat;
  logic         port_open;
  logic         port_first;
  logic [7:0]   port_descriptor_base;
  logic [11:0]  port_descriptor_tuples;
  logic [3:0]   port_descriptor_attributes;
  logic         skid_valid;
  logic         skid_last;
  logic [255:0] skid_data;
  logic [7:0]   skid_descriptor_base;
  logic [11:0]  skid_descriptor_tuples;
  logic [3:0]   skid_descriptor_attributes;
  logic         skid_clk;
  logic         skid_load;
  logic         skid_next;
  logic         beat_valid;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         take_ready;
  logic         take_ready_next;
  logic         use_second;
  logic         parity;
  logic [7:0]   descriptor_base;
  logic [11:0]  descriptor_tuples;
  logic [3:0]   descriptor_attributes;

  logic         accept;
  logic         next_first;
  logic         first_beat;
  logic         open;
  logic         open_drop;
  logic         open_second;
  logic [7:0]   open_base;
  logic [3:0]   open_attributes;
  logic [11:0]  open_tuples;
  logic [14:0]  expected_beats;
  logic [11:0]  beat;
  logic [11:0]  written_beats;
  logic [11:0]  tuple_count;
  logic [2:0]   tuple_remainder;
  logic [3:0]   tuple_step;
  logic [2:0]   remainder_step;
  logic [3:0]   remainder_sum;
  logic [11:0]  tuple_sum;
  logic         descriptor_valid;
  logic         beat_write;
  logic [11:0]  beat_count;
  logic [14:0]  attribute_total;

  logic [255:0] entry_data [2];
  logic [7:0]   entry_row [2];
  logic [1:0]   entry_half;
  logic [1:0]   entry_write;
  logic [1:0]   entry_last;
  logic [1:0]   entry_valid;
  logic [1:0]   entry_clk;
  logic         head;
  logic         tail;
  logic         pop;
  logic [1:0]   occupancy_next;
  logic [7:0]   arriving_row;
  logic         second_next;
  logic [1:0]   entry_blocked;
  logic         head_blocked;
  logic [1:0]   filled_next;
  logic [1:0]   write_next;
  logic [1:0]   blocked_next;
  logic [1:0]   request_next;
  logic [1:0]   half_next;

  logic         current_valid;
  logic         current_complete;
  logic [7:0]   current_base;
  logic [3:0]   current_attributes;
  logic [11:0]  current_tuples;
  logic [7:0]   current_rows;
  logic         second_valid;
  logic         second_complete;
  logic [7:0]   second_base;
  logic [3:0]   second_attributes;
  logic [11:0]  second_tuples;
  logic [7:0]   second_rows;

  // Register the port before any logic, with no reset gate in front of D.
  // A beat counts only where in_ready was high, which the reset clears. The
  // data register's clock gate takes in_valid alone, so a held beat is
  // captured again, which is harmless.
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_last  <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_offered <= 1'b0;
    end else begin
      port_offered <= in_ready;
    end
  end

  spu_clock_gate u_port_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .test_mode (test_mode),
    .clk_gated (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
  end

  assign port_beat = port_valid & port_offered;

  // Frame the batches as the port takes them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else if (port_beat) begin
      port_open <= ~port_last;
    end
  end

  assign port_first = port_beat & ~port_open;

  // Choose the descriptor of a batch when the port takes its first beat
  assign use_second                 = alternate & parity & ~descriptor_written;
  assign port_descriptor_base       = use_second ? second_descriptor_base : first_descriptor_base;
  assign port_descriptor_tuples     = use_second ? second_descriptor_tuples : first_descriptor_tuples;
  assign port_descriptor_attributes = use_second ? second_descriptor_attributes : first_descriptor_attributes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
    end else if (descriptor_written) begin
      parity <= port_first;
    end else if (port_first) begin
      parity <= ~parity;
    end
  end

  // Offer the skid entry first, then the port register
  assign beat_valid            = skid_valid | port_beat;
  assign beat_last             = skid_valid ? skid_last : port_last;
  assign beat_data             = skid_valid ? skid_data : port_data;
  assign descriptor_base       = skid_valid ? skid_descriptor_base : port_descriptor_base;
  assign descriptor_tuples     = skid_valid ? skid_descriptor_tuples : port_descriptor_tuples;
  assign descriptor_attributes = skid_valid ? skid_descriptor_attributes : port_descriptor_attributes;

  // Park the port's beat when the striping unit does not take it
  assign skid_load = port_beat & (skid_valid | ~take_ready);
  assign skid_next = (skid_valid & ~take_ready) | skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (skid_load) begin
        skid_last <= port_last;
      end
    end
  end

  spu_clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .test_mode (test_mode),
    .clk_gated (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data                  <= port_data;
    skid_descriptor_base       <= port_descriptor_base;
    skid_descriptor_tuples     <= port_descriptor_tuples;
    skid_descriptor_attributes <= port_descriptor_attributes;
  end

  // Promise room for a beat in the next cycle. The beat offered now may
  // still be in flight, so count it as taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= rst_early_n
                & ~bist_running
                & ~(skid_next & in_ready)
                & ~((skid_next | in_ready) & ~take_ready_next);
    end
  end

  assign accept     = beat_valid & take_ready;
  assign next_first = accept ? beat_last : ~open;
  assign first_beat = accept & ~open;

  // Check the descriptor of a new batch
  assign descriptor_valid = (descriptor_base < 8'd128) && (descriptor_attributes != 4'd0);
  assign attribute_total  = descriptor_tuples * descriptor_attributes;

  always_comb begin
    if (first_beat) begin
      beat_count = '0;
      beat_write = descriptor_valid && (descriptor_tuples != 12'd0);
    end else begin
      beat_count = beat;
      beat_write = ~open_drop && ({3'd0, beat} < expected_beats);
    end
  end

  // Count the tuples of the written beats
  always_comb begin
    case (open_attributes)
      4'd1:    begin tuple_step = 4'd8; remainder_step = 3'd0; end
      4'd2:    begin tuple_step = 4'd4; remainder_step = 3'd0; end
      4'd3:    begin tuple_step = 4'd2; remainder_step = 3'd2; end
      4'd4:    begin tuple_step = 4'd2; remainder_step = 3'd0; end
      4'd5:    begin tuple_step = 4'd1; remainder_step = 3'd3; end
      4'd6:    begin tuple_step = 4'd1; remainder_step = 3'd2; end
      4'd7:    begin tuple_step = 4'd1; remainder_step = 3'd1; end
      default: begin tuple_step = 4'd1; remainder_step = 3'd0; end
    endcase
    remainder_sum = {1'b0, tuple_remainder} + {1'b0, remainder_step};
    tuple_sum     = tuple_count + {8'd0, tuple_step};
    if (remainder_sum >= open_attributes) begin
      remainder_sum = remainder_sum - open_attributes;
      tuple_sum     = tuple_sum + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open            <= 1'b0;
      open_drop       <= 1'b0;
      open_second     <= 1'b0;
      open_base       <= '0;
      open_attributes <= '0;
      open_tuples     <= '0;
      expected_beats  <= '0;
      beat            <= '0;
      written_beats   <= '0;
      tuple_count     <= '0;
      tuple_remainder <= '0;
      overflow        <= 1'b0;
      last_tuples     <= '0;
    end else begin
      overflow <= accept & ~beat_write;
      if (first_beat) begin
        open_drop       <= ~descriptor_valid;
        open_second     <= current_valid & ~kernel_done;
        open_base       <= descriptor_base;
        open_attributes <= descriptor_attributes;
        open_tuples     <= descriptor_tuples;
        expected_beats  <= (attribute_total + 15'd7) >> 3;
        written_beats   <= '0;
        tuple_count     <= '0;
        tuple_remainder <= '0;
      end else if (kernel_done) begin
        open_second <= 1'b0;
      end
      if (accept) begin
        open <= ~beat_last;
        if (beat_count != 12'hFFF) begin
          beat <= beat_count + 12'd1;
        end else begin
          beat <= beat_count;
        end
      end
      if (accept && beat_write && !first_beat) begin
        written_beats   <= written_beats + 12'd1;
        tuple_count     <= tuple_sum;
        tuple_remainder <= remainder_sum[2:0];
      end else if (first_beat && beat_write) begin
        written_beats   <= 12'd1;
        tuple_count     <= {8'd0, first_tuple_step(descriptor_attributes)};
        tuple_remainder <= first_remainder(descriptor_attributes);
      end
      if (pop && entry_last[head] && !open_drop) begin
        last_tuples <= held_tuples(open_tuples, tuple_count);
      end
    end
  end

  function automatic logic [3:0] first_tuple_step(input logic [3:0] attributes);
    case (attributes)
      4'd1:    first_tuple_step = 4'd8;
      4'd2:    first_tuple_step = 4'd4;
      4'd3:    first_tuple_step = 4'd2;
      4'd4:    first_tuple_step = 4'd2;
      default: first_tuple_step = 4'd1;
    endcase
  endfunction

  function automatic logic [2:0] first_remainder(input logic [3:0] attributes);
    case (attributes)
      4'd3:    first_remainder = 3'd2;
      4'd5:    first_remainder = 3'd3;
      4'd6:    first_remainder = 3'd2;
      4'd7:    first_remainder = 3'd1;
      default: first_remainder = 3'd0;
    endcase
  endfunction

  function automatic logic [11:0] held_tuples(input logic [11:0] limit, input logic [11:0] count);
    held_tuples = (count < limit) ? count : limit;
  endfunction

  // Buffer two beats
  assign arriving_row = (first_beat ? descriptor_base : open_base) + beat_count[8:1];

  always_comb begin
    occupancy_next = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, accept} - {1'b0, pop};
  end

  for (genvar index = 0; index < 2; index++) begin : g_entry
    spu_clock_gate u_entry_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (accept & (tail == index[0])),
      .test_mode (test_mode),
      .clk_gated (entry_clk[index])
    );

    logic [255:0] stored_data;
    logic [7:0]   stored_row;
    logic         stored_half;
    logic         stored_write;
    logic         stored_last;

    always_ff @(posedge entry_clk[index]) begin
      stored_data  <= beat_data;
      stored_row   <= arriving_row;
      stored_half  <= beat_count[0];
      stored_write <= beat_write;
      stored_last  <= beat_last;
    end

    assign entry_data[index]  = stored_data;
    assign entry_row[index]   = stored_row;
    assign entry_half[index]  = stored_half;
    assign entry_write[index] = stored_write;
    assign entry_last[index]  = stored_last;
  end

  // Hold back a row of the second batch until the kernel released it. The
  // flag is registered from this cycle's released rows, which only grow
  // while the batch waits, so a row is at most held one cycle longer.
  function automatic logic row_owned(input logic [7:0] row, input logic second);
    row_owned = second && current_valid && row >= current_base + released_rows
              && row < current_base + current_rows;
  endfunction

  assign second_next = (first_beat ? current_valid : open_second) & ~kernel_done;

  // Find the entries after this cycle, and the write request of each entry
  // as the next head
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      if (accept && tail == index[0]) begin
        filled_next[index]  = 1'b1;
        write_next[index]   = beat_write;
        half_next[index]    = beat_count[0];
        blocked_next[index] = row_owned(arriving_row, second_next);
      end else begin
        filled_next[index]  = entry_valid[index];
        write_next[index]   = entry_write[index];
        half_next[index]    = entry_half[index];
        blocked_next[index] = row_owned(entry_row[index], open_second & ~kernel_done);
      end
      request_next[index] = filled_next[index] & write_next[index] & ~blocked_next[index];
    end
  end

  // Register the head's write request and half, so that the bank schedule
  // and the sequencer see them straight from flip-flops. A pop moves the
  // head to the other entry, which it never empties.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      entry_blocked <= '0;
      head          <= 1'b0;
      tail          <= 1'b0;
      write_request <= 1'b0;
      write_half    <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        entry_valid[index] <= filled_next[index] & ~(pop && head == index[0]);
      end
      entry_blocked <= blocked_next;
      head          <= head ^ pop;
      tail          <= tail ^ accept;
      write_request <= pop ? request_next[~head] : request_next[head];
      write_half    <= pop ? half_next[~head] : half_next[head];
    end
  end

  assign head_blocked = entry_blocked[head];
  assign write_row    = entry_row[head];
  assign write_data   = entry_data[head];
  assign pop          = entry_valid[head] & (~entry_write[head] | write_grant);

  // Register the ready of the striping unit
  assign take_ready_next = ~bist_running
                         & (occupancy_next < 2'd2)
                         & ~(entry_valid[head] & head_blocked)
                         & ~(next_first & ((occupancy_next != 2'd0) | (current_valid & second_valid)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ready <= 1'b0;
    end else begin
      take_ready <= take_ready_next;
    end
  end

  // Track the held batch and the one behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid      <= 1'b0;
      current_complete   <= 1'b0;
      current_base       <= '0;
      current_attributes <= '0;
      current_tuples     <= '0;
      current_rows       <= '0;
      second_valid       <= 1'b0;
      second_complete    <= 1'b0;
      second_base        <= '0;
      second_attributes  <= '0;
      second_tuples      <= '0;
      second_rows        <= '0;
    end else begin
      if (kernel_done) begin
        current_valid      <= second_valid;
        current_complete   <= second_complete;
        current_base       <= second_base;
        current_attributes <= second_attributes;
        current_tuples     <= second_tuples;
        current_rows       <= second_rows;
        second_valid       <= 1'b0;
        second_complete    <= 1'b0;
      end
      if (first_beat && descriptor_valid) begin
        if (!current_valid || kernel_done) begin
          current_valid      <= 1'b1;
          current_complete   <= 1'b0;
          current_base       <= descriptor_base;
          current_attributes <= descriptor_attributes;
          current_tuples     <= '0;
          current_rows       <= '0;
        end else begin
          second_valid      <= 1'b1;
          second_complete   <= 1'b0;
          second_base       <= descriptor_base;
          second_attributes <= descriptor_attributes;
          second_tuples     <= '0;
          second_rows       <= '0;
        end
      end
      if (pop && entry_last[head] && !open_drop) begin
        if (open_second && !kernel_done) begin
          second_complete <= 1'b1;
          second_tuples   <= held_tuples(open_tuples, tuple_count);
          second_rows     <= written_beats[8:1] + {7'd0, written_beats[0]};
        end else begin
          current_complete <= 1'b1;
          current_tuples   <= held_tuples(open_tuples, tuple_count);
          current_rows     <= written_beats[8:1] + {7'd0, written_beats[0]};
        end
      end
    end
  end

  assign batch_held        = current_valid & current_complete;
  assign batch_base        = current_base;
  assign batch_attributes  = current_attributes;
  assign batch_tuples      = current_tuples;
  assign busy              = open | (|entry_valid) | current_valid | second_valid | port_beat | skid_valid;

endmodule
