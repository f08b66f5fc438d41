// Cluster reset X check

`timescale 1ns/100fs

module reset_xcheck_tb;

  localparam int CONTROLS = 90;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        ring_out_error;
  logic        host_rx_credit;
  logic        host_rx_link_up;
  logic [1:0]  host_tx_valid;
  logic [5:0]  host_tx_tag;
  logic [1:0]  host_tx_last;
  logic [7:0]  host_tx_count;
  logic [511:0] host_tx_data;
  logic        host_tx_link_up;
  logic [65:0] scan_out;

  // Run the functional clocks, asynchronous to each other
  always #0.4715 core_clk = ~core_clk;
  always #2.0 ring_clk = ~ring_clk;

  // Hold every other input idle
  marcasite_spu dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(66'd0),
    .scan_out(scan_out),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_write(1'b0),
    .ring_in_addr(16'd0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .ring_out_error(ring_out_error),
    .host_rx_valid(2'd0),
    .host_rx_tag(6'd0),
    .host_rx_last(2'd0),
    .host_rx_data(512'd0),
    .host_rx_credit(host_rx_credit),
    .host_rx_link_up(host_rx_link_up),
    .host_tx_valid(host_tx_valid),
    .host_tx_tag(host_tx_tag),
    .host_tx_last(host_tx_last),
    .host_tx_count(host_tx_count),
    .host_tx_data(host_tx_data),
    .host_tx_link_up(host_tx_link_up),
    .host_tx_credit(1'b0)
  );

  // Collect every output but the two data buses
  logic [CONTROLS-1:0] control;
  string name [CONTROLS];

  assign control = {scan_out, host_tx_link_up, host_tx_count, host_tx_last, host_tx_tag,
                    host_tx_valid, host_rx_link_up, host_rx_credit, ring_out_error,
                    ring_out_valid, ring_in_ready};

  // Name the bits of one port
  task automatic add_names(inout int index, input string port, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (width == 1) begin
        name[index] = port;
      end else begin
        name[index] = $sformatf("%s[%0d]", port, bit_index);
      end
      index++;
    end
  endtask

  int unknown_samples [CONTROLS];
  real first_unknown [CONTROLS];

  initial begin
    int index;
    int cycles;
    int samples;
    int unknown_now;
    int unknown_outputs;
    int data_unknown;

    // Name each control bit in the order of the vector above
    index = 0;
    add_names(index, "ring_in_ready", 1);
    add_names(index, "ring_out_valid", 1);
    add_names(index, "ring_out_error", 1);
    add_names(index, "host_rx_credit", 1);
    add_names(index, "host_rx_link_up", 1);
    add_names(index, "host_tx_valid", 2);
    add_names(index, "host_tx_tag", 6);
    add_names(index, "host_tx_last", 2);
    add_names(index, "host_tx_count", 8);
    add_names(index, "host_tx_link_up", 1);
    add_names(index, "scan_out", 66);
    if (index != CONTROLS) begin
      $fatal(1, "reset_xcheck: %0d control bits named, %0d collected", index, CONTROLS);
    end
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      unknown_samples[bit_index] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end

    // Hold both resets for 20 ring cycles with the clocks running
    $display("reset_xcheck: both resets asserted");
    #80.3;
    core_rst_n = 1'b1;
    #0.4;
    ring_rst_n = 1'b1;
    $display("reset_xcheck: both resets released at %0.1f ns, %0d core cycles follow", $realtime, cycles);

    // Sample the controls before each rising core edge
    samples = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      unknown_now = 0;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (control[bit_index] === 1'bx || control[bit_index] === 1'bz) begin
          if (unknown_samples[bit_index] == 0) begin
            first_unknown[bit_index] = $realtime;
          end
          unknown_samples[bit_index]++;
          unknown_now++;
        end
      end
      samples++;
      if (cycle % 100 == 0) begin
        $display("reset_xcheck: cycle %0d, %0d control bits unknown, link-up %b %b",
                 cycle, unknown_now, host_rx_link_up, host_tx_link_up);
        $fflush();
      end
    end

    // Report each unknown output by name
    unknown_outputs = 0;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown_samples[bit_index] > 0) begin
        $display("reset_xcheck: %s unknown in %0d of %0d cycles, first at %0.1f ns",
                 name[bit_index], unknown_samples[bit_index], samples, first_unknown[bit_index]);
        unknown_outputs++;
      end
    end

    // Count the data bits that stay unknown, which the check does not judge
    data_unknown = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++) begin
      data_unknown += (host_tx_data[bit_index] === 1'bx || host_tx_data[bit_index] === 1'bz);
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      data_unknown += (ring_out_data[bit_index] === 1'bx || ring_out_data[bit_index] === 1'bz);
    end
    $display("reset_xcheck: %0d of 544 data bus bits unknown at the end (not judged)", data_unknown);

    if (unknown_outputs == 0) begin
      $display("reset_xcheck: %0d control outputs known in all %0d cycles", CONTROLS, samples);
      $display("RESET XCHECK PASS");
      $finish;
    end
    $display("reset_xcheck: %0d of %0d control output bits unknown after reset", unknown_outputs, CONTROLS);
    $fatal(1, "RESET XCHECK FAIL");
  end

endmodule
