// Two-entry register slice

module spu_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // upstream
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // downstream
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;

  assign take            = in_valid & in_ready;
  assign head_free       = ~head_valid | out_ready;
  assign head_load       = head_free & (skid_valid | take);
  assign skid_load       = take & ~head_free;
  assign skid_valid_next = ~head_free & (skid_valid | take);

  // Track occupancy. The ready register copies the empty skid entry, so
  // the handshake does not wait for the buffered select of the data mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | take;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Load the head from the skid entry first
  spu_clock_gate u_head_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (head_load),
    .test_mode (test_mode),
    .clk_gated (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  // Park a beat that arrives while the head is held
  spu_clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (skid_load),
    .test_mode (test_mode),
    .clk_gated (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data  = head_data;

endmodule
