// Kernel sequencer

module spu_sequencer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cross_rst_n,
  input  logic                 test_mode,
  input  logic [2:0]           partition_id,
  input  logic                 request,
  input  logic                 request_write,
  input  logic [11:0]          request_address,
  input  logic [31:0]          request_data,
  output logic                 acknowledge,
  output logic                 acknowledge_error,
  output logic [31:0]          acknowledge_data,
  output logic                 uop_read,
  output logic [5:0]           uop_read_address,
  input  logic [63:0]          uop_read_data,
  output logic                 bist_start,
  input  logic                 bist_running,
  input  logic                 bist_done,
  input  logic [8:0]           bist_fail,
  input  logic                 bist_uop_read,
  input  logic [5:0]           bist_uop_read_address,
  output logic [7:0]           ingress_base,
  output logic [11:0]          ingress_tuples,
  output logic [3:0]           ingress_attributes,
  output logic [7:0]           ingress_second_base,
  output logic [11:0]          ingress_second_tuples,
  output logic [3:0]           ingress_second_attributes,
  output logic                 ingress_alternate,
  output logic                 ingress_written,
  input  logic                 batch_held,
  input  logic [7:0]           batch_base,
  input  logic [3:0]           batch_attributes,
  input  logic [11:0]          batch_tuples,
  input  logic                 stripe_busy,
  input  logic                 ingress_overflow,
  input  logic [11:0]          last_tuples,
  output logic                 kernel_done,
  output logic [7:0]           released_rows,
  output logic                 read_ready,
  output logic [7:0]           bank_wanted,
  output logic [63:0]          read_row,
  input  logic [7:0]           staged_valid,
  input  logic                 ingress_waiting,
  input  logic                 egress_waiting,
  output logic                 read_valid,
  output logic [LANES*5-1:0]   read_select,
  output logic [3:0]           carry_select,
  output logic                 compute_valid,
  output logic [LANES-1:0]     role_valid,
  output logic [LANES-1:0]     role_head,
  output logic [LANES-1:0]     role_aggregate,
  output logic [LANES-1:0]     role_project,
  output logic [LANES*5-1:0]   role_source,
  output logic [2:0]           filter_op,
  output logic [31:0]          filter_constant,
  output logic [31:0]          mask_constant,
  output logic [31:0]          add_constant,
  output logic                 assemble,
  output logic                 count_mode,
  output logic                 previous_keep,
  input  logic [LANES-1:0]     lane_keep,
  output logic                 accumulate,
  output logic [1:0]           group_next,
  output logic                 clear_groups,
  input  logic [LANES-1:0]     kept_head,
  input  logic [LANES*64-1:0]  lane_groups,
  output logic                 compact_start,
  output logic [7:0]           compact_base,
  output logic [14:0]          compact_limit,
  output logic                 result_valid,
  output logic                 result_last,
  output logic                 result_project,
  input  logic                 compact_busy,
  input  logic [15:0]          compact_written,
  input  logic                 compact_overflow,
  output logic                 egress_start,
  output logic [7:0]           egress_base,
  output logic [15:0]          egress_attributes,
  input  logic                 egress_active,
  input  logic [8:0]           egress_free_row,
  input  logic [8:0]           egress_end_row
);

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_EXECUTE,
    CROSS_ACKNOWLEDGE
  } cross_state_t;

  typedef enum logic [2:0] {
    KERNEL_IDLE,
    KERNEL_ARMED,
    KERNEL_RUN,
    KERNEL_DRAIN,
    KERNEL_REDUCE,
    KERNEL_FINISH
  } kernel_state_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_READ,
    FETCH_WAIT,
    FETCH_CAPTURE,
    FETCH_HOLD,
    FETCH_SELECT,
    FETCH_CHECK,
    FETCH_READY
  } fetch_state_t;

  localparam logic [3:0] LANE_COUNT = 4'(LANES);

  // Registers of the ring
  logic              lock;
  logic [3:0]        ingress_index;
  logic [3:0]        ingress_second_index;
  logic              ingress_write_seen;
  logic [15:0]       runs_left;
  logic [5:0]        start_address;
  logic              first_run;
  logic              share_banks;
  logic              cancel_now;
  logic [31:0]       constant [8];
  logic [23:0]       descriptor [16];
  logic              in_overflow;
  logic              out_overflow;
  logic              kernel_error;
  logic [15:0]       finished;
  logic [15:0]       result_attributes;
  logic [15:0]       result_tuples;
  logic [31:0]       cycles;
  logic [63:0]       group_result [4];

  // Crossing from the ring stop
  logic              request_seen;
  logic              request_was_low;
  cross_state_t      cross_state;
  logic [1:0]        execute_step;
  logic              access_write;
  logic [11:0]       access_address;
  logic [31:0]       access_data;
  logic              access_error;
  logic [31:0]       access_read;
  logic              descriptor_ok;
  logic [15:0]       descriptor_rows;
  logic              quiet;
  logic              kernel_busy;
  logic              register_uop_read;

  // Kernel state
  kernel_state_t     kernel_state;
  logic [5:0]        program_counter;
  logic [63:0]       uop;
  logic              final_pass;
  logic              projected;
  logic              stop_kernel;
  logic [7:0]        base;
  logic [3:0]        attributes;
  logic [11:0]       tuples;
  logic [14:0]       total;
  logic              whole_row;
  logic [3:0]        step;
  logic [4:0]        tuples_per_row;
  logic              pass_done;
  logic              load;

  // Next micro-op, fetched and checked while the current pass reads
  fetch_state_t      fetch_state;
  logic [63:0]       next_uop;
  logic [23:0]       next_destination;
  logic              next_whole_row;
  logic [3:0]        next_used;
  logic [2:0]        next_first_used;
  logic              next_error;
  logic [14:0]       next_limit;
  logic              pattern_whole_row;
  logic [3:0]        pattern_used;
  logic [2:0]        pattern_first_used;
  logic              uop_error;

  // Issue state
  logic              reading;
  logic [14:0]       attribute_base;
  logic [14:0]       attribute_high;
  logic [14:0]       remaining;
  logic [12:0]       first_word;
  logic [7:0]        first_row;
  logic [7:0]        whole_row_index;
  logic [8:0]        rows_left;
  logic [11:0]       tuples_left;
  logic [2:0]        lane_attribute [LANES];
  logic [2:0]        lane_tuple [LANES];
  logic [3:0]        lane_select [LANES];
  logic [4:0]        lane_source [LANES];
  logic              lane_head [LANES];
  logic              lane_used [LANES];
  logic [3:0]        attributes_now;
  logic [3:0]        words_now;
  logic              last_now;
  logic              issue;
  logic              output_blocked;

  // Issue state after this cycle
  logic              reading_next;
  logic              whole_row_next;
  logic [14:0]       attribute_base_next;
  logic [14:0]       attribute_high_next;
  logic [14:0]       remaining_next;
  logic [12:0]       first_word_next;
  logic [7:0]        first_row_next;
  logic [7:0]        whole_row_index_next;
  logic [8:0]        rows_left_next;
  logic [11:0]       tuples_left_next;

  // Pipeline of a read
  logic              r0_last;
  logic              r0_project;
  logic [LANES-1:0]  r0_valid;
  logic [LANES-1:0]  r0_head;
  logic [LANES-1:0]  r0_aggregate;
  logic [LANES-1:0]  r0_role_project;
  logic [LANES*5-1:0] r0_source;
  logic              r1_read;
  logic              r1_last;
  logic              r1_project;
  logic [LANES-1:0]  r1_valid;
  logic [LANES-1:0]  r1_head;
  logic [LANES-1:0]  r1_aggregate;
  logic [LANES-1:0]  r1_role_project;
  logic [LANES*5-1:0] r1_source;
  logic              r2_last;
  logic              r2_project;
  logic              s2_valid;
  logic              s2_last;
  logic              s2_project;
  logic [1:0]        s2_group;
  logic              pipeline_active;
  logic              writeback_tail;
  logic              counting;
  logic [31:0]       cycle_counter;
  logic [2:0]        reduce_lane;
  logic [1:0]        reduce_group;
  logic [63:0]       reduce_value;
  logic              reduce_add;
  logic [1:0]        reduce_add_group;
  logic              reduce_clk;
  logic [3:0]        result_enable;
  logic [63:0]       result_sum;
  logic [3:0]        kept_count;
  logic [11:0]       kept_sum;
  logic [11:0]       project_sum;
  logic [11:0]       pass_kept;
  logic [11:0]       last_kept;
  logic [11:0]       project_kept;

  assign kernel_busy = kernel_state != KERNEL_IDLE;

  // A repeated kernel is armed in the cycle in which the striping unit
  // releases the finished batch, so it ignores the held flag then
  logic batch_ready;

  assign batch_ready = batch_held & ~kernel_done;
  assign quiet       = ~stripe_busy & ~egress_active & ~kernel_busy & ~bist_running;

  // Synchronize the ring request
  spu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (cross_rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Multiply N by A with one multiplier for the descriptor check, the held
  // batch and the output limit. A descriptor write that meets the other two
  // is refused anyway, since no lock is held while a kernel is armed.
  logic [11:0] product_tuples;
  logic [3:0]  product_attributes;
  logic [15:0] product;

  always_comb begin
    if (kernel_state == KERNEL_ARMED) begin
      product_tuples     = batch_tuples;
      product_attributes = batch_attributes;
    end else if (fetch_state == FETCH_CHECK) begin
      product_tuples     = next_destination[19:8];
      product_attributes = next_destination[23:20];
    end else begin
      product_tuples     = access_data[19:8];
      product_attributes = access_data[23:20];
    end
    product = 16'(product_tuples * product_attributes);
  end

  // Check a descriptor write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_rows <= '0;
      descriptor_ok   <= 1'b0;
    end else begin
      descriptor_rows <= (product + 16'd15) >> 4;
      descriptor_ok   <= (access_data[23:20] != 4'd0) && (access_data[23:20] <= 4'd8)
                       && (access_data[19:8] <= 12'd2048)
                       && ({8'd0, access_data[7:0]} + descriptor_rows
                           <= (access_data[7] ? 16'd256 : 16'd128));
    end
  end

  // Register the static position for the ID read, which keeps the port's
  // input delay out of the read data path
  logic [2:0] held_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_id <= '0;
    end else begin
      held_id <= partition_id;
    end
  end

  // Decode a register access
  always_comb begin
    access_error      = 1'b0;
    access_read       = '0;
    register_uop_read = 1'b0;
    case (access_address) inside
      12'h000: begin
        access_read  = {16'h5350, LANE_COUNT, 9'd0, held_id};
        access_error = access_write;
      end
      12'h001: begin
        // Count the kernel busy in its done cycle, since the batch is
        // released and egress starts an edge after the kernel goes idle
        access_read  = {22'd0, bist_done, |bist_fail, kernel_error, out_overflow, in_overflow,
                        egress_active, batch_held, bist_running, lock, kernel_busy | kernel_done};
        access_error = access_write;
      end
      12'h002: begin
        access_read  = {31'd0, lock};
        access_error = access_write & access_data[0] & (kernel_busy | bist_running);
      end
      12'h003: begin
        access_read  = {runs_left, finished};
        access_error = access_write & ~access_data[31] & (kernel_busy | bist_running | lock);
      end
      12'h004: begin
        access_read = {4'd0, last_tuples, 7'd0, ingress_alternate, ingress_second_index, ingress_index};
      end
      12'h005: begin
        access_read = '0;
      end
      12'h006: begin
        access_read  = {result_tuples, result_attributes};
        access_error = access_write;
      end
      12'h007: begin
        access_read  = cycles;
        access_error = access_write;
      end
      12'h008: begin
        access_read  = {14'd0, bist_done, bist_running, 7'd0, bist_fail};
        access_error = access_write & access_data[0] & (~lock | ~quiet);
      end
      [12'h010:12'h017]: begin
        access_read  = constant[access_address[2:0]];
        access_error = access_write & ~lock;
      end
      [12'h020:12'h027]: begin
        access_read  = access_address[0] ? group_result[access_address[2:1]][63:32]
                                         : group_result[access_address[2:1]][31:0];
        access_error = access_write;
      end
      [12'h030:12'h03F]: begin
        access_read  = {8'd0, descriptor[access_address[3:0]]};
        access_error = access_write & (~lock | ~descriptor_ok);
      end
      [12'h100:12'h17F]: begin
        access_read       = access_address[0] ? uop_read_data[63:32] : uop_read_data[31:0];
        access_error      = ~lock | bist_running;
        register_uop_read = ~access_write & lock & ~bist_running;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // Serve one request at a time, after the line was seen low. Only the ring
  // reset clears the crossing. While the core is in reset it answers with an
  // error and carries nothing out, and it holds each answer until the
  // request falls, so the ring stop and the core agree on every access.
  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      cross_state       <= CROSS_IDLE;
      request_was_low   <= 1'b0;
      execute_step      <= '0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_data       <= '0;
      acknowledge       <= 1'b0;
      acknowledge_error <= 1'b0;
      acknowledge_data  <= '0;
    end else begin
      if (!request_seen) begin
        request_was_low <= 1'b1;
      end
      case (cross_state)
        CROSS_IDLE: begin
          if (request_seen && request_was_low && !rst_n) begin
            acknowledge       <= 1'b1;
            acknowledge_error <= 1'b1;
            acknowledge_data  <= '0;
            cross_state       <= CROSS_ACKNOWLEDGE;
          end else if (request_seen && request_was_low) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_data    <= request_data;
            execute_step   <= '0;
            cross_state    <= CROSS_EXECUTE;
          end
        end
        CROSS_EXECUTE: begin
          execute_step <= execute_step + 2'd1;
          if (!rst_n) begin
            acknowledge       <= 1'b1;
            acknowledge_error <= 1'b1;
            acknowledge_data  <= '0;
            cross_state       <= CROSS_ACKNOWLEDGE;
          end else if (execute_step == 2'd3) begin
            acknowledge       <= 1'b1;
            acknowledge_error <= access_error;
            acknowledge_data  <= access_write ? 32'd0 : access_read;
            cross_state       <= CROSS_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // Carry out a register write
  logic write_now;

  assign write_now = cross_state == CROSS_EXECUTE && execute_step == 2'd3 && access_write && !access_error && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock          <= 1'b0;
      ingress_index <= '0;
      ingress_second_index <= '0;
      ingress_alternate    <= 1'b0;
      in_overflow   <= 1'b0;
      out_overflow  <= 1'b0;
      kernel_error  <= 1'b0;
      bist_start    <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (ingress_overflow) begin
        in_overflow <= 1'b1;
      end
      if (compact_overflow) begin
        out_overflow <= 1'b1;
      end
      if (stop_kernel) begin
        kernel_error <= 1'b1;
      end
      if (write_now) begin
        case (access_address) inside
          12'h002: lock <= access_data[0];
          12'h004: begin
            ingress_index        <= access_data[3:0];
            ingress_second_index <= access_data[7:4];
            ingress_alternate    <= access_data[8];
          end
          12'h005: begin
            if (access_data[0]) begin
              in_overflow  <= 1'b0;
              out_overflow <= 1'b0;
              kernel_error <= 1'b0;
            end
          end
          12'h008: bist_start <= access_data[0];
          default: begin
          end
        endcase
      end
    end
  end

  // Write constants and descriptors through their own clock gates
  logic [31:0] write_value;
  logic [7:0]  constant_clk;
  logic [15:0] descriptor_clk;

  assign write_value = rst_n ? access_data : 32'd0;

  for (genvar index = 0; index < 8; index++) begin : g_constant
    spu_clock_gate u_constant_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_now && access_address == 12'h010 + 12'(index)),
      .test_mode (test_mode),
      .clk_gated (constant_clk[index])
    );

    logic [31:0] stored;

    always_ff @(posedge constant_clk[index]) begin
      stored <= write_value;
    end

    assign constant[index] = stored;
  end

  for (genvar index = 0; index < 16; index++) begin : g_descriptor
    spu_clock_gate u_descriptor_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (write_now && access_address == 12'h030 + 12'(index)),
      .test_mode (test_mode),
      .clk_gated (descriptor_clk[index])
    );

    logic [23:0] stored;

    always_ff @(posedge descriptor_clk[index]) begin
      stored <= write_value[23:0];
    end

    assign descriptor[index] = stored;
  end

  // Present the ingress descriptor. Its select also serves the output
  // descriptor of a fetched micro-op, so it holds in that cycle. An INGRESS
  // write that meets it arrives one cycle late, long before the ring's
  // response could let the host start a batch.
  logic [3:0]  descriptor_index;
  logic [23:0] selected_descriptor;
  logic        ingress_clk;

  assign descriptor_index    = (fetch_state == FETCH_SELECT) ? next_uop[51:48] : ingress_index;
  assign selected_descriptor = descriptor[descriptor_index];

  spu_clock_gate u_ingress_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fetch_state != FETCH_SELECT),
    .test_mode (test_mode),
    .clk_gated (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (!rst_n) begin
      ingress_base       <= '0;
      ingress_tuples     <= '0;
      ingress_attributes <= '0;
    end else begin
      ingress_base       <= selected_descriptor[7:0];
      ingress_tuples     <= selected_descriptor[19:8];
      ingress_attributes <= selected_descriptor[23:20];
    end
  end

  // Present the second ingress descriptor, and mark an INGRESS write once
  // both descriptors show it, so that the next batch starts with the first
  logic [23:0] second_descriptor;

  assign second_descriptor = descriptor[ingress_second_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_second_base       <= '0;
      ingress_second_tuples     <= '0;
      ingress_second_attributes <= '0;
      ingress_write_seen        <= 1'b0;
      ingress_written           <= 1'b0;
    end else begin
      ingress_second_base       <= second_descriptor[7:0];
      ingress_second_tuples     <= second_descriptor[19:8];
      ingress_second_attributes <= second_descriptor[23:20];
      ingress_write_seen        <= write_now && access_address == 12'h004;
      ingress_written           <= ingress_write_seen;
    end
  end

  // Share the micro-op RAM read port
  assign uop_read         = (fetch_state == FETCH_READ) | bist_uop_read
                          | (register_uop_read && cross_state == CROSS_EXECUTE && execute_step == 2'd0);
  assign uop_read_address = (fetch_state == FETCH_READ) ? program_counter
                          : bist_running ? bist_uop_read_address : access_address[6:1];

  // Check the next micro-op against the held batch
  always_comb begin
    uop_error = (next_uop[47:45] >= attributes[2:0] && attributes != 4'd8
                 && next_uop[44:42] != 3'd0 && next_uop[44:42] != 3'd7)
              | (next_uop[38:36] >= attributes[2:0] && attributes != 4'd8 && next_uop[60])
              | (next_uop[61] & (next_destination[7:0] < 8'd128))
              | (next_uop[61] & projected);
  end

  // Choose the read pattern of the next pass
  always_comb begin
    logic filter_used;
    logic aggregate_used;
    filter_used    = next_uop[44:42] != 3'd0 && next_uop[44:42] != 3'd7;
    aggregate_used = next_uop[60];
    if (filter_used && aggregate_used && next_uop[47:45] != next_uop[38:36]) begin
      pattern_used = 4'd2;
    end else begin
      pattern_used = 4'd1;
    end
    pattern_first_used = filter_used ? next_uop[47:45] : (aggregate_used ? next_uop[38:36] : 3'd0);
    case (attributes)
      4'd1:    tuples_per_row = 5'd16;
      4'd2:    tuples_per_row = 5'd8;
      4'd4:    tuples_per_row = 5'd4;
      default: tuples_per_row = 5'd2;
    endcase
    pattern_whole_row = ~next_uop[61]
                      & (attributes == 4'd1 || attributes == 4'd2 || attributes == 4'd4 || attributes == 4'd8)
                      & ({1'b0, tuples_per_row} * {2'd0, pattern_used} <= {3'd0, LANE_COUNT});
  end

  function automatic logic [2:0] remainder(input logic [3:0] value, input logic [3:0] divisor);
    logic [3:0] rest;
    rest = value;
    for (int round = 0; round < 8; round++) begin
      if (divisor != 4'd0 && rest >= divisor) begin
        rest = rest - divisor;
      end
    end
    remainder = rest[2:0];
  endfunction

  // Load the next pass in the cycle the current one issues its last read
  assign pass_done   = ~reading | (issue & last_now);
  assign stop_kernel = kernel_state == KERNEL_RUN && pass_done && !final_pass
                     && fetch_state == FETCH_READY && next_error;
  assign load        = kernel_state == KERNEL_RUN && pass_done && !final_pass
                     && fetch_state == FETCH_READY && !next_error;

  // Arm, drop or repeat a kernel
  logic arm_now;
  logic drop;
  logic rearm;

  assign arm_now    = write_now && access_address == 12'h003 && !access_data[31];
  assign cancel_now = write_now && access_address == 12'h003 && access_data[31];
  assign drop       = kernel_state == KERNEL_ARMED && !batch_ready && cancel_now;
  assign rearm      = kernel_state == KERNEL_FINISH && !(projected && egress_active)
                    && runs_left != 16'd0 && !cancel_now;

  // Fetch the next micro-op from arming on, and check it once the batch is known
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state      <= FETCH_IDLE;
      next_uop         <= '0;
      next_destination <= '0;
      next_whole_row   <= 1'b0;
      next_used        <= '0;
      next_first_used  <= '0;
      next_error       <= 1'b0;
      next_limit       <= '0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if ((kernel_state == KERNEL_IDLE && arm_now) || rearm) begin
            fetch_state <= FETCH_READ;
          end
        end
        FETCH_READ: begin
          fetch_state <= drop ? FETCH_IDLE : FETCH_WAIT;
        end
        FETCH_WAIT: begin
          fetch_state <= drop ? FETCH_IDLE : FETCH_CAPTURE;
        end
        FETCH_CAPTURE: begin
          next_uop    <= uop_read_data;
          fetch_state <= drop ? FETCH_IDLE : (kernel_state == KERNEL_RUN) ? FETCH_SELECT : FETCH_HOLD;
        end
        FETCH_HOLD: begin
          if (drop) begin
            fetch_state <= FETCH_IDLE;
          end else if (kernel_state == KERNEL_RUN) begin
            fetch_state <= FETCH_SELECT;
          end
        end
        FETCH_SELECT: begin
          next_destination <= selected_descriptor;
          next_whole_row   <= pattern_whole_row;
          next_used        <= pattern_used;
          next_first_used  <= pattern_first_used;
          fetch_state      <= FETCH_CHECK;
        end
        FETCH_CHECK: begin
          next_error  <= uop_error;
          next_limit  <= product[14:0];
          fetch_state <= FETCH_READY;
        end
        default: begin
          if (load) begin
            fetch_state <= next_uop[63] ? FETCH_IDLE : FETCH_READ;
          end else if (stop_kernel) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // Step the kernel through its micro-ops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kernel_state      <= KERNEL_IDLE;
      runs_left         <= '0;
      start_address     <= '0;
      first_run         <= 1'b0;
      share_banks       <= 1'b0;
      program_counter   <= '0;
      uop               <= '0;
      final_pass        <= 1'b0;
      step              <= '0;
      projected         <= 1'b0;
      base              <= '0;
      attributes        <= '0;
      tuples            <= '0;
      total             <= '0;
      kernel_done       <= 1'b0;
      clear_groups      <= 1'b0;
      compact_start     <= 1'b0;
      compact_base      <= '0;
      compact_limit     <= '0;
      egress_start      <= 1'b0;
      finished          <= '0;
      result_attributes <= '0;
      result_tuples     <= '0;
      pass_kept         <= '0;
      last_kept         <= '0;
      project_kept      <= '0;
    end else begin
      kernel_done       <= 1'b0;
      clear_groups      <= 1'b0;
      compact_start     <= 1'b0;
      egress_start      <= 1'b0;
      case (kernel_state)
        KERNEL_IDLE: begin
          if (arm_now) begin
            program_counter <= access_data[5:0];
            start_address   <= access_data[5:0];
            runs_left       <= access_data[23:8];
            share_banks     <= access_data[30];
            first_run       <= 1'b1;
            kernel_state    <= KERNEL_ARMED;
          end
        end
        KERNEL_ARMED: begin
          if (drop) begin
            kernel_state <= KERNEL_IDLE;
          end else if (batch_ready) begin
            base          <= batch_base;
            attributes    <= batch_attributes;
            tuples        <= batch_tuples;
            total         <= product[14:0];
            step          <= {1'b0, remainder(LANE_COUNT, batch_attributes)};
            final_pass    <= 1'b0;
            projected     <= 1'b0;
            clear_groups  <= first_run;
            first_run     <= 1'b0;
            compact_start <= 1'b1;
            pass_kept     <= '0;
            last_kept     <= '0;
            project_kept  <= '0;
            kernel_state  <= KERNEL_RUN;
          end
        end
        KERNEL_RUN: begin
          if (pass_done && final_pass) begin
            kernel_state <= KERNEL_DRAIN;
          end else if (stop_kernel) begin
            kernel_state <= KERNEL_DRAIN;
          end else if (load) begin
            program_counter <= program_counter + 6'd1;
            uop             <= next_uop;
            final_pass      <= next_uop[63];
            if (next_uop[61]) begin
              projected     <= 1'b1;
              compact_base  <= next_destination[7:0];
              compact_limit <= next_limit;
            end
          end
        end
        KERNEL_DRAIN: begin
          if (!pipeline_active) begin
            kernel_state <= KERNEL_REDUCE;
          end
        end
        KERNEL_REDUCE: begin
          if (reduce_lane == 3'(LANES - 1) && reduce_group == 2'd3) begin
            kernel_state <= KERNEL_FINISH;
          end
        end
        KERNEL_FINISH: begin
          if (!(projected && egress_active)) begin
            kernel_done       <= 1'b1;
            finished          <= finished + 16'd1;
            result_attributes <= projected ? compact_written : 16'd0;
            result_tuples     <= {4'd0, projected ? project_kept : last_kept};
            egress_start      <= projected;
            kernel_state      <= KERNEL_IDLE;
            if (rearm) begin
              runs_left       <= runs_left - 16'd1;
              program_counter <= start_address;
              kernel_state    <= KERNEL_ARMED;
            end
          end
        end
        default: begin
          kernel_state <= KERNEL_IDLE;
        end
      endcase
      if (cancel_now || stop_kernel) begin
        runs_left <= '0;
      end
      if (result_valid) begin
        if (result_last) begin
          pass_kept <= '0;
          last_kept <= kept_sum;
        end else begin
          pass_kept <= kept_sum;
        end
        if (result_project) begin
          project_kept <= project_sum;
        end
      end
    end
  end

  // Egress takes the result in the cycle after the kernel ends, before a
  // new kernel can project
  assign egress_base       = compact_base;
  assign egress_attributes = compact_written;

  // Count the tuples kept by each pass
  assign kept_sum    = pass_kept + {8'd0, kept_count};
  assign project_sum = project_kept + {8'd0, kept_count};

  // Step through the groups and lanes of the reduction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_lane      <= '0;
      reduce_group     <= '0;
      reduce_add       <= 1'b0;
      reduce_add_group <= '0;
    end else begin
      reduce_add       <= kernel_state == KERNEL_REDUCE;
      reduce_add_group <= reduce_group;
      if (kernel_state == KERNEL_REDUCE) begin
        reduce_lane <= reduce_lane + 3'd1;
        if (reduce_lane == 3'(LANES - 1)) begin
          reduce_lane  <= '0;
          reduce_group <= reduce_group + 2'd1;
        end
      end
    end
  end

  // Register the selected lane's group, which the lanes pick by accumulate_group
  spu_clock_gate u_reduce_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (kernel_state == KERNEL_REDUCE),
    .test_mode (test_mode),
    .clk_gated (reduce_clk)
  );

  always_ff @(posedge reduce_clk) begin
    reduce_value <= lane_groups[64*reduce_lane +: 64];
  end

  // Add it into its group result, which a kernel start clears
  assign result_sum = group_result[reduce_add_group] + reduce_value;

  // Load each group result under an enable
  // The enable settles late in the cycle, and a clock gate, clocked ahead
  // of the registers it feeds, missed its setup check at SS after routing.
  for (genvar index = 0; index < 4; index++) begin : g_result
    assign result_enable[index] = (kernel_state == KERNEL_ARMED && batch_ready)
                                | (reduce_add && reduce_add_group == 2'(index));

    logic [63:0] stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else if (result_enable[index]) begin
        if (kernel_state == KERNEL_ARMED) begin
          stored <= '0;
        end else begin
          stored <= result_sum;
        end
      end
    end

    assign group_result[index] = stored;
  end

  always_comb begin
    kept_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      kept_count = kept_count + {3'd0, kept_head[lane]};
    end
  end

  // Set up the issue state of a new pass
  logic [8:0]   loaded_rows_left;
  logic [14:0]  stepped_attribute_base;
  logic [14:0]  stepped_attribute_high;
  logic [14:0]  stepped_remaining;
  logic [12:0]  stepped_first_word;
  logic [7:0]   stepped_first_row;
  logic [7:0]   stepped_whole_row_index;
  logic [8:0]   stepped_rows_left;
  logic [11:0]  stepped_tuples_left;

  assign loaded_rows_left = 9'((total + 15'd15) >> 4);

  // Step it on a read
  always_comb begin
    stepped_attribute_base  = attribute_base;
    stepped_attribute_high  = attribute_high;
    stepped_remaining       = remaining;
    stepped_first_word      = first_word;
    stepped_first_row       = first_row;
    stepped_whole_row_index = whole_row_index;
    stepped_rows_left       = rows_left;
    stepped_tuples_left     = tuples_left;
    if (whole_row) begin
      stepped_whole_row_index = whole_row_index + 8'd1;
      stepped_rows_left       = rows_left - 9'd1;
      stepped_tuples_left     = (tuples_left > 12'(tuples_per_row)) ? tuples_left - 12'(tuples_per_row) : 12'd0;
    end else begin
      stepped_attribute_base = attribute_base + 15'(LANES);
      stepped_attribute_high = attribute_high + 15'(LANES);
      stepped_remaining      = remaining - {11'd0, attributes_now};
      stepped_first_word     = first_word + {9'd0, words_now};
      if ({1'b0, first_word[2:0]} + words_now >= 4'd8) begin
        stepped_first_row = first_row + 8'd1;
      end
    end
  end

  // Choose the state after this cycle
  always_comb begin
    if (load) begin
      reading_next         = total != 15'd0;
      whole_row_next       = next_whole_row;
      attribute_base_next  = '0;
      attribute_high_next  = 15'(LANES - 1);
      remaining_next       = total;
      first_word_next      = '0;
      first_row_next       = base;
      whole_row_index_next = base;
      rows_left_next       = loaded_rows_left;
      tuples_left_next     = tuples;
    end else if (issue) begin
      reading_next         = ~last_now;
      whole_row_next       = whole_row;
      attribute_base_next  = stepped_attribute_base;
      attribute_high_next  = stepped_attribute_high;
      remaining_next       = stepped_remaining;
      first_word_next      = stepped_first_word;
      first_row_next       = stepped_first_row;
      whole_row_index_next = stepped_whole_row_index;
      rows_left_next       = stepped_rows_left;
      tuples_left_next     = stepped_tuples_left;
    end else begin
      reading_next         = reading;
      whole_row_next       = whole_row;
      attribute_base_next  = attribute_base;
      attribute_high_next  = attribute_high;
      remaining_next       = remaining;
      first_word_next      = first_word;
      first_row_next       = first_row;
      whole_row_index_next = whole_row_index;
      rows_left_next       = rows_left;
      tuples_left_next     = tuples_left;
    end
  end

  // Describe the read after this cycle for a new pass and after a read, so
  // that the issue decision only picks one of them
  typedef struct packed {
    logic [3:0]  attributes;
    logic [3:0]  words;
    logic        last;
    logic [7:0]  banks;
    logic [63:0] rows;
  } read_shape_t;

  function automatic read_shape_t shape(input logic full_rows, input logic [14:0] left,
                                        input logic odd_start, input logic [8:0] row_count,
                                        input logic [2:0] word, input logic [7:0] row,
                                        input logic [7:0] row_index);
    shape.attributes = (left > {11'd0, LANE_COUNT}) ? LANE_COUNT : left[3:0];
    shape.words      = (shape.attributes + 4'd1 - {3'd0, odd_start}) >> 1;
    shape.last       = full_rows ? row_count == 9'd1 : left <= {11'd0, LANE_COUNT};
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] distance;
      distance = 3'(bank) - word;
      if (full_rows) begin
        shape.banks[bank]        = 1'b1;
        shape.rows[8*bank +: 8]  = row_index;
      end else begin
        shape.banks[bank] = {1'b0, distance} < shape.words;
        if ({1'b0, word} + {1'b0, distance} >= 4'd8) begin
          shape.rows[8*bank +: 8] = row + 8'd1;
        end else begin
          shape.rows[8*bank +: 8] = row;
        end
      end
    end
  endfunction

  function automatic logic owned(input logic project, input logic [7:0] row_base, input logic [10:0] high_row);
    logic [10:0] row;
    row   = {3'd0, row_base} + high_row;
    owned = project & egress_active & (row >= {2'd0, egress_free_row}) & (row < {2'd0, egress_end_row});
  endfunction

  read_shape_t loaded_shape;
  read_shape_t stepped_shape;
  read_shape_t shape_next;
  logic        loaded_blocked;
  logic        stepped_blocked;
  logic        held_blocked;

  assign loaded_shape  = shape(next_whole_row, total, 1'b0, loaded_rows_left, 3'd0, base, base);
  assign stepped_shape = shape(whole_row, stepped_remaining, stepped_attribute_base[0], stepped_rows_left,
                               stepped_first_word[2:0], stepped_first_row, stepped_whole_row_index);
  assign shape_next    = load ? loaded_shape : issue ? stepped_shape
                       : '{attributes: attributes_now, words: words_now, last: last_now,
                           banks: bank_wanted, rows: read_row};

  // Hold it while egress still owns its output row. The egress rows come a
  // cycle late and only ever move on, so the check errs towards holding.
  assign loaded_blocked  = owned(next_uop[61], next_uop[61] ? next_destination[7:0] : compact_base, 11'd0);
  assign stepped_blocked = owned(uop[61], compact_base, stepped_attribute_high[14:4]);
  assign held_blocked    = owned(uop[61], compact_base, attribute_high[14:4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attributes_now <= '0;
      words_now      <= '0;
      last_now       <= 1'b0;
      bank_wanted    <= '0;
      read_row       <= '0;
      output_blocked <= 1'b0;
    end else begin
      attributes_now <= shape_next.attributes;
      words_now      <= shape_next.words;
      last_now       <= shape_next.last;
      bank_wanted    <= shape_next.banks;
      read_row       <= shape_next.rows;
      output_blocked <= load ? loaded_blocked : issue ? stepped_blocked : held_blocked;
    end
  end

  // Hold a read while a staged word waits for its bank, and let a waiting
  // ingress write or egress read go first in a whole-row pass, which would
  // otherwise take every bank in every cycle. A kernel armed to share the
  // banks also reads only every other cycle in a windowed pass while one
  // waits, since its three reads and three writes a cycle never leave a
  // half-row free; the gaps reach the write-back six cycles later, and from
  // then on every other cycle leaves at most the staged words busy.
  logic waiting;
  logic issued_last;

  assign waiting    = ingress_waiting | egress_waiting;
  assign read_ready = reading & ~output_blocked & ~(waiting & (whole_row | (share_banks & issued_last)));
  assign issue      = read_ready & ((bank_wanted & staged_valid) == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_last <= 1'b0;
    end else begin
      issued_last <= issue;
    end
  end

  // Set up and step the issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading         <= 1'b0;
      whole_row       <= 1'b0;
      attribute_base  <= '0;
      attribute_high  <= '0;
      remaining       <= '0;
      first_word      <= '0;
      first_row       <= '0;
      whole_row_index <= '0;
      rows_left       <= '0;
      tuples_left     <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_attribute[lane] <= '0;
        lane_tuple[lane]     <= '0;
        lane_select[lane]    <= '0;
        lane_source[lane]    <= '0;
        lane_head[lane]      <= 1'b0;
        lane_used[lane]      <= 1'b0;
      end
    end else begin
      reading         <= reading_next;
      whole_row       <= whole_row_next;
      attribute_base  <= attribute_base_next;
      attribute_high  <= attribute_high_next;
      remaining       <= remaining_next;
      first_word      <= first_word_next;
      first_row       <= first_row_next;
      whole_row_index <= whole_row_index_next;
      rows_left       <= rows_left_next;
      tuples_left     <= tuples_left_next;
      if (load) begin
        for (int lane = 0; lane < LANES; lane++) begin
          logic [2:0] tuple_index;
          logic [2:0] used_index;
          logic [2:0] attribute;
          logic [3:0] position;
          tuple_index = (next_used == 4'd2) ? 3'(lane / 2) : 3'(lane);
          used_index  = (next_used == 4'd2) ? 3'(lane % 2) : 3'd0;
          attribute   = (used_index == 3'd0) ? next_first_used : next_uop[38:36];
          position    = 4'(tuple_index) * attributes + 4'(attribute);
          if (next_whole_row) begin
            lane_attribute[lane] <= attribute;
            lane_tuple[lane]     <= tuple_index;
            lane_select[lane]    <= position;
            lane_head[lane]      <= used_index == 3'd0;
            lane_used[lane]      <= 5'(lane) < 5'(tuples_per_row * 5'(next_used));
            if (next_uop[44:42] != 3'd0 && next_uop[44:42] != 3'd7 && next_uop[47:45] != next_first_used) begin
              lane_source[lane] <= 5'(9 + lane) - 5'(used_index);
            end else begin
              lane_source[lane] <= 5'(8 + lane) - 5'(used_index);
            end
          end else begin
            lane_attribute[lane] <= remainder(4'(lane), attributes);
          end
        end
      end else if (issue && !whole_row) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if ({1'b0, lane_attribute[lane]} + step >= attributes) begin
            lane_attribute[lane] <= 3'({1'b0, lane_attribute[lane]} + step - attributes);
          end else begin
            lane_attribute[lane] <= 3'({1'b0, lane_attribute[lane]} + step);
          end
        end
      end
    end
  end

  // Release the rows a releasing pass has read. A standing kernel goes from
  // its finish straight back to armed, so the count is cleared there too.
  // The waiting batch becomes the held batch at that point, and a stale count
  // would hand its rows to the batch behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_rows <= '0;
    end else if (issue && uop[62]) begin
      if (whole_row) begin
        released_rows <= whole_row_index - base + 8'd1;
      end else if (last_now) begin
        released_rows <= 8'd128;
      end else begin
        released_rows <= 8'((first_word + {9'd0, words_now}) >> 3);
      end
    end else if (kernel_state == KERNEL_IDLE || kernel_state == KERNEL_ARMED) begin
      released_rows <= '0;
    end
  end

  // Register the lane roles with the bank address
  logic [2:0] r0_filter_op;
  logic [2:0] r0_filter_index;
  logic [2:0] r0_mask_index;
  logic [2:0] r0_add_index;
  logic       r0_count;
  logic [1:0] r0_group;
  logic [2:0] r1_filter_op;
  logic [2:0] r1_filter_index;
  logic [2:0] r1_mask_index;
  logic [2:0] r1_add_index;
  logic       r1_count;
  logic [1:0] r1_group;
  logic       r2_count;
  logic [1:0] r2_group;
  logic       s3_last;
  logic       s3_project;
  logic [1:0] accumulate_group;
  logic       r0_clk;
  logic       r1_clk;
  logic       r2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      r1_read       <= 1'b0;
      compute_valid <= 1'b0;
    end else begin
      read_valid    <= issue;
      r1_read       <= read_valid;
      compute_valid <= r1_read;
    end
  end

  spu_clock_gate u_r0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (issue),
    .test_mode (test_mode),
    .clk_gated (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_last         <= last_now;
    r0_project      <= uop[61];
    r0_filter_op    <= uop[44:42];
    r0_filter_index <= uop[41:39];
    r0_mask_index   <= uop[35:33];
    r0_add_index    <= uop[32:30];
    r0_count        <= uop[59];
    r0_group        <= uop[57:56];
    carry_select    <= {3'(first_word + {9'd0, words_now} - 13'd1), 1'b1};
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] attribute;
      logic [2:0] filter_attribute;
      attribute = lane_attribute[lane];
      // Take a constant filter's flag from the lane itself, since an unused
      // FATTR may lie beyond the tuple
      if (uop[44:42] == 3'd0 || uop[44:42] == 3'd7) begin
        filter_attribute = attribute;
      end else begin
        filter_attribute = uop[47:45];
      end
      r0_aggregate[lane]    <= uop[60] && attribute == uop[38:36];
      r0_role_project[lane] <= uop[61] && uop[22 + {29'd0, attribute}];
      if (whole_row) begin
        r0_valid[lane]           <= lane_used[lane] && {9'd0, lane_tuple[lane]} < tuples_left;
        r0_head[lane]            <= lane_head[lane];
        r0_source[5*lane +: 5]   <= lane_source[lane];
        read_select[5*lane +: 5] <= {1'b0, lane_select[lane]};
      end else begin
        r0_valid[lane]           <= 4'(lane) < attributes_now;
        r0_head[lane]            <= attribute == 3'd0;
        r0_source[5*lane +: 5]   <= 5'(8 + lane) + {2'd0, filter_attribute} - {2'd0, attribute};
        if (lane == 0 && attribute_base[0]) begin
          read_select[4:0] <= 5'b10000;
        end else begin
          read_select[5*lane +: 5] <= {1'b0, 4'(attribute_base[3:0] + 4'(lane))};
        end
      end
    end
  end

  // Delay the roles to the compare stage and pick the constants
  spu_clock_gate u_r1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid),
    .test_mode (test_mode),
    .clk_gated (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_last         <= r0_last;
    r1_project      <= r0_project;
    r1_valid        <= r0_valid;
    r1_head         <= r0_head;
    r1_aggregate    <= r0_aggregate;
    r1_role_project <= r0_role_project;
    r1_source       <= r0_source;
    r1_filter_op    <= r0_filter_op;
    r1_filter_index <= r0_filter_index;
    r1_mask_index   <= r0_mask_index;
    r1_add_index    <= r0_add_index;
    r1_count        <= r0_count;
    r1_group        <= r0_group;
  end

  spu_clock_gate u_r2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (r1_read),
    .test_mode (test_mode),
    .clk_gated (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_last         <= r1_last;
    r2_project      <= r1_project;
    r2_count        <= r1_count;
    r2_group        <= r1_group;
    role_valid      <= r1_valid;
    role_head       <= r1_head;
    role_aggregate  <= r1_aggregate;
    role_project    <= r1_role_project;
    role_source     <= r1_source;
    filter_op       <= r1_filter_op;
    filter_constant <= constant[r1_filter_index];
    mask_constant   <= constant[r1_mask_index];
    add_constant    <= constant[r1_add_index];
  end

  // Hold a read until the next one has its filter flags
  assign assemble = s2_valid & (compute_valid | s2_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      s2_last       <= 1'b0;
      s2_project    <= 1'b0;
      count_mode    <= 1'b0;
      s2_group      <= '0;
      result_valid  <= 1'b0;
      s3_last       <= 1'b0;
      s3_project    <= 1'b0;
    end else begin
      if (compute_valid) begin
        s2_valid   <= 1'b1;
        s2_last    <= r2_last;
        s2_project <= r2_project;
        count_mode <= r2_count;
        s2_group   <= r2_group;
      end else if (assemble) begin
        s2_valid <= 1'b0;
      end
      result_valid <= assemble;
      if (assemble) begin
        s3_last    <= s2_last;
        s3_project <= s2_project;
      end
    end
  end

  // Pick the group to accumulate, then the group to reduce. Each lane
  // registers its own copy, since one register would drive every lane's
  // 64-bit group select through a long buffer tree.
  always_comb begin
    if (assemble) begin
      group_next = s2_group;
    end else if (kernel_state == KERNEL_DRAIN) begin
      group_next = '0;
    end else if (kernel_state == KERNEL_REDUCE && reduce_lane == 3'(LANES - 1)) begin
      group_next = reduce_group + 2'd1;
    end else begin
      group_next = accumulate_group;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_group <= '0;
    end else begin
      accumulate_group <= group_next;
    end
  end

  // The last lane registers its keep flag when it assembles
  assign previous_keep  = lane_keep[LANES-1];
  assign accumulate     = result_valid;
  assign result_last    = s3_last;
  assign result_project = s3_project;

  // Count the cycles from the first read to the last write-back
  assign pipeline_active = read_valid | r1_read | compute_valid | s2_valid | result_valid
                         | compact_busy | writeback_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_tail <= 1'b0;
      counting       <= 1'b0;
      cycle_counter  <= '0;
      cycles         <= '0;
    end else begin
      writeback_tail <= compact_busy;
      if (kernel_state == KERNEL_ARMED && batch_ready) begin
        counting      <= 1'b0;
        cycle_counter <= '0;
        cycles        <= '0;
      end else if (issue && !counting) begin
        counting      <= 1'b1;
        cycle_counter <= 32'd1;
      end else if (counting) begin
        if (cycle_counter != 32'hFFFF_FFFF) begin
          cycle_counter <= cycle_counter + 32'd1;
        end
        if (kernel_state == KERNEL_FINISH) begin
          counting <= 1'b0;
        end
      end
      if (counting && pipeline_active) begin
        cycles <= cycle_counter;
      end
    end
  end

endmodule
