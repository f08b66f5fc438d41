// Integrated clock gate

module spu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic clk_gated
);

  logic gate_enable;

  // Keep the clock running during reset so gated registers reset through D
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (clk_gated)
  );

endmodule
