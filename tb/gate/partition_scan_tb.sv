// Partition scan shift bench

`timescale 1ns/1ps

module partition_scan_tb;

  logic clock = 1'b0;
  logic [6:0] scan_in;
  logic [6:0] scan_out;

  // Run both clocks from one 100 MHz source, as in shift mode
  always #5 clock = ~clock;

  spu_partition dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .partition_id(3'd0),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(256'd0),
    .in_last(1'b0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_count(),
    .out_last(),
    .ring_in_valid(1'b0),
    .ring_in_response(1'b0),
    .ring_in_write(1'b0),
    .ring_in_error(1'b0),
    .ring_in_target(4'd0),
    .ring_in_addr(12'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_response(),
    .ring_out_write(),
    .ring_out_error(),
    .ring_out_target(),
    .ring_out_addr(),
    .ring_out_data()
  );

  scan_shift_check #(
    .CHAINS(7),
    .OWN_CHAINS(7)
  ) u_check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
