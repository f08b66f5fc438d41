// Two-flop synchronizer

module spu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_first;
  logic [WIDTH-1:0] stage_last;

  // Reset through D, since the kit's flops have no asynchronous reset.
  // A reset synchronizer ties rst_n high and takes the raw reset on data_in.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_first <= data_in;
      stage_last  <= stage_first;
    end
  end

  assign data_out = stage_last;

endmodule
