// Output compaction

module spu_compact #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 kernel_start,
  input  logic [7:0]           base_row,
  input  logic [14:0]          limit,
  input  logic                 read_valid,
  input  logic                 read_last,
  input  logic                 read_project,
  input  logic [LANES-1:0]     project_valid,
  input  logic [LANES*32-1:0]  project_value,
  output logic [7:0]           new_valid,
  output logic [63:0]          new_row,
  output logic [511:0]         new_data,
  input  logic [7:0]           new_accept,
  output logic [7:0]           staged_valid,
  output logic [63:0]          staged_row,
  output logic [7:0]           late_valid,
  output logic [63:0]          late_data,
  output logic                 busy,
  output logic [15:0]          written,
  output logic                 overflow
);

  logic [7:0]          destination_row;
  logic [14:0]         attribute_limit;
  logic [15:0]         count;
  logic [LANES-1:0]    select;
  logic [3:0]          position [LANES];
  logic [3:0]          selected;
  logic [15:0]         room;
  logic [3:0]          allowed;
  logic [31:0]         compacted_half [LANES];
  logic                compacted_clk;
  logic                compacted_valid;
  logic [3:0]          compacted_allowed;
  logic [3:0]          compacted_start;
  logic [31:0]         compacted [LANES];
  logic [31:0]         pending;
  logic [31:0]         local_half [10];
  logic [3:0]          halves;
  logic [2:0]          full_words;
  logic [2:0]          first_bank;
  logic [7:0]          first_row;
  logic [7:0]          wrapped_row;
  logic [63:0]         word [5];
  logic [2:0]          offset [8];
  logic [7:0]          staged_enable;
  logic [7:0]          word_valid;
  logic [7:0]          word_banks;
  logic [7:0]          staged_clk;

  // The sequencer holds the destination of the projecting pass until the kernel ends
  assign destination_row = base_row;
  assign attribute_limit = limit;

  // Find each kept attribute's place in the read
  assign select = project_valid & {LANES{read_valid & read_project}};

  always_comb begin
    position[0] = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      position[lane] = position[lane-1] + {3'd0, select[lane-1]};
    end
    selected = position[LANES-1] + {3'd0, select[LANES-1]};
  end

  // Drop what runs past the descriptor
  always_comb begin
    if ({1'b0, attribute_limit} > count) begin
      room = {1'b0, attribute_limit} - count;
    end else begin
      room = '0;
    end
    if (room < {12'd0, selected}) begin
      allowed = room[3:0];
    end else begin
      allowed = selected;
    end
  end

  // Pack the kept attributes in lane order. Each moves down by the number of
  // dropped lanes below it, in steps of 1, 2 and 4; taken lowest step first,
  // no two kept attributes ever meet in one place.
  always_comb begin
    logic [31:0] value [LANES];
    logic        kept [LANES];
    logic [2:0]  gap [LANES];
    logic [31:0] value_next [LANES];
    logic        kept_next [LANES];
    logic [2:0]  gap_next [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      value[lane] = project_value[32*lane +: 32];
      kept[lane]  = select[lane];
      gap[lane]   = 3'(lane) - position[lane][2:0];
    end
    for (int stage = 0; stage < 3; stage++) begin
      for (int place = 0; place < LANES; place++) begin
        value_next[place] = value[place];
        kept_next[place]  = kept[place] & ~gap[place][stage];
        gap_next[place]   = gap[place];
        if (place + (1 << stage) < LANES) begin
          if (kept[place + (1 << stage)] && gap[place + (1 << stage)][stage]) begin
            value_next[place] = value[place + (1 << stage)];
            kept_next[place]  = 1'b1;
            gap_next[place]   = gap[place + (1 << stage)];
          end
        end
      end
      value = value_next;
      kept  = kept_next;
      gap   = gap_next;
    end
    for (int slot = 0; slot < LANES; slot++) begin
      compacted_half[slot] = (slot[3:0] < allowed) ? value[slot] : 32'd0;
    end
  end

  // Find the banks of the words this read will write, a cycle ahead of the
  // bank schedule, which takes them straight from a register
  always_comb begin
    logic [4:0] new_halves;
    logic [3:0] new_words;
    new_halves = {4'd0, count[0]} + {1'b0, allowed};
    new_words  = new_halves[4:1] + {3'd0, read_last & new_halves[0]};
    for (int bank = 0; bank < 8; bank++) begin
      word_banks[bank] = {1'b0, 3'(bank) - count[3:1]} < new_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= (read_valid & read_project) ? word_banks : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count        <= '0;
      compacted_valid <= 1'b0;
      overflow     <= 1'b0;
    end else begin
      compacted_valid <= read_valid & read_project;
      overflow     <= read_valid & read_project & (selected > allowed);
      if (kernel_start) begin
        count <= '0;
      end else if (read_valid & read_project) begin
        count <= count + {12'd0, allowed};
      end
    end
  end

  spu_clock_gate u_packed_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid & read_project),
    .test_mode (test_mode),
    .clk_gated (compacted_clk)
  );

  always_ff @(posedge compacted_clk) begin
    compacted_allowed <= allowed;
    compacted_start   <= count[3:0];
    first_row         <= destination_row + count[11:4];
    wrapped_row       <= destination_row + count[11:4] + 8'd1;
    for (int slot = 0; slot < LANES; slot++) begin
      compacted[slot] <= compacted_half[slot];
    end
  end

  assign written = count;

  // Join the pending even half with the new attributes
  always_comb begin
    for (int half = 0; half < 10; half++) begin
      local_half[half] = '0;
    end
    if (compacted_start[0]) begin
      local_half[0] = pending;
      for (int slot = 0; slot < LANES; slot++) begin
        local_half[slot+1] = compacted[slot];
      end
    end else begin
      for (int slot = 0; slot < LANES; slot++) begin
        local_half[slot] = compacted[slot];
      end
    end
  end

  assign halves     = {3'd0, compacted_start[0]} + compacted_allowed;
  assign full_words = halves[3:1];

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      word[index] = {local_half[2*index+1], local_half[2*index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (compacted_valid && halves[0]) begin
      pending <= local_half[{full_words, 1'b0}];
    end
  end

  // Steer each word to its bank
  assign first_bank = compacted_start[3:1];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      offset[bank]              = 3'(bank) - first_bank;
      new_valid[bank]           = word_valid[bank];
      new_data[64*bank +: 64]   = word[offset[bank] > 3'd4 ? 3'd4 : offset[bank]];
      if ({1'b0, first_bank} + {1'b0, offset[bank]} >= 4'd8) begin
        new_row[8*bank +: 8] = wrapped_row;
      end else begin
        new_row[8*bank +: 8] = first_row;
      end
    end
  end

  // Stage the row of a word whose bank is read in its write slot; the word
  // itself waits in the bank's data register
  assign staged_enable = new_valid & ~new_accept;

  for (genvar bank = 0; bank < 8; bank++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged_valid[bank] <= 1'b0;
      end else begin
        staged_valid[bank] <= staged_enable[bank];
      end
    end

    spu_clock_gate u_staged_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (staged_enable[bank]),
      .test_mode (test_mode),
      .clk_gated (staged_clk[bank])
    );

    logic [7:0] stored_row;

    always_ff @(posedge staged_clk[bank]) begin
      stored_row <= new_row[8*bank +: 8];
    end

    assign staged_row[8*bank +: 8] = stored_row;
  end

  // Load a word that met its bank's staged write a cycle late. Only the
  // pass's last partial word can, at eight lanes, and pending still holds
  // its half, since a kernel has one projecting pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= new_valid & staged_valid;
    end
  end

  assign late_data = {32'd0, pending};

  assign busy = compacted_valid | (|staged_valid);

endmodule
