// Query lane

module spu_lane #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               compute_valid,
  input  logic [31:0]        operand,
  input  logic               role_valid,
  input  logic               role_head,
  input  logic               role_aggregate,
  input  logic               role_project,
  input  logic [4:0]         role_source,
  input  logic [2:0]         filter_op,
  input  logic [31:0]        filter_constant,
  input  logic [31:0]        mask_constant,
  input  logic [31:0]        add_constant,
  output logic               filter_now,
  output logic               filter_held,
  input  logic               assemble,
  input  logic               count_mode,
  input  logic [LANES-1:0]   held_filters,
  input  logic [LANES-1:0]   now_filters,
  input  logic               previous_keep,
  output logic               assembled_keep,
  input  logic               accumulate,
  input  logic [1:0]         group_next,
  input  logic               clear_groups,
  output logic               kept_head,
  output logic               project_valid,
  output logic [31:0]        project_value,
  output logic [63:0]        group_total
);

  logic        less;
  logic        equal;
  logic [31:0] value;
  logic        held_valid;
  logic        held_head;
  logic        held_aggregate;
  logic        held_project;
  logic [2*LANES:0] held_pick;
  logic [2*LANES:0] role_pick;
  logic [31:0] held_value;
  logic [31:0] held_operand;
  logic        held_clk;
  logic        result_clk;
  logic [2*LANES:0] candidates;
  logic        keep;
  logic        add_valid;
  logic [31:0] addend;
  logic [63:0] group_value [4];
  logic [63:0] sum;
  logic [1:0]  group;
  logic [3:0]  group_enable;
  logic [3:0]  group_clk;

  // Compare, mask and add
  assign less  = operand < filter_constant;
  assign equal = operand == filter_constant;
  assign value = (operand & mask_constant) + add_constant;

  always_comb begin
    case (filter_op)
      3'd0:    filter_now = 1'b1;
      3'd1:    filter_now = equal;
      3'd2:    filter_now = ~equal;
      3'd3:    filter_now = less;
      3'd4:    filter_now = ~less;
      3'd5:    filter_now = less | equal;
      3'd6:    filter_now = ~(less | equal);
      default: filter_now = 1'b0;
    endcase
  end

  // Hold the read until the next one arrives
  spu_clock_gate u_held_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (compute_valid),
    .test_mode (test_mode),
    .clk_gated (held_clk)
  );

  always_ff @(posedge held_clk) begin
    filter_held    <= filter_now;
    held_valid     <= role_valid;
    held_head      <= role_head;
    held_aggregate <= role_aggregate;
    held_project   <= role_project;
    held_pick      <= role_pick;
    held_value     <= value;
    held_operand   <= operand;
  end

  // Take the keep flag from the lane that holds the filter attribute. The
  // source is decoded one-hot a cycle early, since the next read's flags
  // arrive late from the compare.
  always_comb begin
    for (int index = 0; index <= 2 * LANES; index++) begin
      if (index == 0) begin
        role_pick[index] = role_source < 5'd8;
      end else begin
        role_pick[index] = role_source == 5'(index + 7);
      end
    end
  end

  assign candidates = {now_filters, held_filters, previous_keep};
  assign keep       = |(candidates & held_pick);

  // Register the addend and the projected value
  spu_clock_gate u_result_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (assemble),
    .test_mode (test_mode),
    .clk_gated (result_clk)
  );

  always_ff @(posedge result_clk) begin
    add_valid      <= held_valid & held_aggregate & keep;
    addend         <= count_mode ? 32'd1 : held_value;
    project_valid  <= held_valid & held_project & keep;
    project_value  <= held_operand;
    kept_head      <= held_valid & held_head & keep;
    assembled_keep <= keep;
  end

  // Accumulate into the selected group, which the reduction also reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group <= '0;
    end else begin
      group <= group_next;
    end
  end

  assign group_total = group_value[group];
  assign sum         = group_total + {32'd0, addend};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      group_enable[index] = clear_groups | (accumulate & add_valid & (group == index[1:0]));
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_group
    spu_clock_gate u_group_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (group_enable[index]),
      .test_mode (test_mode),
      .clk_gated (group_clk[index])
    );

    logic [63:0] stored;

    always_ff @(posedge group_clk[index]) begin
      if (clear_groups) begin
        stored <= '0;
      end else begin
        stored <= sum;
      end
    end

    assign group_value[index] = stored;
  end

endmodule
