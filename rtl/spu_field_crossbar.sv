// Field crossbar

module spu_field_crossbar #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  read_valid,
  input  logic [LANES*5-1:0]    select,
  input  logic [3:0]            carry_select,
  input  logic [511:0]          bank_data,
  output logic [LANES*32-1:0]   operand
);

  logic                 data_valid;
  logic [LANES*5-1:0]   select_held;
  logic                 select_clk;
  logic                 operand_clk;
  logic [31:0]          carry;
  logic [31:0]          bank_half [16];

  // Split the bank words into halves
  always_comb begin
    for (int half = 0; half < 16; half++) begin
      bank_half[half] = bank_data[32*half +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  // Hold the selects while the banks read
  spu_clock_gate u_select_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (read_valid),
    .test_mode (test_mode),
    .clk_gated (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_held <= select;
  end

  // Register one operand per lane
  spu_clock_gate u_operand_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_valid),
    .test_mode (test_mode),
    .clk_gated (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_held[5*lane+4]) begin
        operand[32*lane +: 32] <= carry;
      end else begin
        operand[32*lane +: 32] <= bank_half[select_held[5*lane +: 4]];
      end
    end
  end

  // Keep the unused odd half of the last word for an odd lane count
  if (LANES % 2 == 1) begin : g_carry
    logic [3:0] carry_select_held;

    always_ff @(posedge select_clk) begin
      carry_select_held <= carry_select;
    end

    always_ff @(posedge operand_clk) begin
      carry <= bank_half[carry_select_held];
    end
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
