// Cluster scan shift bench

`timescale 1ns/1ps

module cluster_scan_tb;

  logic clock = 1'b0;
  logic [65:0] scan_in;
  logic [65:0] scan_out;

  // Run both clocks from one 100 MHz source, as in shift mode
  always #5 clock = ~clock;

  marcasite_spu dut (
    .core_clk(clock),
    .ring_clk(clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_write(1'b0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .ring_out_error(),
    .host_rx_valid(2'd0),
    .host_rx_tag(6'd0),
    .host_rx_last(2'd0),
    .host_rx_data(512'd0),
    .host_rx_credit(),
    .host_rx_link_up(),
    .host_tx_valid(),
    .host_tx_tag(),
    .host_tx_last(),
    .host_tx_count(),
    .host_tx_data(),
    .host_tx_link_up(),
    .host_tx_credit(1'b0)
  );

  // Check the top's ten chains and seven in each partition
  scan_shift_check #(
    .CHAINS(66),
    .OWN_CHAINS(10)
  ) u_check (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
