// Partition BIST testbench
module spu_partition_bist_tb;

  localparam bit [2:0] PARTITION = 3'd5;
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h001;
  localparam bit [11:0] REG_LOCK = 12'h002;
  localparam bit [11:0] REG_BIST = 12'h008;
  localparam bit [11:0] REG_UOP = 12'h100;

  // Clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  longint unsigned core_cycle = 0;

  // Register ring flits
  logic ring_in_valid = 0;
  logic ring_in_response = 0;
  logic ring_in_write = 0;
  logic ring_in_error = 0;
  logic [3:0] ring_in_target = '0;
  logic [11:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_response;
  logic ring_out_write;
  logic ring_out_error;
  logic [3:0] ring_out_target;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // Stream ports, idle apart from a batch offered during BIST
  logic in_valid = 0;
  logic in_last = 0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [255:0] out_data;
  logic [3:0] out_count;
  logic [6:0] scan_out;

  spu_partition dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(7'd0),
    .scan_out(scan_out),
    .partition_id(PARTITION),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_count(out_count),
    .out_ready(1'b1),
    .ring_in_valid(ring_in_valid),
    .ring_in_response(ring_in_response),
    .ring_in_write(ring_in_write),
    .ring_in_error(ring_in_error),
    .ring_in_target(ring_in_target),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_response(ring_out_response),
    .ring_out_write(ring_out_write),
    .ring_out_error(ring_out_error),
    .ring_out_target(ring_out_target),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  int unsigned error_count = 0;

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  function automatic void phase(string message);
    $display("[%0.1f ns] bist: %s", $realtime, message);
  endfunction

  // Clock generators
  initial
    forever #(0.943 / 2.0) core_clk = ~core_clk;

  initial begin
    #1.37;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Watchdog
  initial begin
    #40000;
    $display("ERROR at %0.3f ns: watchdog", $realtime);
    $display("BENCH FAIL watchdog: BIST run still going after 40 us");
    $finish;
  end

  // One access over the ring: a request flit for one cycle, then its response
  task automatic ring_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit error);
    int unsigned waited;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_response = 0;
    ring_in_write = write;
    ring_in_error = 0;
    ring_in_target = {1'b0, PARTITION};
    ring_in_addr = address;
    ring_in_data = write ? data : $urandom;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_write = $urandom_range(1);
    ring_in_target = $urandom;
    ring_in_addr = $urandom;
    ring_in_data = $urandom;
    waited = 0;
    forever begin
      if (ring_out_valid === 1'b1) begin
        if (ring_out_response !== 1'b1) begin
          report_error($sformatf("request to %h passed on by the stop", address));
          error = 1;
          read_data = '0;
          return;
        end
        if (ring_out_target !== {1'b0, PARTITION} || ring_out_addr !== address || ring_out_write !== write)
          report_error($sformatf("response flit for target %h address %h write %b, expected %h %h %b",
                                 ring_out_target, ring_out_addr, ring_out_write, PARTITION, address, write));
        read_data = ring_out_data;
        error = ring_out_error;
        return;
      end
      waited++;
      if (waited > 4000) begin
        $display("BENCH FAIL no ring response to address %h within 4000 ring cycles", address);
        $finish;
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ring_access(1, address, data, unused, error);
    if (error)
      report_error($sformatf("write %h to %h refused", data, address));
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask, input string what);
    bit [31:0] data;
    bit error;
    ring_access(0, address, 0, data, error);
    if (error)
      report_error($sformatf("%s: read of %h refused", what, address));
    else if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: %h reads %h, expected %h (mask %h)", what, address, data & mask, expected & mask, mask));
  endtask

  // Ingress stays closed while BIST runs
  bit bist_window = 0;
  longint unsigned ready_cycles = 0;

  always @(negedge core_clk)
    if (bist_window && in_ready !== 1'b0)
      ready_cycles++;

  initial begin
    bit [31:0] value;
    bit error;
    longint unsigned start;
    int unsigned polls;
    longint unsigned ready_before_poll;
    longint unsigned ready_while_running = 0;

    phase($sformatf("partition %0d, resets asserted", PARTITION));
    repeat (10) @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1;
    repeat (12) @(negedge core_clk);
    #0.13;
    core_rst_n = 1;
    repeat (8) @(negedge ring_clk);
    phase("resets released");

    // Check identity and refusal without the lock
    reg_expect(REG_ID, {16'h5350, 13'd0, PARTITION}, 32'hFFFF_0007, "ID");
    ring_access(1, REG_BIST, 1, value, error);
    if (!error)
      report_error("BIST started without the lock");
    else
      phase("BIST refused without the lock");

    // Take the lock and fill micro-op entries that BIST must clear
    reg_write(REG_LOCK, 1);
    reg_write(REG_UOP + 16, 32'h89AB_CDEF);
    reg_write(REG_UOP + 17, 32'h0123_4567);
    reg_write(REG_UOP + 126, 32'h7654_3210);
    reg_write(REG_UOP + 127, 32'hFEDC_BA98);
    reg_expect(REG_UOP + 17, 32'h0123_4567, 32'hFFFF_FFFF, "UOP8 high word before BIST");

    // Start BIST, then offer a beat on ingress
    reg_write(REG_BIST, 1);
    phase("BIST started, a beat offered on ingress");
    bist_window = 1;
    in_valid = 1;
    in_last = 1;
    in_data = {8{32'hA5A5_0F0F}};
    start = core_cycle;
    polls = 0;

    // Count in_ready only up to the last poll that found BIST running
    do begin
      ready_before_poll = ready_cycles;
      ring_access(0, REG_BIST, 0, value, error);
      polls++;
      if (error)
        report_error("BIST register read refused");
      if (value[16] === 1'b1)
        ready_while_running = ready_before_poll;
    end while (value[16] === 1'b1 && !error);
    bist_window = 0;
    phase($sformatf("BIST ended after about %0d core cycles (%0d polls), BIST register %h", core_cycle - start, polls, value));

    // Let the offered beat move, which the reset descriptor drops
    start = core_cycle;
    @(negedge core_clk);
    while (in_ready !== 1'b1 && core_cycle - start < 200)
      @(negedge core_clk);
    if (in_ready !== 1'b1)
      report_error("in_ready still low 200 core cycles after BIST");
    @(negedge core_clk);
    in_valid = 0;

    // Check the result
    if (value[17] !== 1'b1)
      report_error($sformatf("BIST register %h without the done bit", value));
    if (value[8:0] !== 9'd0)
      report_error($sformatf("BIST failing macros %b (bit i bank i, bit 8 micro-op RAM)", value[8:0]));
    else
      phase("BIST passed on every bank and the micro-op RAM");
    if (ready_while_running > 0)
      report_error($sformatf("in_ready high in %0d core cycles while BIST ran", ready_while_running));
    reg_expect(REG_STATUS, 32'h220, 32'h32C, "STATUS after BIST and the dropped beat");

    // Micro-op entries hold zero afterwards
    reg_expect(REG_UOP + 16, 0, 32'hFFFF_FFFF, "UOP8 low word after BIST");
    reg_expect(REG_UOP + 17, 0, 32'hFFFF_FFFF, "UOP8 high word after BIST");
    reg_expect(REG_UOP + 126, 0, 32'hFFFF_FFFF, "UOP63 low word after BIST");
    reg_expect(REG_UOP + 127, 0, 32'hFFFF_FFFF, "UOP63 high word after BIST");
    reg_write(REG_LOCK, 0);

    if (error_count > 0)
      $display("BENCH FAIL %0d errors in the BIST run", error_count);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
