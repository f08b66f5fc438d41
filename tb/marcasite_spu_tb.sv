// Cluster testbench
module marcasite_spu_tb;
  import spu_model::*;

  // Clocks and resets
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  real core_period = 0.943;
  real ring_period = 4.0;
  longint unsigned core_cycle = 0;
  longint unsigned ring_cycle = 0;

  // Static test inputs
  logic test_mode = 0;
  logic scan_en = 0;
  logic [65:0] scan_in = '0;
  logic [65:0] scan_out;

  // Register ring port
  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic ring_in_write = 0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 0;
  logic [31:0] ring_out_data;
  logic ring_out_error;

  // Host receive link
  logic [1:0] host_rx_valid = '0;
  logic [5:0] host_rx_tag = '0;
  logic [1:0] host_rx_last = '0;
  logic [511:0] host_rx_data = '0;
  logic host_rx_credit;
  logic host_rx_link_up;

  // Host transmit link
  logic [1:0] host_tx_valid;
  logic [5:0] host_tx_tag;
  logic [1:0] host_tx_last;
  logic [7:0] host_tx_count;
  logic [511:0] host_tx_data;
  logic host_tx_credit = 0;
  logic host_tx_link_up;

  marcasite_spu dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_error(ring_out_error),
    .host_rx_valid(host_rx_valid),
    .host_rx_tag(host_rx_tag),
    .host_rx_last(host_rx_last),
    .host_rx_data(host_rx_data),
    .host_rx_credit(host_rx_credit),
    .host_rx_link_up(host_rx_link_up),
    .host_tx_valid(host_tx_valid),
    .host_tx_tag(host_tx_tag),
    .host_tx_last(host_tx_last),
    .host_tx_count(host_tx_count),
    .host_tx_data(host_tx_data),
    .host_tx_credit(host_tx_credit),
    .host_tx_link_up(host_tx_link_up)
  );

  // Run state
  string run_name;
  string run_tests[$];
  string test_name;
  int unsigned seed;
  int unsigned error_count = 0;
  int unsigned lanes = 8;
  real watchdog_us = 60.0;
  spu_partition_model model[8];
  int unsigned kernels_done[8];
  bit sticky_in_overflow[8];
  bit sticky_out_overflow[8];
  bit sticky_kernel_error[8];

  function automatic void report_error(string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL %0d errors in +test=%s, stopped", error_count, run_name);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  function automatic void phase(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Clock generators
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Ring clock starts off phase so its edges drift against the core clock
  initial begin
    #1.37;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Time of the latest core_clk rising edge, for tests that place events against the core clock
  real core_rise_time = 0.0;

  always @(posedge core_clk)
    core_rise_time = $realtime;

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fatal($sformatf("watchdog: +test=%s still running after %0.1f us", run_name, watchdog_us));
  end

  // ---------------------------------------------------------------------------
  // Reset observation

  longint unsigned core_reset_fall_cycle = 0;
  longint unsigned core_reset_rise_cycle = 0;
  longint unsigned ring_reset_fall_cycle = 0;
  bit core_reset_seen = 0;
  bit ring_reset_seen = 0;
  bit link_up_expected_rise = 0;
  longint unsigned link_up_cycle = 0;

  always @(negedge core_rst_n) begin
    core_reset_fall_cycle = core_cycle;
    core_reset_seen = 1;
  end

  always @(posedge core_rst_n) begin
    core_reset_rise_cycle = core_cycle;
    link_up_expected_rise = 1;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_fall_cycle = ring_cycle;
    ring_reset_seen = 1;
    ring_wait_first_ready = 1;
  end

  // Core outputs while the core reset has acted
  always @(negedge core_clk) begin
    if (core_reset_seen && !core_rst_n && core_cycle - core_reset_fall_cycle >= 4) begin
      if (host_rx_link_up !== 1'b0 || host_tx_link_up !== 1'b0)
        report_error("link-up not low four core cycles after core_rst_n fell");
      if (host_tx_valid !== 2'b00)
        report_error("host_tx_valid high during core reset");
      if (host_rx_credit !== 1'b0)
        report_error("host_rx_credit high during core reset");
    end
  end

  // Link-up rises together, about 16 cycles after the synchronized release
  logic previous_rx_up = 0;
  logic previous_tx_up = 0;
  always @(negedge core_clk) begin
    if (core_reset_seen && core_rst_n) begin
      if (host_rx_link_up !== host_tx_link_up)
        report_error($sformatf("link-up outputs differ (rx %b, tx %b)", host_rx_link_up, host_tx_link_up));
      if (host_rx_link_up === 1'b1 && previous_rx_up !== 1'b1) begin
        link_up_cycle = core_cycle;
        if (link_up_expected_rise) begin
          if (core_cycle - core_reset_rise_cycle < 16 || core_cycle - core_reset_rise_cycle > 22)
            report_error($sformatf("link-up rose %0d core cycles after core_rst_n rose, expected 16 after the synchronized release",
                                   core_cycle - core_reset_rise_cycle));
          else
            phase($sformatf("link-up rose %0d core cycles after core_rst_n rose", core_cycle - core_reset_rise_cycle));
        end
        link_up_expected_rise = 0;
      end
      if (host_rx_link_up === 1'b0 && previous_rx_up === 1'b1)
        report_error("link-up fell without a core reset");
    end
    previous_rx_up = host_rx_link_up;
    previous_tx_up = host_tx_link_up;
  end

  // The port checker is bound only in the port-check build (tb/spu_port_bind.sv), since the bench alone must not reach
  // inside the cluster; +port_check makes its absence an error
  bit port_check_required = 0;

  function automatic bit port_checked();
    return spu_port_record::seen != 8'h00;
  endfunction

  // Each spine stop gives a slot to one source at most, so the two partitions of a stop are never permitted together
  always @(negedge core_clk) begin
    for (int p = 0; p < 4; p++)
      if (spu_port_record::out_ready_now[p] && spu_port_record::out_ready_now[p + 4])
        report_error($sformatf("out_ready high at partitions %0d and %0d of one spine stop in the same cycle", p, p + 4));
  end

  // ---------------------------------------------------------------------------
  // Register ring agent

  typedef struct {
    bit write;
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] read_data;
    bit error;
    bit lost;
    bit done;
    longint unsigned accept_cycle;
  } ring_request_t;

  ring_request_t ring_slot;
  bit ring_slot_full = 0;
  bit ring_presented = 0;
  bit ring_outstanding = 0;
  bit ring_mutex = 0;
  int unsigned ring_ready_percent = 100;
  bit ring_hold_pending = 0;
  bit [31:0] ring_held_data;
  bit ring_held_error;
  longint unsigned ring_wait_cycles = 0;
  longint unsigned ring_ready_rise_cycle = 0;
  bit ring_wait_first_ready = 0;
  logic previous_ring_ready = 0;
  int unsigned ring_accesses = 0;
  real ring_access_times[$];
  real ring_answer_time = 0.0;

  always @(negedge ring_clk) begin
    bit ready;
    bit response_valid;
    bit take;
    ready = ring_in_ready === 1'b1;
    response_valid = ring_out_valid === 1'b1;
    if (ready && ring_rst_n && ring_wait_first_ready) begin
      ring_ready_rise_cycle = ring_cycle;
      ring_wait_first_ready = 0;
    end
    previous_ring_ready = ring_in_ready;

    // Check the ring port in reset
    if (ring_reset_seen && !ring_rst_n && ring_cycle - ring_reset_fall_cycle >= 3) begin
      if (ring_in_ready !== 1'b0)
        report_error("ring_in_ready high during ring reset");
      if (ring_out_valid !== 1'b0)
        report_error("ring_out_valid high during ring reset");
    end

    // Drop the access in flight at a ring reset
    if (!ring_rst_n) begin
      if (ring_outstanding) begin
        ring_slot.lost = 1;
        ring_slot.done = 1;
        ring_slot_full = 0;
        ring_outstanding = 0;
        phase("ring access in flight lost at the ring reset");
      end
      ring_hold_pending = 0;
    end

    if (ring_rst_n && ring_reset_seen) begin
      if (ring_outstanding && ready)
        report_error("ring_in_ready high while a request is outstanding");
      if (response_valid && !ring_outstanding)
        report_error($sformatf("response without an outstanding request (data %h, error %b)", ring_out_data, ring_out_error));
      if (ring_hold_pending && (!response_valid || ring_out_data !== ring_held_data || ring_out_error !== ring_held_error))
        report_error("response changed before it was taken");
    end

    // Take the response
    take = ($urandom_range(99) < ring_ready_percent);
    ring_out_ready = take;
    ring_hold_pending = response_valid && !take;
    ring_held_data = ring_out_data;
    ring_held_error = ring_out_error;
    if (response_valid && take && ring_outstanding) begin
      ring_slot.read_data = ring_out_data;
      ring_slot.error = ring_out_error;
      if ((ring_slot.write || ring_out_error) && ring_out_data !== 32'd0)
        report_error($sformatf("ring_out_data %h not 0 for a write or an error", ring_out_data));
      ring_slot.done = 1;
      ring_slot_full = 0;
      ring_outstanding = 0;
      ring_answer_time = $realtime;
    end

    // Present the request and hold it until taken
    if (ring_presented) begin
      ring_presented = 0;
      ring_in_valid = 0;
    end
    if (ring_slot_full && !ring_outstanding) begin
      ring_in_valid = 1;
      ring_in_write = ring_slot.write;
      ring_in_addr = ring_slot.address;
      ring_in_data = ring_slot.data;
      if (ready && ring_rst_n) begin
        ring_presented = 1;
        ring_outstanding = 1;
        ring_access_times.push_back($realtime);
        ring_slot.accept_cycle = ring_cycle + 1;
        ring_wait_cycles = 0;
      end
    end else if (!ring_presented) begin
      ring_in_valid = 0;
      ring_in_write = $urandom_range(1);
      ring_in_addr = $urandom;
      ring_in_data = $urandom;
    end

    // Time out a lost response
    if (ring_outstanding) begin
      ring_wait_cycles++;
      if (ring_wait_cycles > 4000)
        fatal($sformatf("no ring response within 4000 ring cycles to %s of %h",
                        ring_slot.write ? "write" : "read", ring_slot.address));
    end
  end

  // One access over the ring, queued behind any other
  task automatic ring_access(input bit write, input bit [3:0] target, input bit [11:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, output bit error, output bit lost);
    while (ring_mutex)
      @(negedge ring_clk);
    ring_mutex = 1;
    ring_slot.write = write;
    ring_slot.address = {target, address};
    ring_slot.data = data;
    ring_slot.read_data = '0;
    ring_slot.error = 0;
    ring_slot.lost = 0;
    ring_slot.done = 0;
    ring_slot_full = 1;
    while (!ring_slot.done)
      @(negedge ring_clk);
    read_data = ring_slot.read_data;
    error = ring_slot.error;
    lost = ring_slot.lost;
    ring_accesses++;
    ring_mutex = 0;
  endtask

  // Register operations, carried out by one process
  localparam int OP_WRITE = 0;
  localparam int OP_WRITE_REFUSED = 1;
  localparam int OP_READ = 2;
  localparam int OP_READ_REFUSED = 3;
  localparam int OP_EXPECT = 4;

  int command_op;
  int command_target;
  bit [11:0] command_address;
  bit [31:0] command_data;
  bit [31:0] command_mask;
  string command_what;
  bit [31:0] command_result;
  bit command_full = 0;
  bit command_done = 0;

  task automatic reg_command(input int op, input int target, input bit [11:0] address, input bit [31:0] data,
                             input bit [31:0] mask, input string what, output bit [31:0] read_data);
    while (command_full)
      @(negedge ring_clk);
    command_full = 1;
    command_op = op;
    command_target = target;
    command_address = address;
    command_data = data;
    command_mask = mask;
    command_what = what;
    command_done = 0;
    while (!command_done)
      @(negedge ring_clk);
    read_data = command_result;
    command_full = 0;
  endtask

  initial begin : register_executor
    bit [31:0] data;
    bit error;
    bit lost;
    bit write;
    string name;
    forever begin
      while (!command_full || command_done)
        @(negedge ring_clk);
      name = $sformatf("target %0d address %h", command_target, command_address);

      // Send noise as the data of a read, since an expected value sent along could be copied into the register
      write = command_op == OP_WRITE || command_op == OP_WRITE_REFUSED;
      ring_access(write, command_target, command_address, write ? command_data : $urandom, data, error, lost);
      case (command_op)
        OP_WRITE:
          if (lost || error)
            report_error($sformatf("write %h to %s refused (error %b, lost %b)", command_data, name, error, lost));
        OP_WRITE_REFUSED:
          if (lost || !error)
            report_error($sformatf("write %h to %s accepted, expected an error (%s)", command_data, name, command_what));
        OP_READ_REFUSED:
          if (lost || !error)
            report_error($sformatf("read of %s answered %h, expected an error (%s)", name, data, command_what));
        default: begin
          if (lost || error) begin
            report_error($sformatf("read of %s refused (error %b, lost %b)", name, error, lost));
            data = '0;
          end else if (command_op == OP_EXPECT && (data & command_mask) !== (command_data & command_mask)) begin
            report_error($sformatf("%s: %s reads %h, expected %h (mask %h)", command_what, name,
                                   data & command_mask, command_data & command_mask, command_mask));
          end
        end
      endcase
      command_result = data;
      command_done = 1;
    end
  end

  task automatic reg_write(input int target, input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    reg_command(OP_WRITE, target, address, data, '0, "", unused);
  endtask

  task automatic reg_write_refused(input int target, input bit [11:0] address, input bit [31:0] data, input string why);
    bit [31:0] unused;
    reg_command(OP_WRITE_REFUSED, target, address, data, '0, why, unused);
  endtask

  task automatic reg_read(input int target, input bit [11:0] address, output bit [31:0] data);
    reg_command(OP_READ, target, address, '0, '0, "", data);
  endtask

  task automatic reg_read_refused(input int target, input bit [11:0] address, input string why);
    bit [31:0] unused;
    reg_command(OP_READ_REFUSED, target, address, '0, '0, why, unused);
  endtask

  task automatic reg_expect(input int target, input bit [11:0] address, input bit [31:0] expected,
                            input bit [31:0] mask, input string what);
    bit [31:0] unused;
    reg_command(OP_EXPECT, target, address, expected, mask, what, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Host receive agent

  typedef struct {
    bit [255:0] data;
    bit last;
  } half_beat_t;

  half_beat_t rx_queue[8][$];
  int unsigned rx_credits = 0;
  bit rx_enable = 1;
  bit rx_mix_sides = 0;
  bit rx_pair_same = 0;
  int unsigned rx_gap_percent = 0;
  int unsigned rx_round[2] = '{0, 0};
  longint unsigned rx_halves = 0;
  longint unsigned rx_beats = 0;
  longint unsigned rx_first_cycle = 0;
  longint unsigned rx_last_cycle = 0;
  longint unsigned rx_sent_to[8];
  real rx_half_times[$];
  real rx_full_times[$];
  real rx_side_times[2][$];
  bit rx_side_toggled[2][$];
  bit [255:0] rx_side_previous[2];
  real rx_batch_end_times[8][$];
  longint unsigned rx_first_credit_cycle = 0;
  longint unsigned rx_first_beat_cycle = 0;
  bit rx_first_credit_seen = 0;
  bit rx_first_beat_seen = 0;
  logic rx_up_before = 0;

  function automatic int side_member(int side, int index);
    int west[4] = '{0, 1, 4, 5};
    int east[4] = '{2, 3, 6, 7};
    return side == 0 ? west[index] : east[index];
  endfunction

  function automatic int side_of(int partition);
    return (partition == 2 || partition == 3 || partition == 6 || partition == 7) ? 1 : 0;
  endfunction

  function automatic int pick_half(int side, int exclude);
    int candidate;
    for (int i = 1; i <= 4; i++) begin
      candidate = side_member(side, (rx_round[side] + i) % 4);
      if (candidate != exclude && rx_queue[candidate].size() > 0) begin
        rx_round[side] = (rx_round[side] + i) % 4;
        return candidate;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    bit up;
    int chosen[2];
    half_beat_t half;
    up = host_rx_link_up === 1'b1;

    // Clear credits while the link is down
    if (!up) begin
      if (host_rx_credit === 1'b1 && core_rst_n && core_reset_seen)
        report_error("host_rx_credit high while host_rx_link_up is low");
      rx_credits = 0;
      if (rx_up_before)
        phase("receive link down, host credits cleared");
    end else if (!rx_up_before) begin
      rx_first_credit_seen = 0;
      rx_first_beat_seen = 0;
    end
    rx_up_before = up;

    // Count returned credits
    if (up && host_rx_credit === 1'b1) begin
      rx_credits++;
      if (!rx_first_credit_seen) begin
        rx_first_credit_seen = 1;
        rx_first_credit_cycle = core_cycle;
      end
      if (rx_credits > 8)
        report_error($sformatf("receive credits returned beyond the eight-entry buffer (%0d held)", rx_credits));
    end

    // Pick the halves of the next beat
    chosen[0] = -1;
    chosen[1] = -1;
    if (up && rx_enable && rx_credits > 0 && $urandom_range(99) >= rx_gap_percent) begin
      chosen[0] = pick_half(0, -1);
      if (chosen[0] < 0 && rx_mix_sides)
        chosen[0] = pick_half(1, -1);
      chosen[1] = pick_half(1, chosen[0]);
      if (chosen[1] < 0 && rx_mix_sides)
        chosen[1] = pick_half(0, chosen[0]);
      if (chosen[1] < 0 && rx_pair_same && chosen[0] >= 0 && rx_queue[chosen[0]].size() > 1)
        chosen[1] = chosen[0];
    end

    // Drive the beat, with noise in absent halves
    for (int h = 0; h < 2; h++) begin
      if (chosen[h] >= 0) begin
        half = rx_queue[chosen[h]].pop_front();
        host_rx_valid[h] = 1;
        host_rx_tag[3 * h +: 3] = chosen[h];
        host_rx_last[h] = half.last;
        host_rx_data[256 * h +: 256] = half.data;
        rx_halves++;
        rx_sent_to[chosen[h]]++;
        rx_half_times.push_back($realtime);
        rx_side_times[h].push_back($realtime);
        rx_side_toggled[h].push_back(half.data === ~rx_side_previous[h]);
        rx_side_previous[h] = half.data;
        if (half.last)
          rx_batch_end_times[chosen[h]].push_back($realtime);
      end else begin
        host_rx_valid[h] = 0;
        host_rx_tag[3 * h +: 3] = $urandom;
        host_rx_last[h] = $urandom;
        for (int w = 0; w < 8; w++)
          host_rx_data[256 * h + 32 * w +: 32] = $urandom;
      end
    end
    if (chosen[0] >= 0 && chosen[1] >= 0)
      rx_full_times.push_back($realtime);
    if (chosen[0] >= 0 || chosen[1] >= 0) begin
      rx_credits--;
      rx_beats++;
      if (rx_first_cycle == 0)
        rx_first_cycle = core_cycle;
      rx_last_cycle = core_cycle;
      if (!rx_first_beat_seen) begin
        rx_first_beat_seen = 1;
        rx_first_beat_cycle = core_cycle;
      end
    end
  end

  function automatic void rx_flush();
    foreach (rx_queue[p])
      rx_queue[p].delete();
  endfunction

  function automatic void rx_measure_start();
    rx_halves = 0;
    rx_beats = 0;
    rx_first_cycle = 0;
    rx_last_cycle = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Host transmit agent

  egress_beat_t expected_egress[8][$];
  int unsigned tx_credits = 0;
  bit tx_grant = 1;
  int unsigned tx_grant_percent = 100;
  int unsigned tx_credit_cap = 32;
  bit tx_bursts = 0;
  bit tx_burst_on = 0;
  int unsigned tx_burst_left = 0;
  int tx_grant_budget = -1;
  longint unsigned tx_halves = 0;
  longint unsigned tx_full_beats = 0;
  longint unsigned tx_first_cycle = 0;
  longint unsigned tx_last_cycle = 0;
  longint unsigned tx_received_from[8];
  longint unsigned tx_first_grant_cycle = 0;
  bit tx_first_grant_seen = 0;
  logic tx_up_before = 0;
  longint unsigned tx_beats = 0;
  real tx_half_times[$];
  real tx_full_times[$];
  real tx_side_times[2][$];
  bit tx_side_toggled[2][$];
  bit [255:0] tx_side_previous[2];
  real tx_partition_times[8][$];
  bit tx_partition_last[8][$];

  always @(negedge core_clk) begin
    bit up;
    int partition;
    egress_beat_t got;
    egress_beat_t want;
    bit in_reset_window;
    up = host_tx_link_up === 1'b1;
    in_reset_window = !core_rst_n && core_cycle - core_reset_fall_cycle < 3;

    if (!up) begin
      tx_credits = 0;
      if (!tx_up_before)
        tx_first_grant_seen = 0;
    end
    tx_up_before = up;

    // Check and score the beat in this cycle
    if (core_reset_seen && host_tx_valid !== 2'b00 && !in_reset_window && core_rst_n) begin
      if (!up)
        report_error("host_tx_valid high while host_tx_link_up is low");
      if (tx_credits == 0)
        report_error("transmit beat sent without a transmit credit (the cluster's count saturates at 255)");
      else
        tx_credits--;
      tx_beats++;
      if (host_tx_valid === 2'b11) begin
        tx_full_beats++;
        tx_full_times.push_back($realtime);
      end
      if (tx_first_cycle == 0)
        tx_first_cycle = core_cycle;
      tx_last_cycle = core_cycle;
      for (int h = 0; h < 2; h++) begin
        if (host_tx_valid[h] !== 1'b1)
          continue;
        tx_halves++;
        partition = host_tx_tag[3 * h +: 3];
        tx_half_times.push_back($realtime);
        tx_partition_times[partition].push_back($realtime);
        tx_partition_last[partition].push_back(host_tx_last[h]);
        got.last = host_tx_last[h];
        got.count = host_tx_count[4 * h +: 4];
        got.data = host_tx_data[256 * h +: 256];
        tx_side_times[h].push_back($realtime);
        tx_side_toggled[h].push_back(got.data === ~tx_side_previous[h]);
        tx_side_previous[h] = got.data;
        tx_received_from[partition]++;
        if (side_of(partition) != h)
          report_error($sformatf("half %0d of a transmit beat carries partition %0d from the %s side", h, partition,
                                 side_of(partition) == 0 ? "west" : "east"));
        if (got.count > 8)
          report_error($sformatf("host_tx_count of half %0d is %0d", h, got.count));
        if (expected_egress[partition].size() == 0) begin
          egress_error(partition, $sformatf("unexpected egress beat from partition %0d on half %0d (count %0d, last %b)",
                                            partition, h, got.count, got.last));
          continue;
        end
        want = expected_egress[partition].pop_front();
        if (got.count !== want.count || got.last !== want.last)
          egress_error(partition, $sformatf("partition %0d egress beat %0d on half %0d: count %0d last %b, expected count %0d last %b",
                                            partition, tx_received_from[partition] - 1, h, got.count, got.last, want.count, want.last));
        for (int j = 0; j < 8; j++)
          if (got.data[32 * j +: 32] !== want.data[32 * j +: 32]) begin
            egress_error(partition, $sformatf("partition %0d egress beat %0d on half %0d: attribute %0d is %h, expected %h",
                                              partition, tx_received_from[partition] - 1, h, j,
                                              got.data[32 * j +: 32], want.data[32 * j +: 32]));
            break;
          end
      end
    end

    // Alternate short bursts of grants with long holds
    if (tx_bursts) begin
      if (tx_burst_left == 0) begin
        tx_burst_on = !tx_burst_on;
        tx_burst_left = tx_burst_on ? $urandom_range(6, 30) : $urandom_range(120, 320);
      end
      tx_burst_left--;
    end

    // Grant transmit credits, counted as the cluster counts them
    host_tx_credit = 0;
    if (up && tx_grant && (!tx_bursts || tx_burst_on) && tx_grant_budget != 0 && tx_credits < tx_credit_cap && $urandom_range(99) < tx_grant_percent) begin
      host_tx_credit = 1;
      if (tx_credits < 255)
        tx_credits++;
      if (tx_grant_budget > 0)
        tx_grant_budget--;
      if (!tx_first_grant_seen) begin
        tx_first_grant_seen = 1;
        tx_first_grant_cycle = core_cycle;
      end
    end
  end

  // Tally the wrong egress beats of one partition instead of reporting each, for tests in which one fault spoils a
  // whole run of beats and the rest of the test must still run
  int tally_partition = -1;
  int unsigned tally_count = 0;
  string tally_first = "";

  function automatic void egress_error(input int partition, input string message);
    if (partition != tally_partition) begin
      report_error(message);
      return;
    end
    if (tally_count == 0)
      tally_first = message;
    tally_count++;
  endfunction

  function automatic void tally_start(input int partition);
    tally_partition = partition;
    tally_count = 0;
    tally_first = "";
  endfunction

  // Report the tallied beats as one error
  function automatic void tally_report(input string what);
    if (tally_count > 0)
      report_error($sformatf("%s: %0d wrong egress beats, the first: %s", what, tally_count, tally_first));
    tally_partition = -1;
    tally_count = 0;
  endfunction

  function automatic void tx_measure_start();
    tx_halves = 0;
    tx_full_beats = 0;
    tx_first_cycle = 0;
    tx_last_cycle = 0;
  endfunction

  task automatic wait_egress(input int partition, input int unsigned timeout_cycles = 20000);
    longint unsigned start;
    start = core_cycle;
    while (expected_egress[partition].size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout_cycles)
        fatal($sformatf("partition %0d: %0d egress beats still missing after %0d cycles",
                        partition, expected_egress[partition].size(), timeout_cycles));
    end
  endtask

  // Wait for the host to send every queued half of a partition, or give up
  task automatic wait_rx_drained(input int partition, input int unsigned timeout_cycles, output bit drained,
                                 output longint unsigned cycles);
    longint unsigned start;
    start = core_cycle;
    while (rx_queue[partition].size() > 0 && core_cycle - start < timeout_cycles)
      @(negedge core_clk);
    drained = rx_queue[partition].size() == 0;
    cycles = core_cycle - start;
  endtask

  task automatic wait_cycles(input int unsigned cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_rx_sent(input int partition, input int unsigned timeout_cycles = 20000);
    longint unsigned start;
    start = core_cycle;
    while (rx_queue[partition].size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > timeout_cycles)
        fatal($sformatf("partition %0d: receive link stalled with %0d halves unsent", partition, rx_queue[partition].size()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Partition programming

  task automatic take_lock(input int partition);
    reg_write(partition, REG_LOCK, 1);
  endtask

  task automatic release_lock(input int partition);
    reg_write(partition, REG_LOCK, 0);
  endtask

  task automatic write_desc(input int partition, input int index, input bit [31:0] desc);
    if (desc_accepted(desc)) begin
      reg_write(partition, REG_DESC + index, desc);
      model[partition].desc[index] = desc_readback(desc);
    end else begin
      reg_write_refused(partition, REG_DESC + index, desc, "descriptor out of range");
    end
  endtask

  task automatic write_const(input int partition, input int index, input bit [31:0] value);
    reg_write(partition, REG_CONST + index, value);
    model[partition].constant[index] = value;
  endtask

  task automatic write_uop(input int partition, input int index, input bit [63:0] uop);
    reg_write(partition, REG_UOP + 2 * index, uop[31:0]);
    reg_write(partition, REG_UOP + 2 * index + 1, uop[63:32]);
    model[partition].uop[index] = uop;
  endtask

  task automatic write_ingress(input int partition, input int index);
    reg_write(partition, REG_INGRESS, make_ingress(index));
    model[partition].write_ingress(make_ingress(index));
  endtask

  // Batches alternate between D0 and D1, starting with D0
  task automatic write_ingress_pair(input int partition, input int first, input int second);
    reg_write(partition, REG_INGRESS, make_ingress(first, second, 1));
    model[partition].write_ingress(make_ingress(first, second, 1));
  endtask

  task automatic arm_kernel(input int partition, input int start);
    reg_write(partition, REG_KERNEL, start);
  endtask

  // A standing kernel of further_runs + 1 runs, whose windowed passes may give way to ingress and egress
  task automatic arm_runs(input int partition, input int start, input int further_runs, input bit share = 0);
    reg_write(partition, REG_KERNEL, make_kernel(start, further_runs, 0, share));
  endtask

  task automatic cancel_kernel(input int partition);
    reg_write(partition, REG_KERNEL, make_kernel(0, 0, 1));
  endtask

  task automatic wait_kernels(input int partition, input int unsigned count, input int unsigned timeout_ring_cycles = 20000);
    bit [31:0] data;
    longint unsigned start;
    start = ring_cycle;
    forever begin
      reg_read(partition, REG_KERNEL, data);
      if (data[15:0] >= count[15:0])
        break;
      if (ring_cycle - start > timeout_ring_cycles)
        fatal($sformatf("partition %0d: finished kernel count %0d, expected %0d", partition, data[15:0], count));
      repeat (8) @(negedge ring_clk);
    end
    if (data[15:0] != count[15:0])
      report_error($sformatf("partition %0d: finished kernel count %0d, expected %0d", partition, data[15:0], count));
    kernels_done[partition] = count;
  endtask

  // Batch data, attribute k of the batch in host order
  function automatic void random_batch(ref attribute_t attrs[$], input int unsigned tuples, input int unsigned width,
                                       input int unsigned value_range = 0);
    attrs.delete();
    for (int unsigned k = 0; k < tuples * width; k++)
      attrs.push_back(value_range == 0 ? $urandom : $urandom_range(value_range - 1));
  endfunction

  // Build the halves of a batch and predict what the partition holds
  function automatic spu_batch stage_batch(input int partition, input attribute_t attrs[$], ref half_beat_t halves[$],
                                           input int unsigned beats = 0);
    half_beat_t half;
    spu_batch batch;
    attribute_t padded[$];
    if (beats == 0)
      beats = ceil_div(attrs.size(), 8);
    for (int unsigned k = 0; k < 8 * beats; k++)
      padded.push_back(k < attrs.size() ? attrs[k] : $urandom);
    halves.delete();
    for (int unsigned b = 0; b < beats; b++) begin
      for (int j = 0; j < 8; j++)
        half.data[32 * j +: 32] = padded[8 * b + j];
      half.last = (b == beats - 1);
      halves.push_back(half);
    end
    batch = model[partition].ingress(padded, beats);
    if (batch.overflow)
      sticky_in_overflow[partition] = 1;
    return batch;
  endfunction

  // Queue a batch on the receive link and predict what the partition holds
  function automatic spu_batch send_batch(input int partition, input attribute_t attrs[$], input int unsigned beats = 0);
    half_beat_t halves[$];
    spu_batch batch;
    batch = stage_batch(partition, attrs, halves, beats);
    foreach (halves[i])
      rx_queue[partition].push_back(halves[i]);
    return batch;
  endfunction

  // Predict a kernel and queue its egress beats
  function automatic spu_kernel_result predict_kernel(input int partition, input int start, input spu_batch batch,
                                                      input bit first_run = 1);
    spu_kernel_result result;
    egress_beat_t beats[$];
    result = model[partition].run_kernel(start, batch, first_run);
    result.egress_beats(beats);
    foreach (beats[i])
      expected_egress[partition].push_back(beats[i]);
    if (result.kernel_error)
      sticky_kernel_error[partition] = 1;
    if (result.out_overflow)
      sticky_out_overflow[partition] = 1;
    return result;
  endfunction

  // Compare the registers of a finished kernel with the model
  localparam int GROUPS_NONE = 0;
  localparam int GROUPS_USED = 1;
  localparam int GROUPS_ALL = 2;

  int check_partition;
  spu_kernel_result check_result;
  bit check_exact;
  int check_groups;
  bit [31:0] check_cycles;
  bit check_full = 0;
  bit check_done = 0;

  task automatic check_kernel(input int partition, input spu_kernel_result result, input bit exact_cycles,
                              input int groups, output bit [31:0] cycles);
    while (check_full)
      @(negedge core_clk);
    check_full = 1;
    check_partition = partition;
    check_result = result;
    check_exact = exact_cycles;
    check_groups = groups;
    check_done = 0;
    while (!check_done)
      @(negedge core_clk);
    cycles = check_cycles;
    check_full = 0;
  endtask

  initial begin : kernel_checker
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] value;
    bit [31:0] cycles;
    int unsigned reads;
    int partition;
    spu_kernel_result result;
    string schedule;
    forever begin
      while (!check_full || check_done)
        @(negedge core_clk);
      partition = check_partition;
      result = check_result;
      for (int g = 0; g < 4; g++) begin
        if (check_groups == GROUPS_NONE || (check_groups == GROUPS_USED && result.group[g] == 0))
          continue;
        reg_read(partition, REG_GROUP + 2 * g, low);
        reg_read(partition, REG_GROUP + 2 * g + 1, high);
        if ({high, low} !== result.group[g])
          report_error($sformatf("partition %0d GROUP%0d is %h, expected %h", partition, g, {high, low}, result.group[g]));
      end
      reg_read(partition, REG_RESULT, value);
      if (value[15:0] !== result.attrs_written())
        report_error($sformatf("partition %0d RESULT attributes %0d, expected %0d", partition, value[15:0], result.attrs_written()));
      if (value[31:16] !== result.kept_reported())
        report_error($sformatf("partition %0d RESULT kept tuples %0d, expected %0d from the %s pass", partition, value[31:16],
                               result.kept_reported(), result.projected ? "projecting" : "last"));
      reg_read(partition, REG_CYCLES, cycles);
      reads = result.total_reads();
      if (!result.kernel_error && result.passes() > 0) begin
        if (cycles < reads)
          report_error($sformatf("partition %0d CYCLES %0d below the %0d reads of the kernel", partition, cycles, reads));
        if (check_exact && cycles > reads + FILL_LIMIT)
          report_error($sformatf("partition %0d CYCLES %0d above %0d reads + %0d fill", partition, cycles, reads, FILL_LIMIT));
      end
      reg_read(partition, REG_STATUS, value);
      if (value[STATUS_KERNEL_ERROR] !== sticky_kernel_error[partition] || value[STATUS_OUT_OVERFLOW] !== sticky_out_overflow[partition]
          || value[STATUS_IN_OVERFLOW] !== sticky_in_overflow[partition])
        report_error($sformatf("partition %0d STATUS %h: in_overflow %b out_overflow %b kernel_error %b, expected %b %b %b", partition,
                               value, value[STATUS_IN_OVERFLOW], value[STATUS_OUT_OVERFLOW], value[STATUS_KERNEL_ERROR],
                               sticky_in_overflow[partition], sticky_out_overflow[partition], sticky_kernel_error[partition]));
      schedule = "";
      if (result.passes() > 0 && result.whole_row[0])
        schedule = " (whole rows)";
      phase($sformatf("partition %0d kernel %0d checked: %0d passes, %0d reads%s, %0d attributes out, CYCLES %0d",
                      partition, kernels_done[partition], result.passes(), reads, schedule, result.attrs_written(), cycles));
      check_cycles = cycles;
      check_done = 1;
    end
  end

  task automatic clear_flags(input int partition);
    reg_write(partition, REG_CLEAR, 1);
    sticky_in_overflow[partition] = 0;
    sticky_out_overflow[partition] = 0;
    sticky_kernel_error[partition] = 0;
  endtask

  // Program, run and check one kernel on one batch with nothing overlapping
  task automatic run_single(input int partition, input int start, input attribute_t attrs[$], input bit exact_cycles,
                            output spu_kernel_result result, output bit [31:0] cycles);
    spu_batch batch;
    arm_kernel(partition, start);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, start, batch);
    wait_kernels(partition, kernels_done[partition] + 1);
    check_kernel(partition, result, exact_cycles, GROUPS_ALL, cycles);
    wait_egress(partition);
  endtask

  // ---------------------------------------------------------------------------
  // Start-up

  task automatic start_up();
    bit [31:0] value;
    core_rst_n = 0;
    ring_rst_n = 0;
    core_reset_seen = 1;
    ring_reset_seen = 1;
    repeat (10) @(negedge ring_clk);
    #0.7;
    ring_rst_n = 1;
    repeat (12) @(negedge core_clk);
    #0.13;
    core_rst_n = 1;
    phase("resets released");
    while (host_rx_link_up !== 1'b1)
      @(negedge core_clk);
    phase("host links up");
    reg_read(0, REG_ID, value);
    lanes = value[15:12];
    if (value[31:16] !== 16'h5350 || lanes < 6 || lanes > 8)
      report_error($sformatf("partition 0 ID %h, expected 0x5350 and LANES 6 to 8", value));
    foreach (model[p])
      model[p].lanes = lanes;
  endtask

  // Identity of the cluster and of every partition. The partition's
  // constraints take partition_id as a static input with no hold check, which
  // holds only while it never changes. The bench cannot see the pins, so each
  // copy's ring target and ID register are checked at the start and again at
  // the end of every run.
  task automatic check_ids();
    reg_expect(TARGET_CLUSTER, REG_CLUSTER_ID, 32'h5350_0008, 32'hFFFF_FFFF, "CLUSTER_ID");
    reg_expect(TARGET_CLUSTER, REG_CLUSTER_STATUS, 32'h3, 32'h7, "CLUSTER_STATUS with both links up");
    for (int p = 0; p < 8; p++)
      reg_expect(p, REG_ID, {16'h5350, lanes[3:0], 9'd0, p[2:0]}, 32'hFFFF_F007, "ID");
  endtask

  // Checks at the end of every run
  task automatic final_checks();
    wait_cycles(200);
    check_ids();
    for (int p = 0; p < 8; p++) begin
      if (expected_egress[p].size() > 0)
        report_error($sformatf("partition %0d: %0d egress beats never arrived", p, expected_egress[p].size()));
      if (rx_queue[p].size() > 0)
        report_error($sformatf("partition %0d: %0d ingress halves never sent", p, rx_queue[p].size()));
    end
    if (host_rx_link_up === 1'b1 && rx_credits != 8)
      report_error($sformatf("host holds %0d receive credits when idle, expected all 8 returned", rx_credits));

    // The port checker, where bound, must have watched every partition
    if (!port_checked()) begin
      if (port_check_required)
        report_error("+port_check given, but no port checker is bound to the partitions");
      else
        phase("partition port rules not checked in this build");
      return;
    end
    if (spu_port_record::seen !== 8'hFF)
      report_error($sformatf("port checker bound to partitions %b only, expected all eight", spu_port_record::seen));
    if (spu_port_record::violations > 0)
      report_error($sformatf("%0d port rule violations at the partitions", spu_port_record::violations));
    for (int p = 0; p < 8; p++)
      phase($sformatf("partition %0d ports: %0d ingress beats in %0d batches, %0d egress beats in %0d results, %0d ring responses out (%0d errors)",
                      p, spu_port_record::in_beats[p], spu_port_record::in_batches[p],
                      spu_port_record::out_beats[p], spu_port_record::out_results[p],
                      spu_port_record::ring_responses[p], spu_port_record::ring_refusals[p]));
  endtask

  // ---------------------------------------------------------------------------
  // Common kernels

  // Project-and-aggregate kernel of the workload, one pass with RELEASE
  task automatic program_workload_kernel(input int partition, input int unsigned threshold);
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 512, 4));
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_const(partition, 0, threshold);
    write_const(partition, 1, 32'h00FF_FFFF);
    write_const(partition, 2, 32'h0000_1000 + partition);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, partition % 4, 8, 1, FOP_BELOW, 0, 2, 1, 2, 8'b0000_1011));
    write_ingress(partition, 0);
    release_lock(partition);
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained streaming to all partitions

  task automatic test_workload();
    attribute_t attrs[$];
    spu_batch batch[8][2];
    spu_kernel_result result[8][2];
    bit [31:0] cycles;
    bit [31:0] figure_cycles;
    real rx_rate;
    real rx_bound;
    real tx_rate;
    longint unsigned window;

    phase("programming eight partitions with a project-and-aggregate kernel");
    for (int p = 0; p < 8; p++) begin
      program_workload_kernel(p, 32'h8000_0000);
      arm_kernel(p, 0);
    end

    phase("streaming two 512-tuple batches to every partition");
    rx_measure_start();
    tx_measure_start();
    for (int round = 0; round < 2; round++)
      for (int p = 0; p < 8; p++) begin
        random_batch(attrs, 512, 4);
        batch[p][round] = send_batch(p, attrs);
      end
    for (int p = 0; p < 8; p++)
      result[p][0] = predict_kernel(p, 0, batch[p][0]);

    // First kernels, then the second batch in turn
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, 1);
      check_kernel(p, result[p][0], p == 0, GROUPS_USED, cycles);
      if (p == 0)
        figure_cycles = cycles;
      arm_kernel(p, 0);
      result[p][1] = predict_kernel(p, 0, batch[p][1]);
    end
    for (int p = 0; p < 8; p++)
      wait_rx_sent(p);

    // Bound the receive rate by the first kernels. Each first batch fills the whole input area, so a second batch enters
    // only rows that its first kernel has released, in bank slots that the kernel's reads and write-back leave, and the
    // specification gives those slots no rate. The halves go round robin, so the eight first kernels run together, and
    // outside their ceil(512 x 4 / LANES) reads and fill the link takes 512 bits a cycle.
    window = rx_last_cycle - rx_first_cycle + 1;
    rx_rate = 100.0 * rx_halves / (2.0 * window);
    rx_bound = 100.0 * rx_halves / (rx_halves + 2.0 * (ceil_div(512 * 4, lanes) + FILL_LIMIT));
    phase($sformatf("receive link: %0d halves in %0d cycles, %0.1f%% of 512 bits a cycle, bound %0.1f%% at %0d lanes",
                    rx_halves, window, rx_rate, rx_bound, lanes));
    if (rx_rate < rx_bound)
      report_error($sformatf("receive link ran at %0.1f%% of 512 bits a cycle, expected at least %0.1f%% at %0d lanes",
                             rx_rate, rx_bound, lanes));

    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, 2);
      wait_egress(p);
      check_kernel(p, result[p][1], 0, GROUPS_USED, cycles);
    end
    window = tx_last_cycle - tx_first_cycle + 1;
    tx_rate = 100.0 * tx_halves / (2.0 * window);
    phase($sformatf("transmit link: %0d halves in %0d cycles, %0.1f%% of 512 bits a cycle", tx_halves, window, tx_rate));
    $display("FIGURE batch_cycles %0d", figure_cycles);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ---------------------------------------------------------------------------
  // virus: the requirements' peak load on every partition

  localparam int VIRUS_RUNS = 8;
  localparam real VIRUS_RX_LINK_PCT = 90.0;
  localparam real VIRUS_TX_LINK_PCT = 85.0;
  localparam real VIRUS_DUTY_PCT = 55.0;
  localparam real VIRUS_RX_TOGGLE_PCT = 75.0;
  localparam real VIRUS_TX_TOGGLE_PCT = 40.0;

  spu_kernel_result virus_result[8][VIRUS_RUNS];
  int unsigned virus_egress_before[8][VIRUS_RUNS + 1];

  // Batches alternate between rows 0 and 64, and one KERNEL write covers every run
  task automatic program_virus(input int partition);
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 256, 4));
    write_desc(partition, 1, make_desc(64, 256, 4));
    write_desc(partition, 8, make_desc(128, 256, 4));
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_const(partition, 2, 32'h5555_5555);
    write_uop(partition, 0, make_uop(0, 0, 0, 1, 0, 1, 0, 0, FOP_ALL, 0, 1, 1, 2, 8'h00));
    write_uop(partition, 1, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_ALL, 0, 0, 1, 2, 8'h0F));
    write_ingress_pair(partition, 0, 1);
    release_lock(partition);
    arm_runs(partition, 0, VIRUS_RUNS - 1, 1);
  endtask

  // Place of a partition on its side's buses
  function automatic int unsigned bus_place(input int partition);
    int unsigned place[8] = '{0, 1, 1, 0, 2, 3, 3, 2};
    return place[partition];
  endfunction

  // Share of a link half's beats in the window whose every data bit changed from the beat before
  function automatic real toggle_pct(input real times[$], input bit toggled[$], input real from_time, input real to_time);
    longint unsigned beats;
    longint unsigned changed;
    beats = 0;
    changed = 0;
    foreach (times[i])
      if (times[i] >= from_time && times[i] < to_time) begin
        beats++;
        if (toggled[i])
          changed++;
      end
    return beats == 0 ? 0.0 : 100.0 * changed / beats;
  endfunction

  // Time of the first egress beat of a run at the host, which follows the run's end
  function automatic real virus_run_end(input int partition, input int run);
    return tx_partition_times[partition][virus_egress_before[partition][run]];
  endfunction

  task automatic test_virus();
    attribute_t attrs[$];
    spu_batch batch;
    bit [31:0] cycles;
    real window_from;
    real window_to;
    real start;
    real finish;
    real overlap;
    real kernel_accesses;
    real window_cycles;
    longint unsigned rx_in_window;
    longint unsigned tx_in_window;
    longint unsigned rx_full_in_window;
    longint unsigned tx_full_in_window;
    int unsigned ring_in_window;
    real rx_rate;
    real tx_rate;
    real duty;
    real toggles[4];
    bit [31:0] low;
    bit [31:0] high;
    string ends;

    phase($sformatf("programming eight partitions: a whole-row aggregate pass and a projecting pass, %0d runs armed with the share bit",
                    VIRUS_RUNS));
    for (int p = 0; p < 8; p++)
      program_virus(p);


    phase($sformatf("streaming %0d alternating-bit batches to every partition back to back", VIRUS_RUNS));
    rx_half_times.delete();
    rx_full_times.delete();
    tx_half_times.delete();
    tx_full_times.delete();
    ring_access_times.delete();
    foreach (rx_side_times[h]) begin
      rx_side_times[h].delete();
      rx_side_toggled[h].delete();
      tx_side_times[h].delete();
      tx_side_toggled[h].delete();
    end
    foreach (rx_batch_end_times[p])
      rx_batch_end_times[p].delete();
    foreach (tx_partition_times[p]) begin
      tx_partition_times[p].delete();
      tx_partition_last[p].delete();
      tx_received_from[p] = 0;
      rx_sent_to[p] = 0;
    end
    tx_credit_cap = 64;
    // Every attribute of beat b is 0xAAAA_AAAA when b / 2 plus the partition's place on its bus is even
    for (int p = 0; p < 8; p++) begin
      attrs.delete();
      for (int unsigned k = 0; k < 256 * 4; k++)
        attrs.push_back((k / 16 + bus_place(p)) % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA);
      virus_egress_before[p][0] = 0;
      for (int run = 0; run < VIRUS_RUNS; run++) begin
        batch = send_batch(p, attrs);
        virus_result[p][run] = predict_kernel(p, 0, batch, run == 0);
        if (!virus_result[p][run].whole_row[0])
          fatal($sformatf("model: the virus aggregate pass does not read whole rows at %0d lanes", lanes));
        if (virus_result[p][run].group[0] <= (run == 0 ? 64'd0 : virus_result[p][run - 1].group[0]))
          fatal($sformatf("model: GROUP0 of partition %0d does not grow in run %0d", p, run));
        virus_egress_before[p][run + 1] = virus_egress_before[p][run] + ceil_div(virus_result[p][run].attrs_written(), 8);
      end
    end
    for (int p = 0; p < 8; p++)
      wait_egress(p, 40000);
    for (int p = 0; p < 8; p++) begin
      ends = "";
      for (int run = 0; run < VIRUS_RUNS; run++)
        ends = {ends, $sformatf(" %0.0f", virus_run_end(p, run))};
      phase($sformatf("partition %0d results left at%s ns", p, ends));
      ends = "";
      for (int run = 0; run < VIRUS_RUNS; run++)
        ends = {ends, $sformatf(" %0.0f", rx_batch_end_times[p][run])};
      phase($sformatf("partition %0d batches ended at%s ns", p, ends));
    end

    // Window from the end of every partition's second run to the first end of a sixth run, two before the last, while the
    // last batches still arrive
    window_from = 0.0;
    window_to = 1.0e12;
    for (int p = 0; p < 8; p++) begin
      if (virus_run_end(p, 1) > window_from)
        window_from = virus_run_end(p, 1);
      if (virus_run_end(p, VIRUS_RUNS - 3) < window_to)
        window_to = virus_run_end(p, VIRUS_RUNS - 3);
    end
    if (window_to <= window_from + 500.0 * core_period)
      fatal($sformatf("no steady window: %0.1f to %0.1f ns", window_from, window_to));
    window_cycles = (window_to - window_from) / core_period;

    // Count link halves, two-half beats and ring accesses in the window
    rx_in_window = 0;
    tx_in_window = 0;
    rx_full_in_window = 0;
    tx_full_in_window = 0;
    ring_in_window = 0;
    foreach (rx_half_times[i])
      if (rx_half_times[i] >= window_from && rx_half_times[i] < window_to)
        rx_in_window++;
    foreach (tx_half_times[i])
      if (tx_half_times[i] >= window_from && tx_half_times[i] < window_to)
        tx_in_window++;
    foreach (rx_full_times[i])
      if (rx_full_times[i] >= window_from && rx_full_times[i] < window_to)
        rx_full_in_window++;
    foreach (tx_full_times[i])
      if (tx_full_times[i] >= window_from && tx_full_times[i] < window_to)
        tx_full_in_window++;
    foreach (ring_access_times[i])
      if (ring_access_times[i] >= window_from && ring_access_times[i] < window_to)
        ring_in_window++;

    // Kernel accesses of each run, spread over the run from its batch and the previous run to its first result beat
    kernel_accesses = 0.0;
    for (int p = 0; p < 8; p++)
      for (int run = 0; run < VIRUS_RUNS; run++) begin
        start = rx_batch_end_times[p][run];
        if (run > 0 && virus_run_end(p, run - 1) > start)
          start = virus_run_end(p, run - 1);
        finish = virus_run_end(p, run);
        overlap = (finish < window_to ? finish : window_to) - (start > window_from ? start : window_from);
        if (overlap > 0.0 && finish > start)
          kernel_accesses += (virus_result[p][run].bank_reads() + ceil_div(virus_result[p][run].attrs_written(), 2)) * overlap / (finish - start);
      end

    // An ingress or egress half moves four words of one bank row half
    rx_rate = 100.0 * rx_full_in_window / window_cycles;
    tx_rate = 100.0 * tx_full_in_window / window_cycles;
    duty = 100.0 * (kernel_accesses + 4.0 * (rx_in_window + tx_in_window)) / (64.0 * window_cycles);
    $display("virus window %0.1f to %0.1f ns (%0d cycles): two-half beats on %0.1f%% of cycles received and %0.1f%% sent, bank access duty %0.1f%%",
             window_from, window_to, longint'(window_cycles), rx_rate, tx_rate, duty);
    $display("virus bank accesses in the window: %0d kernel reads and writes, %0d ingress writes, %0d egress reads, of %0d bank-cycles",
             longint'(kernel_accesses), 4 * rx_in_window, 4 * tx_in_window, longint'(64.0 * window_cycles));
    $display("FIGURE virus_from_ns %0d", longint'(window_from));
    $display("FIGURE virus_to_ns %0d", longint'(window_to));
    $display("FIGURE virus_rx_link_pct %0.1f", rx_rate);
    $display("FIGURE virus_tx_link_pct %0.1f", tx_rate);
    $display("FIGURE virus_bank_duty_pct %0.1f", duty);
    for (int h = 0; h < 2; h++) begin
      toggles[h] = toggle_pct(rx_side_times[h], rx_side_toggled[h], window_from, window_to);
      toggles[2 + h] = toggle_pct(tx_side_times[h], tx_side_toggled[h], window_from, window_to);
    end
    $display("virus beats whose every data bit changed: receive halves %0.1f%% and %0.1f%%, transmit halves %0.1f%% and %0.1f%%",
             toggles[0], toggles[1], toggles[2], toggles[3]);
    foreach (toggles[i])
      if (toggles[i] < (i < 2 ? VIRUS_RX_TOGGLE_PCT : VIRUS_TX_TOGGLE_PCT))
        report_error($sformatf("virus: %0.1f%% of the beats on %s half %0d change every data bit, expected at least %0.0f%%",
                               toggles[i], i < 2 ? "receive" : "transmit", i % 2,
                               i < 2 ? VIRUS_RX_TOGGLE_PCT : VIRUS_TX_TOGGLE_PCT));
    if (rx_rate < VIRUS_RX_LINK_PCT)
      report_error($sformatf("virus: two-half beats on %0.1f%% of cycles on the receive link, expected at least %0.0f%%",
                             rx_rate, VIRUS_RX_LINK_PCT));
    if (tx_rate < VIRUS_TX_LINK_PCT)
      report_error($sformatf("virus: two-half beats on %0.1f%% of cycles on the transmit link, expected at least %0.0f%%",
                             tx_rate, VIRUS_TX_LINK_PCT));
    if (duty < VIRUS_DUTY_PCT)
      report_error($sformatf("virus: bank access duty %0.1f%%, expected at least %0.0f%%", duty, VIRUS_DUTY_PCT));
    if (ring_in_window > 0)
      report_error($sformatf("virus: %0d ring accesses in the window, expected none", ring_in_window));

    // Registers after the last run: GROUP0 holds the sum over every run, which grows with each
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, VIRUS_RUNS);
      check_kernel(p, virus_result[p][VIRUS_RUNS - 1], 0, p == 0 || p == 7 ? GROUPS_ALL : GROUPS_NONE, cycles);
      if (p != 0 && p != 7) begin
        reg_read(p, REG_GROUP, low);
        reg_read(p, REG_GROUP + 1, high);
        if ({high, low} !== virus_result[p][VIRUS_RUNS - 1].group[0])
          report_error($sformatf("partition %0d GROUP0 is %h after %0d runs, expected %h", p, {high, low}, VIRUS_RUNS,
                                 virus_result[p][VIRUS_RUNS - 1].group[0]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // stream8: batches back to back to all eight partitions, then all eight results at once

  localparam int STREAM_RUNS = 4;
  localparam real STREAM_LINK_PCT = 95.0;

  // Share of each partition in its side's transmit halves while all four send
  function automatic void check_shares(input real from_time, input real to_time);
    longint unsigned count[8];
    longint unsigned side_total[2];
    real share;
    side_total = '{0, 0};
    for (int p = 0; p < 8; p++) begin
      count[p] = 0;
      foreach (tx_partition_times[p][i])
        if (tx_partition_times[p][i] >= from_time && tx_partition_times[p][i] < to_time)
          count[p]++;
      side_total[side_of(p)] += count[p];
    end
    for (int p = 0; p < 8; p++) begin
      share = side_total[side_of(p)] == 0 ? 0.0 : 100.0 * count[p] / side_total[side_of(p)];
      if (share < 20.0 || share > 30.0)
        report_error($sformatf("partition %0d sent %0.1f%% of its side's beats while all four sent, expected a quarter", p, share));
      else
        phase($sformatf("partition %0d sent %0.1f%% of its side's beats while all four sent", p, share));
    end
  endfunction

  task automatic test_stream8();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result[8];
    bit [31:0] cycles;
    longint unsigned full_beats;
    real first_time;
    real last_time;
    real all_sending_until;
    real rx_rate;
    real tx_rate;
    real window_cycles;

    phase($sformatf("programming eight partitions: a standing whole-row aggregate kernel of %0d runs, batches alternating between rows 0 and 64",
                    STREAM_RUNS));
    for (int p = 0; p < 8; p++) begin
      take_lock(p);
      write_desc(p, 0, make_desc(0, 256, 4));
      write_desc(p, 1, make_desc(64, 512, 2));
      write_desc(p, 8, make_desc(128, 256, 4));
      write_const(p, 1, 32'hFFFF_FFFF);
      write_uop(p, 0, make_uop(1, 1, 0, 1, 0, p % 4, 0, 0, FOP_ALL, 0, p % 2, 1, 0, 8'h00));
      write_uop(p, 1, make_uop(1, 1, 1, 1, 1, 0, 8, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
      write_ingress_pair(p, 0, 1);
      release_lock(p);
      arm_runs(p, 0, STREAM_RUNS - 1);
    end

    // Receive: every batch queued at once, the halves of each beat to one west and one east partition in turn
    // D1 reads the same 128 beats as 512 two-attribute tuples, so a partition that does not alternate keeps other counts
    phase($sformatf("streaming %0d batches of 128 beats to every partition, through four- and two-attribute descriptors in turn",
                    STREAM_RUNS));
    rx_half_times.delete();
    ring_access_times.delete();
    for (int p = 0; p < 8; p++)
      for (int run = 0; run < STREAM_RUNS; run++) begin
        random_batch(attrs, 256, 4);
        batch = send_batch(p, attrs);
        result[p] = predict_kernel(p, 0, batch, run == 0);
      end
    for (int p = 0; p < 8; p++)
      wait_rx_sent(p);
    first_time = rx_half_times[0];
    last_time = rx_half_times[rx_half_times.size() - 1];
    window_cycles = (last_time - first_time) / core_period + 1.0;
    rx_rate = 100.0 * rx_half_times.size() / (2.0 * window_cycles);
    phase($sformatf("receive link: %0d halves in %0d cycles, %0.1f%% of 512 bits a cycle, %0d ring accesses meanwhile",
                    rx_half_times.size(), longint'(window_cycles), rx_rate, ring_access_times.size()));
    $display("FIGURE stream8_rx_link_pct %0.1f", rx_rate);
    if (rx_rate < STREAM_LINK_PCT)
      report_error($sformatf("stream8: receive link at %0.1f%% of 512 bits a cycle, expected at least %0.0f%%",
                             rx_rate, STREAM_LINK_PCT));
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + STREAM_RUNS);
      check_kernel(p, result[p], 0, p == 0 || p == 7 ? GROUPS_ALL : GROUPS_NONE, cycles);
    end

    // Transmit: eight projected results held back by withheld credits, then released together
    phase("eight keep-all results of 128 beats held for egress, then sent together");
    tx_grant = 0;
    for (int p = 0; p < 8; p++) begin
      arm_kernel(p, 1);
      random_batch(attrs, 256, 4);
      batch = send_batch(p, attrs);
      result[p] = predict_kernel(p, 1, batch);
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + 1);
      tx_partition_times[p].delete();
      tx_partition_last[p].delete();
    end
    tx_half_times.delete();
    tx_credit_cap = 64;
    tx_grant = 1;
    for (int p = 0; p < 8; p++)
      wait_egress(p);
    first_time = tx_half_times[0];
    last_time = tx_half_times[tx_half_times.size() - 1];
    window_cycles = (last_time - first_time) / core_period + 1.0;
    tx_rate = 100.0 * tx_half_times.size() / (2.0 * window_cycles);
    phase($sformatf("transmit link: %0d halves in %0d cycles, %0.1f%% of 512 bits a cycle",
                    tx_half_times.size(), longint'(window_cycles), tx_rate));
    $display("FIGURE stream8_tx_link_pct %0.1f", tx_rate);
    if (tx_rate < STREAM_LINK_PCT)
      report_error($sformatf("stream8: transmit link at %0.1f%% of 512 bits a cycle, expected at least %0.0f%%",
                             tx_rate, STREAM_LINK_PCT));

    // The first partition to finish ends the time in which all four of its side asked
    all_sending_until = last_time;
    for (int p = 0; p < 8; p++)
      if (tx_partition_times[p][tx_partition_times[p].size() - 1] < all_sending_until)
        all_sending_until = tx_partition_times[p][tx_partition_times[p].size() - 1];
    check_shares(first_time, all_sending_until);
    for (int p = 0; p < 8; p++)
      check_kernel(p, result[p], 1, GROUPS_NONE, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic

  bit background_ring = 0;
  int unsigned background_errors = 0;
  int unsigned background_answers = 0;

  task automatic ring_background();
    bit [31:0] data;
    bit error;
    bit lost;
    while (background_ring) begin
      ring_access(0, 5, REG_STATUS, 0, data, error, lost);
      background_answers++;
      if (error)
        background_errors++;
    end
  endtask

  task automatic test_core_reset();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] data;
    bit error;
    bit lost;
    bit [63:0] uop_before[2];
    longint unsigned release_ring_cycle;

    phase("programming partitions 0 and 2");
    foreach (model[p])
      model[p].lanes = lanes;
    program_workload_kernel(0, 32'h9000_0000);
    program_workload_kernel(2, 32'h5000_0000);
    take_lock(0);
    write_desc(0, 1, make_desc(0, 64, 4));
    write_ingress(0, 1);
    release_lock(0);
    arm_runs(0, 0, 5);
    arm_kernel(2, 0);
    write_ingress_pair(2, 0, 1);
    uop_before[0] = model[0].uop[0];
    uop_before[1] = model[2].uop[0];

    phase("streaming, egress and ring accesses in flight");
    tx_grant_percent = 25;
    random_batch(attrs, 64, 4);
    batch = send_batch(0, attrs);
    result = predict_kernel(0, 0, batch);
    random_batch(attrs, 512, 4);
    batch = send_batch(2, attrs);
    random_batch(attrs, 512, 4);
    batch = send_batch(0, attrs);
    while (tx_received_from[0] < 4)
      @(negedge core_clk);
    background_ring = 1;
    fork
      ring_background();
    join_none
    wait_cycles(37);

    phase("core reset asserted");
    #0.21;
    core_rst_n = 0;
    forget_core_state();
    wait_cycles(40);
    foreach (tx_received_from[p])
      tx_received_from[p] = 0;
    background_ring = 0;
    while (ring_mutex)
      @(negedge ring_clk);
    phase($sformatf("background ring accesses: %0d answered, %0d with an error", background_answers, background_errors));
    if (port_checked()) begin
      if (spu_port_record::offered_in_reset == 0)
        report_error("no partition was offered an ingress beat in its first reset cycle");
      else
        phase($sformatf("%0d partitions offered an ingress beat in their first reset cycle, none taken",
                        spu_port_record::offered_in_reset));
    end
    reg_expect(TARGET_CLUSTER, REG_CLUSTER_STATUS, 32'h4, 32'h7, "CLUSTER_STATUS during core reset");
    reg_read_refused(3, REG_ID, "core reset asserted");
    reg_write_refused(3, REG_LOCK, 1, "core reset asserted");
    reg_read_refused(0, REG_KERNEL, "core reset asserted");

    // Release, with a ring access in the first ring cycle after it
    tx_grant_percent = 100;
    tx_grant_budget = 1;
    random_batch(attrs, 16, 4);
    batch = send_batch(7, attrs);
    wait_cycles(5);
    #0.33;
    core_rst_n = 1;
    release_ring_cycle = ring_cycle;
    phase("core reset released");
    ring_access(0, 0, REG_KERNEL, 0, data, error, lost);
    if (ring_slot.accept_cycle > release_ring_cycle + 2)
      report_error($sformatf("first ring access after the core reset taken %0d ring cycles after the release",
                             ring_slot.accept_cycle - release_ring_cycle));
    if (lost)
      report_error("first ring access after the core reset lost");
    else if (error)
      phase("first ring access after the core reset answered with an error (partition still in reset at its stop)");
    else if (data != 0)
      report_error($sformatf("KERNEL %h after core reset, expected no finished runs and none to come", data));
    else
      phase("first ring access after the core reset served");

    // Link-up handshake with a transfer in the first cycle
    while (host_rx_link_up !== 1'b1)
      @(negedge core_clk);
    wait_cycles(2);
    if (rx_first_beat_cycle != rx_first_credit_cycle)
      report_error($sformatf("first receive beat in cycle %0d, first credit in cycle %0d", rx_first_beat_cycle, rx_first_credit_cycle));
    else
      phase($sformatf("receive beat sent in the first credited cycle, %0d cycles after link-up", rx_first_beat_cycle - link_up_cycle));
    if (tx_first_grant_cycle != link_up_cycle)
      report_error("transmit credit not granted in the first cycle after link-up");
    else
      phase("transmit credit granted in the first cycle after link-up");
    wait_rx_sent(7);
    sticky_in_overflow[7] = 1;

    // Registers cleared, micro-op RAM kept
    phase("checking registers after the core reset");
    reg_expect(0, REG_DESC, 0, 32'hFFFF_FFFF, "DESC0 after core reset");
    reg_expect(0, REG_CONST, 0, 32'hFFFF_FFFF, "CONST0 after core reset");
    reg_expect(0, REG_LOCK, 0, 32'h1, "LOCK after core reset");
    reg_expect(2, REG_INGRESS, 0, 32'h1FF, "INGRESS pair and alternate bit after core reset");
    reg_expect(7, REG_STATUS, 32'h20, 32'hF9, "STATUS of the first-cycle batch through a descriptor with A = 0, dropped and not held");
    reg_expect(7, REG_INGRESS, 0, 32'h0FFF_0000, "INGRESS tuples of the first-cycle batch with reset descriptors");
    take_lock(0);
    reg_expect(0, REG_UOP, uop_before[0][31:0], 32'hFFFF_FFFF, "UOP0 low word kept through core reset");
    reg_expect(0, REG_UOP + 1, uop_before[0][63:32], 32'hFFFF_FFFF, "UOP0 high word kept through core reset");
    release_lock(0);

    // Run kernels from the kept micro-ops
    phase("rerunning both partitions without rewriting their micro-ops");
    for (int i = 0; i < 2; i++) begin
      int p;
      p = i == 0 ? 0 : 2;
      take_lock(p);
      write_desc(p, 0, make_desc(0, 512, 4));
      write_desc(p, 8, make_desc(128, 512, 4));
      write_const(p, 0, p == 0 ? 32'h9000_0000 : 32'h5000_0000);
      write_const(p, 1, 32'h00FF_FFFF);
      write_const(p, 2, 32'h0000_1000 + p);
      release_lock(p);
    end
    // The only transmit credit is the one granted in the first cycle
    arm_kernel(0, 0);
    random_batch(attrs, 512, 4);
    batch = send_batch(0, attrs);
    result = predict_kernel(0, 0, batch);
    wait_kernels(0, 1);
    wait_cycles(200);
    if (tx_received_from[0] != 1)
      report_error($sformatf("%0d transmit beats sent on the one credit granted in the first cycle after link-up",
                             tx_received_from[0]));
    else
      phase("one transmit beat sent on the credit granted in the first cycle after link-up");
    tx_grant_budget = -1;
    wait_egress(0);
    check_kernel(0, result, 1, GROUPS_ALL, cycles);
    random_batch(attrs, 512, 4);
    run_single(2, 0, attrs, 1, result, cycles);

    // A kernel armed after the dropped batch waits for a real one
    phase("kernel armed on partition 7 after its dropped batch");
    take_lock(7);
    write_desc(7, 0, make_desc(0, 16, 4));
    write_desc(7, 8, make_desc(128, 16, 4));
    write_const(7, 1, 32'hFFFF_FFFF);
    write_uop(7, 0, make_uop(1, 1, 1, 1, 0, 2, 8, 0, FOP_ALL, 0, 3, 1, 0, 8'b0000_0101));
    release_lock(7);
    arm_kernel(7, 0);
    wait_cycles(300);
    reg_expect(7, REG_KERNEL, 0, 32'hFFFF, "KERNEL count with only the dropped batch sent");
    reg_expect(7, REG_STATUS, 32'h21, 32'hF9, "STATUS armed, no batch held");
    random_batch(attrs, 16, 4);
    batch = send_batch(7, attrs);
    result = predict_kernel(7, 0, batch);
    wait_kernels(7, 1);
    wait_egress(7);
    check_kernel(7, result, 1, GROUPS_ALL, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset: ring reset alone during ring accesses

  task automatic test_ring_reset();
    attribute_t attrs[$];
    spu_batch batch[2][2];
    spu_kernel_result result[2][2];
    bit [31:0] cycles;
    bit [31:0] data;
    bit error;
    bit lost;
    int traffic[2] = '{1, 6};

    phase("programming partitions 1 and 6, lock held on partition 4");
    for (int i = 0; i < 2; i++) begin
      program_workload_kernel(traffic[i], 32'h7000_0000);
      arm_runs(traffic[i], 0, 1);
    end
    take_lock(4);
    write_desc(4, 5, make_desc(16, 100, 3));
    write_const(4, 3, 32'h1234_5678);

    phase("streaming to partitions 1 and 6");
    tx_grant_percent = 50;
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 2; i++) begin
        random_batch(attrs, 512, 4);
        batch[i][round] = send_batch(traffic[i], attrs);
      end
    for (int i = 0; i < 2; i++) begin
      result[i][0] = predict_kernel(traffic[i], 0, batch[i][0], 1);
      result[i][1] = predict_kernel(traffic[i], 0, batch[i][1], 0);
    end

    // Reset during a read that crosses into a partition
    phase("ring reset during a read of partition 0");
    fork
      ring_access(0, 0, REG_STATUS, 0, data, error, lost);
    join_none
    while (!ring_outstanding)
      @(negedge ring_clk);
    repeat (5) @(negedge ring_clk);
    #0.9;
    ring_rst_n = 0;
    while (ring_mutex)
      @(negedge ring_clk);
    if (!lost)
      report_error("ring access in flight at the ring reset was answered");
    fork
      ring_access(0, 0, REG_ID, 0, data, error, lost);
    join_none
    repeat (10) @(negedge ring_clk);
    #1.3;
    ring_rst_n = 1;
    phase("ring reset released, access presented");
    while (ring_mutex)
      @(negedge ring_clk);
    if (ring_slot.accept_cycle != ring_ready_rise_cycle + 1)
      report_error($sformatf("first access after the ring reset taken in ring cycle %0d, ring_in_ready rose in %0d",
                             ring_slot.accept_cycle, ring_ready_rise_cycle));
    if (error || lost || (data & 32'hFFFF_F007) !== {16'h5350, lanes[3:0], 12'd0})
      report_error($sformatf("first access after the ring reset: error %b lost %b data %h", error, lost, data));
    else
      phase("first access after the ring reset served");

    // Reset during a write under the lock
    phase("ring reset during a write of partition 4");
    fork
      ring_access(1, 4, REG_CONST + 3, 32'hCAFE_0001, data, error, lost);
    join_none
    while (!ring_outstanding)
      @(negedge ring_clk);
    repeat (12) @(negedge ring_clk);
    #0.4;
    ring_rst_n = 0;
    while (ring_mutex)
      @(negedge ring_clk);
    repeat (9) @(negedge ring_clk);
    #2.1;
    ring_rst_n = 1;
    fork
      ring_access(0, 4, REG_CONST + 3, 0, data, error, lost);
    join_none
    #1;
    while (ring_mutex)
      @(negedge ring_clk);
    if (error || lost || (data !== 32'h1234_5678 && data !== 32'hCAFE_0001))
      report_error($sformatf("CONST3 after a write lost in the ring reset reads %h (error %b), expected old or new value", data, error));
    else
      phase($sformatf("write lost in the ring reset left CONST3 at the %s value", data == 32'h1234_5678 ? "old" : "new"));
    model[4].constant[3] = data;

    // Core state untouched
    reg_expect(4, REG_LOCK, 1, 32'h1, "LOCK after ring resets");
    reg_expect(4, REG_DESC + 5, make_desc(16, 100, 3), 32'hFFFF_FFFF, "DESC5 after ring resets");
    reg_expect(TARGET_CLUSTER, REG_CLUSTER_STATUS, 32'h3, 32'h7, "CLUSTER_STATUS after ring resets");
    release_lock(4);

    // The second run follows the first without a ring access, so only the last run's registers are read
    phase("checking the two-run kernels that ran through the ring resets");
    tx_grant_percent = 100;
    for (int i = 0; i < 2; i++) begin
      wait_kernels(traffic[i], 2);
      wait_egress(traffic[i]);
      check_kernel(traffic[i], result[i][1], 0, GROUPS_USED, cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // bist: BIST over the ring under the lock

  // South row first, outer stops before inner ones: a probe held at a spine stop would hide the partitions behind it
  int bist_order[8] = '{0, 3, 1, 2, 4, 7, 5, 6};

  // Read the BIST register of each partition in the mask until none reads running, within 20000 ring cycles. The value
  // read once a partition's BIST has ended goes to values, and the receive halves sent to it while BIST still ran to
  // halves.
  task automatic wait_bist(input bit [7:0] partitions, ref bit [31:0] values[8], ref longint unsigned halves[8]);
    bit [7:0] busy;
    bit [31:0] value;
    longint unsigned start;
    busy = partitions;
    start = ring_cycle;
    while (busy != 0) begin
      for (int p = 0; p < 8; p++) begin
        if (!busy[p])
          continue;
        reg_read(p, REG_BIST, value);
        busy[p] = value[16];
        if (busy[p])
          halves[p] = rx_sent_to[p];
        else
          values[p] = value;
      end
      if (ring_cycle - start > 20000)
        fatal($sformatf("BIST still running after 20000 ring cycles (partitions %b)", busy));
    end
  endtask

  // Offer a partition in BIST one beat through descriptor 15, whose A = 0 drops it. A beat taken during BIST would
  // set in_overflow at once, which STATUS shows beside the BIST running bit.
  task automatic probe_bist_ingress(input int partition);
    attribute_t attrs[$];
    bit [31:0] value;
    longint unsigned sent_before;
    longint unsigned start;
    write_ingress(partition, 15);
    random_batch(attrs, 1, 8);
    sent_before = rx_sent_to[partition];
    void'(send_batch(partition, attrs));
    start = core_cycle;
    while (rx_sent_to[partition] == sent_before) begin
      @(negedge core_clk);
      if (core_cycle - start > 1000)
        fatal($sformatf("probe beat for partition %0d not sent within 1000 cycles", partition));
    end
    wait_cycles(20);
    reg_read(partition, REG_STATUS, value);
    if (value[STATUS_BIST_RUNNING] !== 1'b1)
      report_error($sformatf("BIST of partition %0d ended before its probe beat was checked (STATUS %h)", partition, value));
    else if (value[STATUS_IN_OVERFLOW] !== 1'b0)
      report_error($sformatf("partition %0d took a beat while BIST ran (STATUS %h)", partition, value));
    else
      phase($sformatf("partition %0d held its probe beat while BIST ran", partition));
  endtask

  task automatic test_bist();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] value;
    longint unsigned start;
    half_beat_t held_halves[$];
    spu_batch bist_batch[8];
    spu_kernel_result bist_result[8];
    bit [31:0] bist_value[8];
    longint unsigned halves_while_running[8];
    bit [7:0] busy;

    phase("BIST without the lock");
    reg_write_refused(3, REG_BIST, 1, "no lock");

    // Run BIST on every partition at once, since each copy has its own engine, ingress stop and micro-op RAM. The
    // kernels that follow read whole rows and then the window, and keep nearly all 512 tuples, so the running kept
    // count needs its ninth bit. The south row gets a probe beat during BIST and its batch afterwards, the north row
    // its batch during BIST, and the outer stops are served first, so that every probe reaches its partition.
    phase("BIST on every partition at once, every constant written and read, a probe beat or a batch queued for each");
    foreach (bist_order[i]) begin
      automatic int p = bist_order[i];
      take_lock(p);
      write_uop(p, 8, 64'h0123_4567_89AB_CDEF);
      write_uop(p, 41, 64'hFEDC_BA98_7654_3210);
      write_desc(p, 0, make_desc(0, 512, 4));
      for (int i = 0; i < 8; i++)
        write_const(p, i, $urandom);
      for (int i = 0; i < 8; i++)
        reg_expect(p, REG_CONST + i, model[p].constant[i], 32'hFFFF_FFFF, $sformatf("CONST%0d after writes to every constant", i));
      for (int i = 0; i < 8; i++)
        write_const(p, i, ~model[p].constant[i]);
      for (int i = 0; i < 8; i++)
        reg_expect(p, REG_CONST + i, model[p].constant[i], 32'hFFFF_FFFF, $sformatf("CONST%0d after its complement", i));
      write_const(p, 0, 32'h0000_0100);
      write_const(p, 1, 32'hFFFF_FFFF);
      rx_sent_to[p] = 0;
      if (i < 4) begin
        reg_write(p, REG_BIST, 1);
        model[p].uop = '{default: '0};
        probe_bist_ingress(p);
      end else begin
        write_ingress(p, 0);
        reg_write(p, REG_BIST, 1);
        model[p].uop = '{default: '0};
        random_batch(attrs, 512, 4);
        bist_batch[p] = send_batch(p, attrs);
      end
    end
    start = ring_cycle;
    wait_bist(8'hFF, bist_value, halves_while_running);
    phase($sformatf("BIST done on every partition after about %0d ring cycles", ring_cycle - start));
    for (int p = 0; p < 8; p++) begin
      if (bist_value[p][17] !== 1'b1 || bist_value[p][8:0] !== 9'd0)
        report_error($sformatf("partition %0d BIST register %h, expected done and no failing macro", p, bist_value[p]));
      if (halves_while_running[p] > 24)
        report_error($sformatf("%0d halves for partition %0d drained while BIST ran, expected the link to stop", halves_while_running[p], p));
      reg_expect(p, REG_STATUS, 32'h200, 32'h304, "STATUS after BIST");
      reg_expect(p, REG_UOP, 0, 32'hFFFF_FFFF, "UOP0 low word after BIST");
      reg_expect(p, REG_UOP + 17, 0, 32'hFFFF_FFFF, "UOP8 high word after BIST");
      reg_expect(p, REG_UOP + 82, 0, 32'hFFFF_FFFF, "UOP41 low word after BIST");
      reg_expect(p, REG_UOP + 127, 0, 32'hFFFF_FFFF, "UOP63 high word after BIST");
    end

    phase("micro-op RAMs rewritten, a kernel on each batch, the south row's sent only now");
    for (int i = 0; i < 4; i++) begin
      write_ingress(bist_order[i], 0);
      random_batch(attrs, 512, 4);
      bist_batch[bist_order[i]] = send_batch(bist_order[i], attrs);
    end
    for (int p = 0; p < 8; p++) begin
      write_uop(p, 0, make_uop(0, 0, 0, 1, 0, 0, 0, p % 4, FOP_AT_OR_ABOVE, 0, p % 4, 1, 0, 8'h00));
      write_uop(p, 1, make_uop(1, 1, 0, 1, 0, 1, 0, 0, FOP_AT_OR_ABOVE, 0, 1 + p % 3, 1, 0, 8'h00));
      release_lock(p);
      arm_kernel(p, 0);
      bist_result[p] = predict_kernel(p, 0, bist_batch[p]);
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + 1);
      check_kernel(p, bist_result[p], 1, GROUPS_ALL, cycles);
    end

    // Probe the north row in a second run
    phase("BIST again on the north row, each partition offered a probe beat while it runs");
    for (int i = 4; i < 8; i++) begin
      take_lock(bist_order[i]);
      reg_write(bist_order[i], REG_BIST, 1);
      model[bist_order[i]].uop = '{default: '0};
      probe_bist_ingress(bist_order[i]);
    end
    start = ring_cycle;
    busy = 8'hF0;
    while (busy != 0) begin
      for (int i = 4; i < 8; i++) begin
        if (!busy[i])
          continue;
        reg_read(bist_order[i], REG_BIST, value);
        busy[i] = value[16];
        if (!busy[i] && (value[17] !== 1'b1 || value[8:0] !== 9'd0))
          report_error($sformatf("partition %0d BIST register %h in the second run, expected done and no failing macro",
                                 bist_order[i], value));
      end
      if (ring_cycle - start > 20000)
        fatal($sformatf("second BIST still running after 20000 ring cycles (order positions %b)", busy));
    end
    for (int i = 4; i < 8; i++)
      release_lock(bist_order[i]);

    phase("BIST with a result held for egress");
    program_workload_kernel(2, 32'h8000_0000);
    arm_kernel(2, 0);
    random_batch(attrs, 128, 4);
    batch = send_batch(2, attrs);
    result = predict_kernel(2, 0, batch);
    wait_kernels(2, kernels_done[2] + 1);
    reg_expect(2, REG_STATUS, 32'h10, 32'h10, "STATUS result held");
    take_lock(2);
    reg_write_refused(2, REG_BIST, 1, "result held for egress");
    release_lock(2);
    tx_grant = 1;
    wait_egress(2);
    check_kernel(2, result, 1, GROUPS_ALL, cycles);

    phase("BIST with a batch held");
    take_lock(7);
    write_desc(7, 0, make_desc(0, 64, 4));
    write_ingress(7, 0);
    random_batch(attrs, 64, 4);
    batch = send_batch(7, attrs);
    wait_rx_sent(7);
    wait_cycles(40);
    reg_expect(7, REG_STATUS, 32'h8, 32'h8, "STATUS batch held");
    reg_write_refused(7, REG_BIST, 1, "batch held");
    release_lock(7);

    phase("BIST with a batch arriving");
    take_lock(6);
    write_desc(6, 0, make_desc(0, 128, 4));
    write_ingress(6, 0);
    random_batch(attrs, 128, 4);
    last_batch[6] = send_batch(6, attrs);
    repeat (60)
      held_halves.push_front(rx_queue[6].pop_back());
    wait_rx_sent(6);
    wait_cycles(40);
    reg_write_refused(6, REG_BIST, 1, "batch arriving");
    foreach (held_halves[i])
      rx_queue[6].push_back(held_halves[i]);
    release_lock(6);

    phase("kernel on the batch that arrived after the refused BIST");
    take_lock(6);
    write_desc(6, 8, make_desc(128, 128, 4));
    write_uop(6, 0, make_uop(1, 0, 1, 1, 1, 3, 8, 3, FOP_ABOVE, 0, 0, 0, 0, 8'b0000_1001));
    release_lock(6);
    arm_kernel(6, 0);
    result = predict_kernel(6, 0, batch_of(6));
    wait_kernels(6, kernels_done[6] + 1);
    wait_egress(6);
    check_kernel(6, result, 1, GROUPS_ALL, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // bist_fault: BIST on every partition at once, whose fail mask must equal +bist_fail_mask (hex, default 0). The
  // SRAM models carry no fault of their own: a run with a nonzero mask is built on models with a planted fault, such
  // as the stuck bank cell of tests/cases/bank_stuck_bit.patch, which every partition's bank 5 then holds. The bench
  // cannot plant a fault itself, since it does not reach inside the cluster.

  task automatic test_bist_fault();
    bit [8:0] expected;
    bit [31:0] bist_value[8];
    longint unsigned halves_while_running[8];
    longint unsigned start;

    if (!$value$plusargs("bist_fail_mask=%h", expected))
      expected = '0;
    phase($sformatf("BIST on every partition at once, failing macros %b expected", expected));
    for (int p = 0; p < 8; p++) begin
      take_lock(p);
      reg_write(p, REG_BIST, 1);
      model[p].uop = '{default: '0};
    end
    start = ring_cycle;
    wait_bist(8'hFF, bist_value, halves_while_running);
    phase($sformatf("BIST done on every partition after about %0d ring cycles", ring_cycle - start));
    for (int p = 0; p < 8; p++) begin
      if (bist_value[p][17] !== 1'b1 || bist_value[p][8:0] !== expected)
        report_error($sformatf("partition %0d BIST register %h: done %b, failing macros %b, expected done and %b",
                               p, bist_value[p], bist_value[p][17], bist_value[p][8:0], expected));
      else
        phase($sformatf("partition %0d BIST done, failing macros %b", p, bist_value[p][8:0]));
      reg_expect(p, REG_STATUS, expected != 0 ? 32'h300 : 32'h200, 32'h304, "STATUS BIST done and failed bit after BIST");
      release_lock(p);
    end
  endtask

  // Last batch of a partition as the model holds it
  spu_batch last_batch[8];

  function automatic spu_batch batch_of(input int partition);
    return last_batch[partition];
  endfunction

  // Distinct attributes a whole-row pass over tuples of this width may use at the LANES read from ID
  function automatic int unsigned whole_row_attrs(input int unsigned width);
    return lanes * width / 16;
  endfunction

  // ---------------------------------------------------------------------------
  // cycles: batch cycles of the review's four kernels and small results

  task automatic test_cycles();
    attribute_t attrs[$];
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 5;
    bit [63:0] kernels[6];
    string names[6] = '{"keep-all", "keep-none", "drop-first", "project-two-of-four", "one survivor", "two survivors"};
    int unsigned bound;

    phase("programming partition 5");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 512, 4));
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_const(partition, 2, 32'hFFFF_FFFF);
    write_const(partition, 3, 32'hFFFF_FFFE);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_ALL, 0, 1, 1, 0, 8'h0F));
    write_uop(partition, 1, make_uop(1, 1, 1, 1, 1, 1, 8, 0, FOP_NONE, 0, 0, 0, 0, 8'h0F));
    write_uop(partition, 2, make_uop(1, 1, 1, 1, 0, 2, 8, 0, FOP_NOT_EQUAL, 2, 3, 1, 0, 8'h0F));
    write_uop(partition, 3, make_uop(1, 1, 1, 0, 0, 0, 8, 0, FOP_ALL, 0, 0, 0, 0, 8'b0000_0101));
    write_uop(partition, 4, make_uop(1, 1, 1, 1, 1, 3, 8, 3, FOP_AT_OR_ABOVE, 3, 0, 0, 0, 8'b0000_0111));
    write_uop(partition, 5, make_uop(1, 1, 1, 1, 1, 3, 8, 3, FOP_EQUAL, 3, 0, 0, 0, 8'b0000_0111));
    write_ingress(partition, 0);
    release_lock(partition);

    for (int k = 0; k < 6; k++) begin
      phase($sformatf("%s kernel", names[k]));
      random_batch(attrs, 512, 4, 32'h8000_0000);
      if (k == 2)
        attrs[0] = 32'hFFFF_FFFF;
      if (k >= 4) begin
        attrs[4 * 100 + 3] = 32'hFFFF_FFFE;
        if (k == 5)
          attrs[4 * 511 + 3] = 32'hFFFF_FFFF;
      end
      run_single(partition, k == 4 ? 5 : k == 5 ? 4 : k, attrs, 1, result, cycles);
      bound = 2048 / lanes + 16;
      if (cycles > bound)
        report_error($sformatf("%s kernel took %0d cycles, above 2048 / LANES + 16 = %0d", names[k], cycles, bound));
      else
        phase($sformatf("%s kernel: %0d cycles, bound %0d", names[k], cycles, bound));
    end
  endtask

  // ---------------------------------------------------------------------------
  // back_to_back: two full batches to one partition, two-pass kernel

  task automatic test_back_to_back();
    attribute_t attrs[$];
    spu_batch batch[2];
    spu_kernel_result result[2];
    bit [31:0] cycles;
    int partition = 4;
    int unsigned held;
    int unsigned sent_before;
    int unsigned done;
    int unsigned first_kept;
    real gap;

    phase("programming partition 4 with a two-pass kernel at micro-ops 63 and 0");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 512, 4));
    write_desc(partition, 9, make_desc(128, 512, 4));
    write_const(partition, 0, 32'h4000_0000);
    write_const(partition, 1, 32'h0FFF_FFFF);
    write_const(partition, 2, 32'hC000_0000);
    write_const(partition, 5, 32'h0000_0003);
    write_uop(partition, 63, make_uop(0, 0, 0, 1, 0, 0, 0, 0, FOP_AT_OR_ABOVE, 0, 1, 1, 5, 8'h00));
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 1, 9, 2, FOP_BELOW, 2, 3, 1, 5, 8'b0000_1110));
    write_ingress(partition, 0);
    release_lock(partition);
    arm_kernel(partition, 63);

    phase("two batches back to back, transmit credits withheld");
    for (int i = 0; i < 2; i++) begin
      random_batch(attrs, 512, 4);
      batch[i] = send_batch(partition, attrs);
    end
    result[0] = predict_kernel(partition, 63, batch[0]);
    wait_kernels(partition, 1);
    check_kernel(partition, result[0], 1, GROUPS_ALL, cycles);
    wait_rx_sent(partition);
    wait_cycles(100);
    reg_expect(partition, REG_STATUS, 32'h18, 32'h19, "STATUS with result 1 and batch 2 held");

    phase("second kernel while result 1 waits for egress");
    arm_kernel(partition, 63);
    result[1] = predict_kernel(partition, 63, batch[1]);
    wait_cycles(1500);
    reg_expect(partition, REG_KERNEL, 1, 32'hFFFF, "KERNEL count while write-back waits for egress");
    tx_grant = 1;
    wait_kernels(partition, 2);
    wait_egress(partition);
    check_kernel(partition, result[1], 0, GROUPS_ALL, cycles);

    // A 500-attribute result takes 63 beats, and its last half-row is row 159
    phase("write-back next to a result held for egress");
    take_lock(partition);
    write_desc(partition, 1, make_desc(0, 125, 4));
    write_desc(partition, 10, make_desc(128, 125, 4));
    write_desc(partition, 11, make_desc(200, 125, 4));
    write_desc(partition, 12, make_desc(159, 125, 4));
    write_uop(partition, 40, make_uop(1, 1, 1, 0, 0, 0, 10, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
    write_uop(partition, 41, make_uop(1, 1, 1, 0, 0, 0, 11, 1, FOP_BELOW, 2, 0, 0, 0, 8'h0B));
    write_uop(partition, 42, make_uop(1, 1, 1, 0, 0, 0, 12, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
    write_ingress(partition, 1);
    release_lock(partition);
    tx_grant = 0;
    run_held(partition, 40, 3);

    // Rows of the held result stop the next write-back until egress has read them
    phase("write-back into the held result's last row waits for egress");
    arm_kernel(partition, 42);
    random_batch(attrs, 125, 4);
    batch[0] = send_batch(partition, attrs);
    result[0] = predict_kernel(partition, 42, batch[0]);
    wait_cycles(600);
    tx_grant = 1;
    wait_kernels(partition, 4);
    wait_egress(partition);
    check_kernel(partition, result[0], 0, GROUPS_NONE, cycles);

    // Rows beyond the held result are written at once, so the next result follows the held one
    phase("write-back beyond the held result goes ahead");
    tx_grant = 0;
    run_held(partition, 40, 5);
    held = expected_egress[partition].size();
    arm_kernel(partition, 41);
    random_batch(attrs, 125, 4);
    batch[0] = send_batch(partition, attrs);
    result[0] = predict_kernel(partition, 41, batch[0]);
    wait_cycles(600);
    sent_before = tx_partition_times[partition].size();
    tx_grant = 1;
    wait_kernels(partition, 6);
    wait_egress(partition);
    check_kernel(partition, result[0], 1, GROUPS_NONE, cycles);
    gap = (tx_partition_times[partition][sent_before + held] - tx_partition_times[partition][sent_before + held - 1]) / core_period;
    if (gap > FILL_LIMIT)
      report_error($sformatf("result written beside a held one left %0.1f cycles after it, expected within %0d", gap, FILL_LIMIT));
    else
      phase($sformatf("result written beside a held one left %0.1f cycles after it", gap));

    // A later projecting run ends only once egress has sent the earlier result, so RESULT holds while that result waits
    phase("standing kernel whose runs keep 1,024, 16 and 128 attributes, transmit credits withheld");
    take_lock(partition);
    write_desc(partition, 3, make_desc(0, 256, 4));
    write_desc(partition, 4, make_desc(64, 256, 4));
    write_desc(partition, 13, make_desc(128, 256, 4));
    write_const(partition, 6, 32'h0000_1000);
    write_uop(partition, 50, make_uop(1, 1, 1, 0, 0, 0, 13, 0, FOP_BELOW, 6, 0, 0, 0, 8'h0F));
    write_ingress_pair(partition, 3, 4);
    release_lock(partition);
    tx_grant = 0;
    done = kernels_done[partition];
    arm_runs(partition, 50, 2);
    for (int run = 0; run < 3; run++) begin
      random_batch(attrs, 256, 4);
      for (int t = 0; t < 256; t++)
        attrs[4 * t] = (run == 0 || (run == 1 && t % 64 == 9) || (run == 2 && t % 7 == 3 && t < 225)) ? t : 32'h8000_0000 + t;
      batch[0] = send_batch(partition, attrs);
      result[run % 2] = predict_kernel(partition, 50, batch[0], run == 0);
      phase($sformatf("run %0d keeps %0d attributes", run, result[run % 2].attrs_written()));
      if (run == 0)
        first_kept = result[0].kept_reported();
    end
    wait_kernels(partition, done + 1);
    wait_cycles(600);
    reg_expect(partition, REG_KERNEL, done + 1, 32'hFFFF, "KERNEL finished count while result 0 waits for egress");
    reg_expect(partition, REG_RESULT, {first_kept[15:0], 16'd1024}, 32'hFFFF_FFFF, "RESULT of run 0 while its result waits");
    tx_grant = 1;
    wait_kernels(partition, done + 3);
    wait_egress(partition);
    check_kernel(partition, result[0], 0, GROUPS_NONE, cycles);
  endtask

  // Run a kernel whose result stays held while transmit credits are withheld
  task automatic run_held(input int partition, input int start, input int unsigned count);
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    arm_kernel(partition, start);
    random_batch(attrs, 125, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, start, batch);
    wait_kernels(partition, count);
    check_kernel(partition, result, 1, GROUPS_NONE, cycles);
    reg_expect(partition, REG_STATUS, 32'h10, 32'h10, "STATUS result held for egress");
  endtask

  // ---------------------------------------------------------------------------
  // widths: tuple widths under filter, aggregate and projection

  task automatic test_widths();
    attribute_t attrs[$];
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 3;
    int unsigned widths[11] = '{3, 5, 6, 8, 6, 4, 2, 8, 5, 1, 7};
    int unsigned tuples[11] = '{512, 400, 340, 256, 340, 512, 1024, 256, 400, 2048, 292};
    int unsigned starts[11] = '{0, 1, 2, 3, 4, 6, 7, 8, 10, 12, 1};
    int unsigned ranges[11] = '{0, 0, 0, 0, 0, 0, 0, 0, 4, 0, 0};

    phase("programming partition 3");
    take_lock(partition);
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_const(partition, 0, 32'h8000_0000);
    write_const(partition, 1, 32'h00FF_FFFF);
    write_const(partition, 2, 32'h0000_0100);
    write_const(partition, 3, 32'h4000_0000);
    write_const(partition, 4, 32'h0000_0002);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 0, 8, 2, FOP_BELOW, 0, 0, 1, 2, 8'b0000_0101));
    write_uop(partition, 1, make_uop(1, 1, 1, 1, 0, 1, 8, 4, FOP_AT_OR_ABOVE, 3, 1, 1, 2, 8'b0001_0011));
    write_uop(partition, 2, make_uop(1, 1, 1, 1, 0, 2, 8, 5, FOP_ABOVE, 3, 0, 1, 0, 8'b0010_1010));
    write_uop(partition, 3, make_uop(1, 1, 1, 1, 0, 3, 8, 7, FOP_AT_OR_BELOW, 0, 3, 1, 2, 8'b1010_0111));
    write_uop(partition, 4, make_uop(0, 0, 0, 1, 0, 0, 0, 2, FOP_BELOW, 0, 0, 1, 0, 8'h00));
    write_uop(partition, 5, make_uop(1, 1, 0, 1, 1, 1, 0, 1, FOP_AT_OR_ABOVE, 3, 2, 0, 0, 8'h00));
    write_uop(partition, 6, make_uop(1, 1, 0, 1, 0, 2, 0, 1, FOP_NOT_EQUAL, 3, 3, 1, 2, 8'h00));
    write_uop(partition, 7, make_uop(1, 1, 0, 1, 0, 3, 0, 0, FOP_ALL, 0, 1, 1, 0, 8'h00));
    write_uop(partition, 8, make_uop(0, 0, 0, 1, 0, 2, 0, 3, FOP_ALL, 0, 1, 1, 2, 8'h00));
    write_uop(partition, 9, make_uop(1, 1, 0, 1, 0, 1, 0, 6, FOP_ABOVE, 3, 5, 1, 2, 8'h00));
    write_uop(partition, 10, make_uop(0, 0, 1, 1, 0, 1, 8, 2, FOP_EQUAL, 4, 4, 1, 2, 8'b0001_1011));
    write_uop(partition, 11, make_uop(1, 1, 0, 1, 1, 2, 0, 4, FOP_NOT_EQUAL, 4, 0, 0, 0, 8'h00));
    write_uop(partition, 12, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_BELOW, 0, 0, 1, 2, 8'b0000_0001));
    release_lock(partition);

    // Values below 4 make the equal filter keep tuples in every lane
    for (int k = 0; k < 11; k++) begin
      int unsigned start;
      start = starts[k];
      phase($sformatf("%0d-attribute tuples, %0d tuples, kernel at micro-op %0d", widths[k], tuples[k], start));
      take_lock(partition);
      write_desc(partition, 0, make_desc(0, tuples[k], widths[k]));
      write_ingress(partition, 0);
      release_lock(partition);
      random_batch(attrs, tuples[k], widths[k], ranges[k]);
      run_single(partition, start, attrs, 1, result, cycles);
      if (result.passes() > 0)
        phase($sformatf("%0d-attribute kernel read %0s", widths[k], result.whole_row[0] ? "whole rows" : "the rotating window"));
      if (start == 8 && (result.kernel_error || !result.whole_row[0] || !result.whole_row[1]))
        report_error($sformatf("model: the passes over eight-attribute tuples at micro-op 8 do not read whole rows at %0d lanes", lanes));
    end
  endtask

  // ---------------------------------------------------------------------------
  // two_sided: 512 bits a cycle on both links

  task automatic test_two_sided();
    attribute_t attrs[$];
    spu_batch batch[2];
    spu_kernel_result result[2];
    bit [31:0] cycles;
    int pair[2] = '{1, 2};
    real rx_rate;
    real tx_rate;
    longint unsigned window;

    phase("programming partitions 1 (west) and 2 (east) with keep-all projection");
    for (int i = 0; i < 2; i++) begin
      take_lock(pair[i]);
      write_desc(pair[i], 0, make_desc(0, 512, 4));
      write_desc(pair[i], 8, make_desc(128, 512, 4));
      write_const(pair[i], 1, 32'hFFFF_FFFF);
      write_uop(pair[i], 0, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_ALL, 0, 2, 1, 0, 8'h0F));
      write_ingress(pair[i], 0);
      release_lock(pair[i]);
      arm_kernel(pair[i], 0);
    end

    phase("streaming one full batch to each");
    tx_credit_cap = 64;
    rx_measure_start();
    tx_measure_start();
    for (int i = 0; i < 2; i++) begin
      random_batch(attrs, 512, 4);
      batch[i] = send_batch(pair[i], attrs);
      result[i] = predict_kernel(pair[i], 0, batch[i]);
    end
    wait_rx_sent(1);
    wait_rx_sent(2);
    window = rx_last_cycle - rx_first_cycle + 1;
    rx_rate = 100.0 * rx_halves / (2.0 * window);
    phase($sformatf("receive link: %0d halves in %0d cycles, %0.1f%% of 512 bits a cycle", rx_halves, window, rx_rate));
    if (rx_rate < 95.0)
      report_error($sformatf("receive link ran at %0.1f%% of 512 bits a cycle, expected at least 95%%", rx_rate));
    wait_egress(1);
    wait_egress(2);
    window = tx_last_cycle - tx_first_cycle + 1;
    tx_rate = 100.0 * tx_halves / (2.0 * window);
    phase($sformatf("transmit link: %0d halves in %0d cycles, %0d with both halves, %0.1f%% of 512 bits a cycle",
                    tx_halves, window, tx_full_beats, tx_rate));
    if (tx_rate < 95.0)
      report_error($sformatf("transmit link ran at %0.1f%% of 512 bits a cycle, expected at least 95%%", tx_rate));
    for (int i = 0; i < 2; i++) begin
      wait_kernels(pair[i], 1);
      check_kernel(pair[i], result[i], 1, GROUPS_USED, cycles);
    end

    // Two halves for one side
    phase("both halves to the west side (partitions 1 and 5)");
    program_workload_kernel(5, 32'h8000_0000);
    take_lock(1);
    write_desc(1, 0, make_desc(0, 128, 4));
    release_lock(1);
    take_lock(5);
    write_desc(5, 0, make_desc(0, 128, 4));
    release_lock(5);
    arm_kernel(1, 0);
    arm_kernel(5, 0);
    rx_mix_sides = 1;
    rx_gap_percent = 20;
    random_batch(attrs, 128, 4);
    batch[0] = send_batch(1, attrs);
    random_batch(attrs, 128, 4);
    batch[1] = send_batch(5, attrs);
    result[0] = predict_kernel(1, 0, batch[0]);
    result[1] = predict_kernel(5, 0, batch[1]);
    wait_kernels(1, 2);
    wait_kernels(5, 1);
    wait_egress(1);
    wait_egress(5);
    check_kernel(1, result[0], 1, GROUPS_USED, cycles);
    check_kernel(5, result[1], 1, GROUPS_USED, cycles);

    // One partition in both halves of a beat
    phase("both halves of each beat to partition 5");
    rx_pair_same = 1;
    arm_kernel(5, 0);
    random_batch(attrs, 128, 4);
    batch[1] = send_batch(5, attrs);
    result[1] = predict_kernel(5, 0, batch[1]);
    wait_kernels(5, 2);
    wait_egress(5);
    check_kernel(5, result[1], 1, GROUPS_USED, cycles);

    // 300 credits granted ahead of 256 full beats of results
    phase("transmit credit count saturates at 255");
    rx_pair_same = 0;
    rx_mix_sides = 0;
    rx_gap_percent = 0;
    tx_grant = 0;
    wait_cycles(20);
    tx_credit_cap = 400;
    tx_grant_budget = 300;
    tx_grant = 1;
    while (tx_grant_budget != 0)
      @(negedge core_clk);
    tx_grant = 0;
    if (tx_credits != 255)
      report_error($sformatf("bench holds %0d transmit credits after 300 grants, expected the ceiling of 255", tx_credits));
    tx_beats = 0;
    for (int i = 0; i < 2; i++) begin
      arm_kernel(pair[i], 0);
      random_batch(attrs, i == 0 ? 128 : 512, 4);
      batch[i] = send_batch(pair[i], attrs);
      result[i] = predict_kernel(pair[i], 0, batch[i]);
    end
    wait_kernels(1, 3);
    wait_kernels(2, 2);
    wait_cycles(600);
    if (tx_beats != 255)
      report_error($sformatf("%0d transmit beats sent on 300 grants, expected 255, the ceiling of the credit count", tx_beats));
    else
      phase($sformatf("255 beats sent, %0d halves wait for credit", expected_egress[1].size() + expected_egress[2].size()));
    if (expected_egress[1].size() + expected_egress[2].size() == 0)
      report_error("every result half left within 255 credits, so the ceiling was not reached");
    tx_credit_cap = 64;
    tx_grant_budget = -1;
    tx_grant = 1;
    wait_egress(1);
    wait_egress(2);
    for (int i = 0; i < 2; i++)
      check_kernel(pair[i], result[i], 0, GROUPS_USED, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // lock: program lock against a running kernel

  task automatic test_lock();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] value;
    int partition = 6;

    ring_ready_percent = 60;
    phase("writes without the lock");
    reg_write_refused(partition, REG_DESC + 2, make_desc(0, 10, 2), "no lock");
    reg_write_refused(partition, REG_CONST + 4, 32'h1111_2222, "no lock");
    reg_write_refused(partition, REG_UOP + 6, 32'h3333_4444, "no lock");
    reg_write_refused(partition, REG_UOP + 7, 32'h8000_0000, "no lock");
    reg_read_refused(partition, REG_UOP + 6, "no lock");
    reg_expect(partition, REG_DESC + 2, 0, 32'hFFFF_FFFF, "DESC2 after a refused write");
    reg_expect(partition, REG_CONST + 4, 0, 32'hFFFF_FFFF, "CONST4 after a refused write");

    phase("INGRESS is written without the lock");
    write_ingress(partition, 3);
    reg_expect(partition, REG_INGRESS, 3, 32'hF, "INGRESS written without the lock");
    write_ingress(partition, 0);

    phase("bad targets and addresses");
    reg_write_refused(partition, REG_ID, 32'hFFFF_FFFF, "read-only register");
    reg_write_refused(partition, REG_RESULT, 1, "read-only register");
    reg_read_refused(partition, 12'h0FF, "undecoded address");
    reg_read_refused(partition, 12'h180, "undecoded address");
    reg_read_refused(9, REG_ID, "target 9");
    reg_write_refused(15, REG_ID, 1, "target 15");
    reg_read_refused(TARGET_CLUSTER, 12'h005, "undecoded cluster address");
    reg_write_refused(TARGET_CLUSTER, REG_CLUSTER_ID, 1, "read-only cluster register");

    phase("programming under the lock");
    take_lock(partition);
    reg_expect(partition, REG_LOCK, 1, 32'h1, "LOCK taken");
    reg_expect(partition, REG_STATUS, 32'h2, 32'h3, "STATUS lock held");
    write_desc(partition, 0, make_desc(0, 680, 3));
    write_desc(partition, 8, make_desc(128, 512, 4));
    reg_write(partition, REG_DESC + 3, 32'hFF12_3450);
    model[partition].desc[3] = desc_readback(32'hFF12_3450);
    reg_expect(partition, REG_DESC + 3, 32'h0012_3450, 32'hFFFF_FFFF, "DESC3 reserved bits");
    write_desc(partition, 4, make_desc(0, 10, 0));
    write_desc(partition, 4, make_desc(0, 10, 9));
    write_desc(partition, 4, make_desc(128, 2049, 1));
    reg_expect(partition, REG_DESC + 4, 0, 32'hFFFF_FFFF, "DESC4 after refused writes");
    write_const(partition, 0, 32'h8000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    for (int i = 0; i < 11; i++)
      write_uop(partition, 10 + i, make_uop(0, 0, 0, 1, i == 3, i % 4, 0, i % 3, FOP_BELOW, 0, (i + 1) % 3, 1, 0, 8'h00));
    write_uop(partition, 21, make_uop(1, 1, 1, 1, 0, 0, 8, 1, FOP_AT_OR_ABOVE, 0, 2, 1, 0, 8'b0000_1100));
    reg_expect(partition, REG_UOP + 2 * 21, model[partition].uop[21][31:0], 32'hFFFF_FFFF, "UOP21 low word");
    reg_expect(partition, REG_UOP + 2 * 21 + 1, model[partition].uop[21][63:32], 32'hFFFF_FFFF, "UOP21 high word");
    write_ingress(partition, 0);
    reg_write_refused(partition, REG_KERNEL, 10, "lock held");
    release_lock(partition);
    reg_expect(partition, REG_LOCK, 0, 32'h1, "LOCK released");

    phase("lock refused while a kernel is armed");
    arm_kernel(partition, 10);
    reg_write_refused(partition, REG_LOCK, 1, "kernel armed");
    reg_write_refused(partition, REG_KERNEL, 10, "kernel armed");
    random_batch(attrs, 680, 3);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 10, batch);

    phase("writes during the twelve-pass kernel");
    do
      reg_read(partition, REG_STATUS, value);
    while (rx_queue[partition].size() > 0 || value[STATUS_BATCH_HELD] !== 1'b1);
    reg_expect(partition, REG_STATUS, 32'h1, 32'h3, "STATUS busy without lock");
    reg_write_refused(partition, REG_UOP + 20, 32'h5555_5555, "kernel running");
    reg_write_refused(partition, REG_UOP + 21, 32'h5555_5555, "kernel running");
    reg_write_refused(partition, REG_DESC, make_desc(0, 4, 4), "kernel running");
    reg_write_refused(partition, REG_CONST, 32'h0, "kernel running");
    reg_write_refused(partition, REG_LOCK, 1, "kernel running");
    reg_write_refused(partition, REG_KERNEL, 10, "kernel running");
    reg_read_refused(partition, REG_UOP + 20, "kernel running");
    reg_expect(partition, REG_KERNEL, 0, 32'hFFFF, "KERNEL count while running");
    write_ingress(partition, 9);
    reg_expect(partition, REG_INGRESS, 9, 32'hF, "INGRESS written while the kernel runs");
    write_ingress(partition, 0);
    wait_kernels(partition, 1);
    wait_egress(partition);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    phase("writes succeed under the lock after the kernel");
    take_lock(partition);

    // Write every descriptor and constant, then read them all, so each register holds only its own write
    for (int i = 0; i < 16; i++)
      write_desc(partition, i, make_desc(4 * i, 17 + 3 * i, 1 + i % 8));
    for (int i = 0; i < 8; i++)
      write_const(partition, i, 32'h0101_0101 * (i + 1) ^ 32'h8000_0000);
    for (int i = 0; i < 16; i++)
      reg_expect(partition, REG_DESC + i, model[partition].desc[i], 32'hFFFF_FFFF, $sformatf("DESC%0d after writes to every descriptor", i));
    for (int i = 0; i < 8; i++)
      reg_expect(partition, REG_CONST + i, model[partition].constant[i], 32'hFFFF_FFFF, $sformatf("CONST%0d after writes to every constant", i));
    write_desc(partition, 0, make_desc(0, 680, 3));
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_const(partition, 1, 32'hFFFF_FFFF);

    write_uop(partition, 10, make_uop(1, 1, 0, 1, 0, 0, 0, 0, FOP_AT_OR_ABOVE, 0, 2, 1, 0, 8'h00));
    write_const(partition, 0, 32'h2000_0000);
    reg_expect(partition, REG_UOP + 20, model[partition].uop[10][31:0], 32'hFFFF_FFFF, "UOP10 low word");
    reg_expect(partition, REG_UOP + 21, model[partition].uop[10][63:32], 32'hFFFF_FFFF, "UOP10 high word");
    reg_write_refused(partition, REG_KERNEL, 10, "lock held");
    release_lock(partition);
    random_batch(attrs, 680, 3);
    run_single(partition, 10, attrs, 1, result, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // oversize: oversized and short batches, refused descriptors, kernel errors

  task automatic test_oversize();
    attribute_t attrs[$];
    spu_batch batch;
    spu_batch oversized;
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 0;
    half_beat_t held_halves[$];

    phase("result 1 held in rows 128 and up");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 256, 4));
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_desc(partition, 1, make_desc(64, 256, 4));
    write_desc(partition, 10, make_desc(200, 20, 4));
    write_const(partition, 0, 32'h8000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_ALL, 0, 1, 1, 0, 8'h0F));
    write_uop(partition, 1, make_uop(1, 1, 1, 1, 0, 1, 8, 2, FOP_BELOW, 0, 3, 1, 0, 8'b0000_0111));
    write_uop(partition, 2, make_uop(1, 1, 1, 0, 0, 0, 10, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
    write_uop(partition, 3, make_uop(0, 0, 1, 1, 0, 0, 8, 1, FOP_BELOW, 0, 0, 1, 0, 8'b0000_0011));
    write_uop(partition, 4, make_uop(1, 1, 1, 1, 0, 1, 8, 0, FOP_ALL, 0, 1, 1, 0, 8'h0F));
    write_uop(partition, 5, make_uop(1, 1, 0, 1, 0, 0, 0, 3, FOP_BELOW, 0, 4, 1, 0, 8'h00));
    write_uop(partition, 6, make_uop(1, 1, 1, 0, 0, 0, 0, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
    write_uop(partition, 7, make_uop(1, 1, 1, 0, 0, 0, 8, 7, FOP_ALL, 0, 6, 0, 0, 8'h0F));
    write_ingress(partition, 0);
    release_lock(partition);
    arm_kernel(partition, 0);
    random_batch(attrs, 256, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 0, batch);
    wait_kernels(partition, 1);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    phase("oversized batch at row 64: 160 beats for a 128-beat descriptor");
    take_lock(partition);
    write_ingress(partition, 1);
    release_lock(partition);
    random_batch(attrs, 320, 4);
    oversized = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(50);
    reg_expect(partition, REG_STATUS, 32'h38, 32'h38, "STATUS in_overflow with batch and result held");
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd256, 16'd1}, 32'h0FFF_000F, "INGRESS of the oversized batch");
    tx_grant = 1;
    wait_egress(partition);
    phase("result 1 arrived intact");
    arm_kernel(partition, 1);
    result = predict_kernel(partition, 1, oversized);
    wait_kernels(partition, 2);
    wait_egress(partition);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    phase("descriptors past the end of their area are refused");
    take_lock(partition);
    write_desc(partition, 2, make_desc(0, 520, 4));
    write_desc(partition, 2, make_desc(64, 300, 4));
    write_desc(partition, 2, make_desc(200, 512, 4));
    write_desc(partition, 2, make_desc(0, 512, 4));
    write_ingress(partition, 2);
    release_lock(partition);
    reg_expect(partition, REG_DESC + 2, make_desc(0, 512, 4), 32'hFFFF_FFFF, "DESC2 after refused writes");
    reg_write(partition, REG_CLEAR, 0);
    reg_expect(partition, REG_STATUS, 32'h20, 32'h20, "STATUS in_overflow kept by a CLEAR write without bit 0");
    clear_flags(partition);
    reg_expect(partition, REG_STATUS, 0, 32'hE0, "STATUS after CLEAR");

    phase("short batch and an output overflow");
    arm_kernel(partition, 2);
    random_batch(attrs, 200, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 2, batch);
    wait_kernels(partition, 3);
    wait_egress(partition);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd200, 16'd2}, 32'h0FFF_000F, "INGRESS of the short batch");

    phase("batch through an output-area descriptor is dropped");
    clear_flags(partition);
    take_lock(partition);
    write_ingress(partition, 8);
    release_lock(partition);
    random_batch(attrs, 40, 4);
    batch = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(50);
    reg_expect(partition, REG_STATUS, 32'h20, 32'hF8, "STATUS after a dropped batch");

    phase("second projecting micro-op and an attribute beyond A stop the kernel");
    clear_flags(partition);
    take_lock(partition);
    write_ingress(partition, 0);
    release_lock(partition);
    arm_kernel(partition, 3);
    random_batch(attrs, 256, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 3, batch);
    wait_kernels(partition, 4);
    wait_egress(partition);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    clear_flags(partition);
    arm_kernel(partition, 5);
    random_batch(attrs, 256, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 5, batch);
    wait_kernels(partition, 5);
    wait_egress(partition);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    if (!result.kernel_error)
      report_error("model: expected the kernel at micro-op 5 to be refused");

    phase("projection into an input-area descriptor stops the kernel");
    clear_flags(partition);
    arm_kernel(partition, 6);
    random_batch(attrs, 32, 4);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, 6, batch);
    wait_kernels(partition, 6);
    wait_cycles(100);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);

    phase("INGRESS written while a batch arrives takes effect at the next batch");
    clear_flags(partition);
    random_batch(attrs, 320, 4);
    batch = send_batch(partition, attrs);
    repeat (140)
      held_halves.push_front(rx_queue[partition].pop_back());
    wait_rx_sent(partition);
    write_ingress(partition, 2);
    foreach (held_halves[i])
      rx_queue[partition].push_back(held_halves[i]);
    wait_rx_sent(partition);
    wait_cycles(50);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd256, 16'd2}, 32'h0FFF_000F, "INGRESS after a mid-batch write");
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch);
    wait_kernels(partition, 7);
    wait_egress(partition);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    phase("unused attribute indices beyond A refuse nothing");
    take_lock(partition);
    write_desc(partition, 2, make_desc(0, 64, 4));
    release_lock(partition);
    random_batch(attrs, 64, 4);
    run_single(partition, 7, attrs, 1, result, cycles);
    if (result.kernel_error)
      report_error("model: expected the kernel at micro-op 7 to run");
  endtask

  // A beat that goes first in a whole-row pass costs the kernel one read cycle
  function automatic void check_yield(input bit [31:0] cycles, input int unsigned reads, input int unsigned beats, input string what);
    if (cycles > reads + beats + FILL_LIMIT)
      report_error($sformatf("CYCLES %0d with %s first, above %0d reads + %0d beats + %0d fill", cycles, what, reads, beats, FILL_LIMIT));
    else
      phase($sformatf("CYCLES %0d for %0d reads with %s first", cycles, reads, what));
  endfunction

  // ---------------------------------------------------------------------------
  // alternate: two batches in the input area, ingress and egress first in whole-row passes

  task automatic test_alternate();
    attribute_t attrs[$];
    spu_batch batch[7];
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] count;
    bit drained;
    longint unsigned taken_cycles;
    longint unsigned sent_before;
    longint unsigned start;
    longint unsigned halves_taken;
    spu_batch first_batch[8];
    spu_batch second_batch[8];
    int partition = 5;

    // Filter and aggregate on separate attributes only where two of four fit the lanes in a whole row
    phase("programming partition 5: input descriptors at rows 0, 64 and 48");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 256, 4));
    write_desc(partition, 1, make_desc(64, 256, 4));
    write_desc(partition, 2, make_desc(48, 256, 4));
    write_desc(partition, 8, make_desc(128, 256, 4));
    write_const(partition, 0, 32'h8000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_const(partition, 2, 32'h0000_0007);
    for (int i = 0; i < 8; i++) begin
      int unsigned filter_attr;
      filter_attr = whole_row_attrs(4) >= 2 ? i % 2 : 2 + i % 2;
      write_uop(partition, i, make_uop(i == 7, 0, 0, 1, 0, i % 4, 0, filter_attr, FOP_BELOW, 0, 2 + i % 2, 1, 2, 8'h00));
    end
    write_uop(partition, 8, make_uop(1, 0, 1, 1, 0, 0, 8, 0, FOP_ALL, 0, 1, 1, 0, 8'h0F));
    release_lock(partition);

    // Rows outside the held batch take a second batch
    phase("second batch at rows 64 to 127 while the first is held and no kernel is armed");
    write_ingress(partition, 0);
    random_batch(attrs, 256, 4);
    batch[0] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(40);
    reg_expect(partition, REG_STATUS, 32'h8, 32'hB, "STATUS first batch held, no kernel, no lock");
    write_ingress(partition, 1);
    random_batch(attrs, 256, 4);
    batch[1] = send_batch(partition, attrs);
    if (batch[1].shares_rows(batch[0]))
      report_error("model: the two batches share rows");
    wait_rx_drained(partition, 1500, drained, taken_cycles);
    if (!drained)
      report_error($sformatf("second batch to rows outside the held batch: %0d halves still unsent after %0d cycles",
                             rx_queue[partition].size(), taken_cycles));
    else
      phase($sformatf("second batch taken in %0d cycles", taken_cycles));
    wait_rx_sent(partition);
    wait_cycles(40);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd256, 16'd1}, 32'h0FFF_000F, "INGRESS tuples of the second batch");

    phase("kernels run on the first batch, then on the second");
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[0]);
    foreach (result.whole_row[i])
      if (!result.whole_row[i])
        fatal($sformatf("model: pass %0d of the alternate kernel does not read whole rows at %0d lanes", i, lanes));
    wait_kernels(partition, 1);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);
    reg_expect(partition, REG_STATUS, 32'h8, 32'h9, "STATUS second batch held after the first kernel");
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[1]);
    wait_kernels(partition, 2);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    // Ingress goes first in a whole-row pass
    phase("ingress of a second batch while a whole-row kernel runs");
    write_ingress(partition, 0);
    random_batch(attrs, 256, 4);
    batch[2] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(40);
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[2]);
    write_ingress(partition, 1);
    random_batch(attrs, 256, 4);
    batch[3] = send_batch(partition, attrs);
    wait_rx_drained(partition, 400, drained, taken_cycles);
    reg_read(partition, REG_KERNEL, count);
    if (!drained)
      report_error($sformatf("ingress during whole-row passes: %0d halves still unsent after %0d cycles, expected one beat a cycle",
                             rx_queue[partition].size(), taken_cycles));
    else if (count[15:0] != 2)
      report_error($sformatf("ingress during whole-row passes: the 512-read kernel ended before the batch was taken (%0d cycles)",
                             taken_cycles));
    else
      phase($sformatf("128 beats taken in %0d cycles while the kernel read whole rows", taken_cycles));
    wait_kernels(partition, 3);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    check_yield(cycles, result.total_reads(), 128, "ingress");

    // Egress goes first in a whole-row pass
    phase("result held for egress, then sent while a whole-row kernel runs");
    tx_grant = 0;
    arm_kernel(partition, 8);
    result = predict_kernel(partition, 8, batch[3]);
    wait_kernels(partition, 4);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);
    write_ingress(partition, 0);
    random_batch(attrs, 256, 4);
    batch[4] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(40);
    reg_expect(partition, REG_STATUS, 32'h18, 32'h19, "STATUS batch and result held");
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[4]);
    tx_measure_start();
    tx_grant = 1;
    start = core_cycle;
    while (expected_egress[partition].size() > 0 && core_cycle - start < 400)
      @(negedge core_clk);
    taken_cycles = core_cycle - start;
    reg_read(partition, REG_KERNEL, count);
    if (expected_egress[partition].size() > 0)
      report_error($sformatf("egress during whole-row passes: %0d beats still unsent after %0d cycles, expected one beat a cycle",
                             expected_egress[partition].size(), taken_cycles));
    else if (count[15:0] != 4)
      report_error($sformatf("egress during whole-row passes: the 512-read kernel ended before the result was sent (%0d cycles)",
                             taken_cycles));
    else
      phase($sformatf("128 result beats sent in %0d cycles while the kernel read whole rows", taken_cycles));
    wait_egress(partition);
    wait_kernels(partition, 5);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    check_yield(cycles, result.total_reads(), 128, "egress");

    // Rows of the held batch stop a second batch until its kernel ends
    phase("second batch at rows 48 to 111 waits for the held batch at rows 0 to 63");
    write_ingress(partition, 0);
    random_batch(attrs, 256, 4);
    batch[5] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(40);
    write_ingress(partition, 2);
    random_batch(attrs, 256, 4);
    sent_before = rx_sent_to[partition];
    batch[6] = send_batch(partition, attrs);
    if (!batch[6].shares_rows(batch[5]))
      report_error("model: the two batches share no rows");
    wait_cycles(600);
    if (rx_sent_to[partition] - sent_before > 24)
      report_error($sformatf("%0d halves of a batch taken into rows of the held batch with no kernel armed",
                             rx_sent_to[partition] - sent_before));
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[5]);
    wait_cycles(200);
    halves_taken = rx_sent_to[partition] - sent_before;
    reg_read(partition, REG_KERNEL, count);
    if (count[15:0] == 5 && halves_taken > 24)
      report_error($sformatf("%0d halves of a batch taken into rows of the held batch while its kernel runs", halves_taken));
    wait_kernels(partition, 6);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);
    wait_rx_sent(partition);
    wait_cycles(40);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd256, 16'd2}, 32'h0FFF_000F, "INGRESS tuples of the batch at row 48");
    arm_kernel(partition, 0);
    result = predict_kernel(partition, 0, batch[6]);
    wait_kernels(partition, 7);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);

    // Every copy takes the base and tuple count of a second held batch, which is shorter than the first and whose
    // kernel is armed only once it is held, and then of a third batch back at row 0, whose kernel is armed before
    // it arrives. The projected results show both, so no register is read.
    phase("every partition: batches at rows 0 and 64, then at row 0 again, each shorter, a projecting kernel on each");
    for (int p = 0; p < 8; p++) begin
      take_lock(p);
      write_desc(p, 3, make_desc(0, 256, 4));
      write_desc(p, 4, make_desc(64, 200, 4));
      write_desc(p, 9, make_desc(128, 256, 4));
      write_uop(p, 20, make_uop(1, 1, 1, 0, 0, 0, 9, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
      write_ingress(p, 3);
      release_lock(p);
      random_batch(attrs, 256, 4);
      sent_before = rx_sent_to[p];
      first_batch[p] = send_batch(p, attrs);

      // Switch INGRESS only once the first beat is on its way, since a batch takes the descriptor of its first beat
      while (rx_sent_to[p] == sent_before)
        @(negedge core_clk);
      write_ingress(p, 4);
      random_batch(attrs, 200, 4);
      second_batch[p] = send_batch(p, attrs);
    end
    for (int p = 0; p < 8; p++)
      wait_rx_sent(p);
    wait_cycles(40);
    for (int p = 0; p < 8; p++) begin
      arm_kernel(p, 20);
      void'(predict_kernel(p, 20, first_batch[p]));
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + 1);
      arm_kernel(p, 20);
      void'(predict_kernel(p, 20, second_batch[p]));
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + 1);
      write_ingress(p, 3);
      arm_kernel(p, 20);
      random_batch(attrs, 120, 4);
      void'(predict_kernel(p, 20, send_batch(p, attrs)));
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, kernels_done[p] + 1);
      wait_egress(p);
    end
    phase("three results received from every partition");

    // Group sums over two runs with known values
    phase("partition 5: a standing kernel of two runs whose batches sum to 10 and 5");
    take_lock(partition);
    write_desc(partition, 5, make_desc(0, 10, 1));
    write_desc(partition, 6, make_desc(64, 5, 1));
    write_desc(partition, 7, make_desc(0, 64, 4));
    write_desc(partition, 10, make_desc(64, 64, 4));
    write_const(partition, 3, 32'h0000_0000);
    write_uop(partition, 60, make_uop(1, 1, 0, 1, 0, 2, 0, 0, FOP_ALL, 0, 0, 1, 3, 8'h00));
    write_uop(partition, 61, make_uop(1, 1, 1, 0, 0, 0, 8, 0, FOP_ALL, 0, 0, 0, 0, 8'h0F));
    write_ingress_pair(partition, 5, 6);
    release_lock(partition);
    start = kernels_done[partition];
    arm_runs(partition, 60, 1);
    attrs = '{10{32'd1}};
    result = predict_kernel(partition, 60, send_batch(partition, attrs), 1);
    wait_kernels(partition, start + 1);
    reg_expect(partition, REG_GROUP + 4, 10, 32'hFFFF_FFFF, "GROUP2 after a run that sums 10");
    attrs = '{5{32'd1}};
    result = predict_kernel(partition, 60, send_batch(partition, attrs), 0);
    wait_kernels(partition, start + 2);
    reg_expect(partition, REG_GROUP + 4, 15, 32'hFFFF_FFFF, "GROUP2 after runs that sum 10 and 5");
    reg_expect(partition, REG_GROUP + 5, 0, 32'hFFFF_FFFF, "GROUP2 high word after runs that sum 10 and 5");
    if (result.group[2] != 15)
      report_error($sformatf("model: GROUP2 %0d after runs that sum 10 and 5", result.group[2]));

    // A third batch waits until the run on the held batch ends, whatever INGRESS names
    for (int round = 0; round < 2; round++) begin
      longint unsigned port_beats;
      phase(round == 0 ? "third batch through D0 at the waiting batch's rows, the alternate bit clear"
                       : "third batch after an INGRESS write between batches, back at D0 over the held batch's rows");
      start = kernels_done[partition];
      if (round == 0)
        write_ingress(partition, 7);
      else
        write_ingress_pair(partition, 7, 10);
      random_batch(attrs, 64, 4);
      batch[0] = send_batch(partition, attrs);
      wait_rx_sent(partition);
      wait_cycles(40);
      if (round == 0)
        write_ingress(partition, 10);
      random_batch(attrs, 64, 4);
      sent_before = rx_sent_to[partition];
      batch[1] = send_batch(partition, attrs);
      while (rx_sent_to[partition] == sent_before)
        @(negedge core_clk);
      if (round == 1)
        write_ingress_pair(partition, 7, 10);
      wait_rx_sent(partition);
      wait_cycles(40);
      port_beats = spu_port_record::in_beats[partition];
      random_batch(attrs, 64, 4);
      batch[2] = send_batch(partition, attrs);
      wait_cycles(400);
      // The registered in_ready lets the third batch's first beat into the port registers
      if (port_checked() && spu_port_record::in_beats[partition] > port_beats + 1)
        report_error($sformatf("partition 5 took %0d beats of a third batch while a held and a waiting batch were present",
                               spu_port_record::in_beats[partition] - port_beats));
      else if (port_checked())
        phase($sformatf("%0d beat of the third batch held at the port while a held and a waiting batch were present",
                        spu_port_record::in_beats[partition] - port_beats));
      arm_runs(partition, 61, 2);
      for (int i = 0; i < 3; i++)
        result = predict_kernel(partition, 61, batch[i], i == 0);
      wait_kernels(partition, start + 3);
      wait_egress(partition);
      check_kernel(partition, result, 0, GROUPS_NONE, cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: transmit credits held in mid-result, ingress held behind owned rows

  task automatic test_backpressure();
    attribute_t attrs[$];
    spu_batch batch[8][2];
    spu_kernel_result result[8][2];
    bit [31:0] cycles;
    longint unsigned in_before[8];
    longint unsigned out_before[8];
    longint unsigned beats_expected[8];
    longint unsigned halves_before[8];
    int unsigned tx_before[8];
    int unsigned start[8];

    // Odd partitions take three-attribute tuples
    phase("programming every partition with a filtering projection, two batches each to the same rows");
    for (int p = 0; p < 8; p++) begin
      take_lock(p);
      write_desc(p, 0, make_desc(0, 128, 4 - p % 2));
      write_desc(p, 8, make_desc(128, 128, 4));
      write_const(p, 0, 32'hFFFF_FFFF - 32'h0800_0000 * p);
      write_const(p, 1, 32'hFFFF_FFFF);
      write_uop(p, 0, make_uop(1, 1, 1, 1, 0, p % 4, 8, p % 3, FOP_BELOW, 0, 2 - p % 3, 1, 0, 8'h0F >> (p % 3)));
      write_ingress(p, 0);
      release_lock(p);
      tx_before[p] = tx_partition_times[p].size();
      in_before[p] = spu_port_record::in_beats[p];
      out_before[p] = spu_port_record::out_beats[p];
      halves_before[p] = rx_sent_to[p];
      start[p] = kernels_done[p];
      beats_expected[p] = 0;
    end

    // Short bursts of credit, long holds, and at most four credits held by the cluster
    phase("transmit credits in bursts of 6 to 30 cycles between holds of 120 to 320 cycles");
    tx_credit_cap = 4;
    tx_bursts = 1;
    for (int p = 0; p < 8; p++) begin
      arm_kernel(p, 0);
      for (int i = 0; i < 2; i++) begin
        random_batch(attrs, 128, 4 - p % 2);
        batch[p][i] = send_batch(p, attrs);
      end
      result[p][0] = predict_kernel(p, 0, batch[p][0]);
      beats_expected[p] += expected_egress[p].size();
    end

    // The second kernel starts while the first result is still held back
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, start[p] + 1);
      check_kernel(p, result[p][0], 0, GROUPS_USED, cycles);
      arm_kernel(p, 0);
      beats_expected[p] -= expected_egress[p].size();
      result[p][1] = predict_kernel(p, 0, batch[p][1]);
      beats_expected[p] += expected_egress[p].size();
    end
    for (int p = 0; p < 8; p++) begin
      wait_kernels(p, start[p] + 2);
      wait_egress(p, 40000);
      check_kernel(p, result[p][1], 0, GROUPS_USED, cycles);
    end
    tx_bursts = 0;
    wait_cycles(20);

    // Hold in mid-result at the host: the longest gap between two beats of one result
    for (int p = 0; p < 8; p++) begin
      real longest;
      longest = 0.0;
      for (int i = tx_before[p] + 1; i < tx_partition_times[p].size(); i++)
        if (!tx_partition_last[p][i - 1] && tx_partition_times[p][i] - tx_partition_times[p][i - 1] > longest)
          longest = tx_partition_times[p][i] - tx_partition_times[p][i - 1];
      if (longest / core_period < 100.0)
        report_error($sformatf("partition %0d: longest hold in mid-result %0.0f cycles at the host, expected 100 or more",
                               p, longest / core_period));
      else
        phase($sformatf("partition %0d: %0d result beats, longest hold in mid-result %0.0f cycles at the host",
                        p, tx_partition_times[p].size() - tx_before[p], longest / core_period));
    end

    // Every beat crossed each partition port once
    for (int p = 0; p < 8; p++) begin
      if (!port_checked())
        break;
      if (spu_port_record::in_beats[p] - in_before[p] != rx_sent_to[p] - halves_before[p])
        report_error($sformatf("partition %0d took %0d ingress beats, the host sent %0d halves", p,
                               spu_port_record::in_beats[p] - in_before[p], rx_sent_to[p] - halves_before[p]));
      if (spu_port_record::out_beats[p] - out_before[p] != beats_expected[p])
        report_error($sformatf("partition %0d sent %0d egress beats, expected %0d", p,
                               spu_port_record::out_beats[p] - out_before[p], beats_expected[p]));
      if (spu_port_record::out_ready_low_longest[p] < 100)
        report_error($sformatf("partition %0d: out_ready low for at most %0d cycles in mid-result, expected a hold of 100 or more",
                               p, spu_port_record::out_ready_low_longest[p]));
      phase($sformatf("partition %0d: %0d egress beats, out_ready low %0d cycles in mid-result, longest %0d; in_ready low in mid-batch for up to %0d cycles",
                      p, spu_port_record::out_beats[p] - out_before[p], spu_port_record::out_ready_low_cycles[p],
                      spu_port_record::out_ready_low_longest[p], spu_port_record::in_ready_low_longest[p]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // standing: one KERNEL write for several runs

  task automatic expect_kernel(input int partition, input int unsigned runs_to_come, input int unsigned finished, input string what);
    reg_expect(partition, REG_KERNEL, {runs_to_come[15:0], finished[15:0]}, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_standing();
    attribute_t attrs[$];
    spu_batch batch[5];
    spu_kernel_result result[5];
    bit [31:0] cycles;
    int partition = 2;
    int unsigned done;
    int unsigned tuples[5] = '{128, 96, 128, 96, 128};
    int unsigned widths[5] = '{4, 3, 4, 3, 4};

    phase("programming partition 2: an aggregate pass and a projecting pass, batches alternating between rows 0 and 64");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 128, 4));
    write_desc(partition, 1, make_desc(64, 96, 3));
    write_desc(partition, 8, make_desc(128, 512, 4));
    write_const(partition, 0, 32'h9000_0000);
    write_const(partition, 1, 32'h00FF_FFFF);
    write_const(partition, 2, 32'h0000_0011);
    write_uop(partition, 30, make_uop(0, 0, 0, 1, 0, 1, 0, 0, FOP_ALL, 0, 2, 1, 2, 8'h00));
    write_uop(partition, 31, make_uop(1, 1, 1, 1, 0, 2, 8, 1, FOP_BELOW, 0, 2, 1, 0, 8'b0000_1101));
    write_ingress_pair(partition, 0, 1);
    release_lock(partition);
    done = kernels_done[partition];

    phase("four runs armed by one KERNEL write");
    arm_runs(partition, 30, 3);
    expect_kernel(partition, 3, done, "KERNEL after arming four runs");
    reg_expect(partition, REG_STATUS, 32'h1, 32'h19, "STATUS armed without a batch");

    // Runs 0 and 1 one batch at a time, each checked before the next batch is sent
    for (int run = 0; run < 2; run++) begin
      random_batch(attrs, tuples[run], widths[run]);
      batch[run] = send_batch(partition, attrs);
      result[run] = predict_kernel(partition, 30, batch[run], run == 0);
      wait_kernels(partition, done + run + 1);
      wait_egress(partition);
      check_kernel(partition, result[run], 1, GROUPS_ALL, cycles);
      expect_kernel(partition, 2 - run, done + run + 1, $sformatf("KERNEL after run %0d", run));
      reg_expect(partition, REG_STATUS, 32'h1, 32'h19, $sformatf("STATUS armed again after run %0d", run));
      reg_expect(partition, REG_INGRESS, {4'd0, tuples[run][11:0], 16'h0110}, 32'h0FFF_01FF,
                 $sformatf("INGRESS tuples of batch %0d through D%0d", run, run % 2));
    end

    phase("runs 2 and 3 on two batches sent back to back");
    for (int run = 2; run < 4; run++) begin
      random_batch(attrs, tuples[run], widths[run]);
      batch[run] = send_batch(partition, attrs);
      result[run] = predict_kernel(partition, 30, batch[run], 0);
    end
    wait_kernels(partition, done + 4);
    wait_egress(partition);
    check_kernel(partition, result[3], 0, GROUPS_ALL, cycles);
    expect_kernel(partition, 0, done + 4, "KERNEL after the last run");
    reg_expect(partition, REG_STATUS, 32'h0, 32'h19, "STATUS idle after the last run");
    take_lock(partition);
    release_lock(partition);

    phase("a batch after the last run is held until a new kernel, whose first run clears the groups");
    random_batch(attrs, tuples[4], widths[4]);
    batch[4] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(300);
    expect_kernel(partition, 0, done + 4, "KERNEL with a batch held after the last run");
    reg_expect(partition, REG_STATUS, 32'h8, 32'h19, "STATUS batch held, no kernel");
    arm_kernel(partition, 30);
    result[4] = predict_kernel(partition, 30, batch[4], 1);
    wait_kernels(partition, done + 5);
    wait_egress(partition);
    check_kernel(partition, result[4], 1, GROUPS_ALL, cycles);

    // A refused micro-op ends the run and the kernel with it
    partition = 7;
    phase("partition 7: a refused micro-op in run 1 of 4 stops the standing kernel");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 64, 4));
    write_desc(partition, 1, make_desc(64, 64, 2));
    write_desc(partition, 8, make_desc(128, 256, 4));
    write_const(partition, 0, 32'h6000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 3, 8, 3, FOP_BELOW, 0, 1, 1, 0, 8'b0000_0111));
    write_ingress_pair(partition, 0, 1);
    release_lock(partition);
    done = kernels_done[partition];
    arm_runs(partition, 0, 3);
    for (int run = 0; run < 3; run++) begin
      random_batch(attrs, 64, run == 1 ? 2 : 4);
      batch[run] = send_batch(partition, attrs);
    end
    result[0] = predict_kernel(partition, 0, batch[0], 1);
    result[1] = predict_kernel(partition, 0, batch[1], 0);
    if (!result[1].kernel_error)
      report_error("model: expected run 1 over two-attribute tuples to be refused");
    wait_kernels(partition, done + 2);
    wait_rx_sent(partition);
    wait_cycles(300);
    check_kernel(partition, result[1], 0, GROUPS_ALL, cycles);
    expect_kernel(partition, 0, done + 2, "KERNEL after a refused run");
    reg_expect(partition, REG_STATUS, 32'h88, 32'h89, "STATUS kernel_error, idle, third batch held");
    clear_flags(partition);
    arm_kernel(partition, 0);
    result[2] = predict_kernel(partition, 0, batch[2], 1);
    wait_kernels(partition, done + 3);
    wait_egress(partition);
    check_kernel(partition, result[2], 1, GROUPS_ALL, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // cancel: KERNEL cancel without a kernel, while armed, with the lock held, while running

  task automatic test_cancel();
    attribute_t attrs[$];
    spu_batch batch[3];
    spu_kernel_result result[3];
    bit [31:0] cycles;
    int partition = 3;
    int unsigned done;

    phase("programming partition 3: a twelve-pass kernel at micro-op 40 and a one-pass kernel at 52");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 256, 4));
    write_desc(partition, 1, make_desc(64, 256, 4));
    write_desc(partition, 8, make_desc(128, 256, 4));
    write_const(partition, 0, 32'h8000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++)
      write_uop(partition, 40 + i, make_uop(i == 11, i == 11, i == 11, 1, 0, i % 4, 8, i % 4, FOP_BELOW, 0, (i + 1) % 4, 1, 0,
                                            i == 11 ? 8'h0F : 8'h00));
    write_uop(partition, 52, make_uop(1, 1, 1, 1, 1, 3, 8, 0, FOP_ALL, 0, 0, 0, 0, 8'h03));
    write_ingress_pair(partition, 0, 1);
    release_lock(partition);
    done = kernels_done[partition];

    phase("cancel without a kernel does nothing");
    cancel_kernel(partition);
    expect_kernel(partition, 0, done, "KERNEL after a cancel without a kernel");
    reg_expect(partition, REG_STATUS, 32'h0, 32'h19, "STATUS idle after a cancel without a kernel");

    phase("cancel of a kernel armed without a batch drops it at once");
    arm_runs(partition, 52, 2);
    reg_expect(partition, REG_STATUS, 32'h1, 32'h19, "STATUS armed");
    cancel_kernel(partition);
    reg_expect(partition, REG_STATUS, 32'h0, 32'h19, "STATUS after cancelling an armed kernel");
    reg_expect(partition, REG_KERNEL, done, 32'hFFFF, "KERNEL finished count after cancelling an armed kernel");
    take_lock(partition);
    release_lock(partition);
    random_batch(attrs, 256, 4);
    batch[0] = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(300);
    reg_expect(partition, REG_KERNEL, done, 32'hFFFF, "KERNEL finished count with a batch held after the cancel");
    reg_expect(partition, REG_STATUS, 32'h8, 32'h19, "STATUS batch held, no kernel after the cancel");

    phase("cancel with the lock held is taken");
    take_lock(partition);
    cancel_kernel(partition);
    reg_write_refused(partition, REG_KERNEL, make_kernel(52), "lock held");
    release_lock(partition);

    phase("cancel during run 0 of five ends the kernel after that run");
    arm_runs(partition, 40, 4);
    result[0] = predict_kernel(partition, 40, batch[0], 1);
    random_batch(attrs, 256, 4);
    batch[1] = send_batch(partition, attrs);
    wait_cycles(100);
    reg_expect(partition, REG_STATUS, 32'h1, 32'h1, "STATUS running before the cancel");
    cancel_kernel(partition);
    reg_expect(partition, REG_KERNEL, done, 32'hFFFF, "KERNEL finished count while the cancelled run goes on");
    wait_kernels(partition, done + 1);
    wait_egress(partition);
    check_kernel(partition, result[0], 1, GROUPS_ALL, cycles);
    wait_rx_sent(partition);
    wait_cycles(300);
    reg_expect(partition, REG_KERNEL, done + 1, 32'hFFFF, "KERNEL finished count after a cancel during a run");
    reg_expect(partition, REG_STATUS, 32'h8, 32'h19, "STATUS idle, next batch held after a cancel during a run");

    // The other bits of a cancel are ignored, so it arms nothing
    phase("cancel between runs of a standing kernel, with the other KERNEL bits set");
    arm_runs(partition, 52, 3);
    result[1] = predict_kernel(partition, 52, batch[1], 1);
    wait_kernels(partition, done + 2);
    wait_egress(partition);
    reg_write(partition, REG_KERNEL, make_kernel(52, 9, 1) | 32'h7F00_00C0);
    reg_expect(partition, REG_STATUS, 32'h0, 32'h19, "STATUS after a cancel between runs");
    check_kernel(partition, result[1], 1, GROUPS_ALL, cycles);
    reg_expect(partition, REG_KERNEL, done + 2, 32'hFFFF, "KERNEL finished count after a cancel between runs");

    phase("a kernel armed after the cancels runs as usual");
    arm_kernel(partition, 52);
    random_batch(attrs, 256, 4);
    batch[2] = send_batch(partition, attrs);
    result[2] = predict_kernel(partition, 52, batch[2], 1);
    wait_kernels(partition, done + 3);
    wait_egress(partition);
    check_kernel(partition, result[2], 1, GROUPS_ALL, cycles);
    expect_kernel(partition, 0, done + 3, "KERNEL after the last kernel");
  endtask

  // ---------------------------------------------------------------------------
  // zero_fields: the new KERNEL and INGRESS fields at 0

  task automatic write_ingress_word(input int partition, input bit [31:0] word);
    reg_write(partition, REG_INGRESS, word);
    model[partition].write_ingress(word);
  endtask

  task automatic test_zero_fields();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 1;
    int unsigned done;

    phase("programming partition 1");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 64, 4));
    write_desc(partition, 1, make_desc(64, 32, 2));
    write_desc(partition, 8, make_desc(128, 256, 4));
    write_const(partition, 0, 32'hA000_0000);
    write_const(partition, 1, 32'hFFFF_FFFF);
    write_uop(partition, 0, make_uop(1, 1, 1, 1, 0, 0, 8, 0, FOP_BELOW, 0, 1, 1, 0, 8'h0F));
    release_lock(partition);
    done = kernels_done[partition];

    phase("INGRESS fields read back");
    write_ingress_word(partition, make_ingress(5, 9, 1));
    reg_expect(partition, REG_INGRESS, 32'h195, 32'h1FF, "INGRESS with every field set");
    write_ingress_word(partition, make_ingress(0, 1, 0));
    reg_expect(partition, REG_INGRESS, 32'h010, 32'h1FF, "INGRESS with D1 set and the alternate bit clear");

    phase("without the alternate bit every batch uses D0, and a KERNEL write with R = 0 runs once");
    for (int i = 0; i < 2; i++) begin
      arm_kernel(partition, 0);
      expect_kernel(partition, 0, done + i, "KERNEL armed with R = 0");
      random_batch(attrs, 64, 4);
      batch = send_batch(partition, attrs);
      if (batch.descriptor != 0)
        report_error("model: a batch without the alternate bit took D1");
      result = predict_kernel(partition, 0, batch);
      wait_kernels(partition, done + i + 1);
      wait_egress(partition);
      check_kernel(partition, result, 1, GROUPS_ALL, cycles);
      reg_expect(partition, REG_INGRESS, {4'd0, 12'd64, 16'h0010}, 32'h0FFF_01FF, "INGRESS tuples through D0");
      expect_kernel(partition, 0, done + i + 1, "KERNEL after its one run");
      reg_expect(partition, REG_STATUS, 32'h0, 32'h19, "STATUS idle after one run");
    end

    phase("a batch after a one-run kernel is held, and KERNEL bits 29:24 and 7:6 are ignored");
    random_batch(attrs, 64, 4);
    batch = send_batch(partition, attrs);
    wait_rx_sent(partition);
    wait_cycles(300);
    expect_kernel(partition, 0, done + 2, "KERNEL with a batch held after a one-run kernel");
    reg_expect(partition, REG_STATUS, 32'h8, 32'h19, "STATUS batch held, no kernel");
    reg_write(partition, REG_KERNEL, make_kernel(0) | 32'h3F00_00C0);
    result = predict_kernel(partition, 0, batch);
    wait_kernels(partition, done + 3);
    wait_egress(partition);
    check_kernel(partition, result, 1, GROUPS_ALL, cycles);
    expect_kernel(partition, 0, done + 3, "KERNEL after a write with ignored bits set");
  endtask

  // ---------------------------------------------------------------------------
  // pairs: batches alternating between two ingress descriptors

  task automatic test_pairs();
    attribute_t attrs[$];
    spu_batch batch[6];
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 6;
    int unsigned done;
    longint unsigned sent_before;

    phase("programming partition 6: D0 at row 0 with 100 four-attribute tuples, D1 at row 64 with 120 of three");
    take_lock(partition);
    write_desc(partition, 2, make_desc(0, 100, 4));
    write_desc(partition, 3, make_desc(64, 120, 3));
    write_desc(partition, 9, make_desc(128, 400, 4));
    write_const(partition, 0, 32'h3000_0000);
    write_const(partition, 1, 32'h0FFF_FFFF);
    write_uop(partition, 24, make_uop(1, 1, 1, 1, 0, 0, 9, 0, FOP_AT_OR_ABOVE, 0, 1, 1, 0, 8'h07));
    write_ingress_pair(partition, 2, 3);
    release_lock(partition);
    reg_expect(partition, REG_INGRESS, 32'h132, 32'h1FF, "INGRESS with the pair and the alternate bit");
    done = kernels_done[partition];

    phase("six batches back to back through a standing kernel of six runs armed with the share bit");
    arm_runs(partition, 24, 5, 1);
    for (int i = 0; i < 6; i++) begin
      random_batch(attrs, i % 2 ? 120 : 100, i % 2 ? 3 : 4);
      batch[i] = send_batch(partition, attrs);
      if (batch[i].descriptor != (i % 2 ? 3 : 2))
        report_error($sformatf("model: batch %0d took descriptor %0d", i, batch[i].descriptor));
      result = predict_kernel(partition, 24, batch[i], i == 0);
    end
    wait_kernels(partition, done + 6);
    wait_egress(partition);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd120, 16'h0132}, 32'h0FFF_01FF, "INGRESS tuples of the sixth batch, through D1");

    phase("a batch dropped through D1 counts in the order");
    write_ingress_pair(partition, 2, 15);
    arm_runs(partition, 24, 1);
    random_batch(attrs, 100, 4);
    batch[0] = send_batch(partition, attrs);
    random_batch(attrs, 16, 4);
    batch[1] = send_batch(partition, attrs);
    random_batch(attrs, 100, 4);
    batch[2] = send_batch(partition, attrs);
    if (!batch[1].dropped || batch[2].descriptor != 2)
      report_error("model: expected the second batch dropped and the third through D0");
    void'(predict_kernel(partition, 24, batch[0], 1));
    result = predict_kernel(partition, 24, batch[2], 0);
    wait_kernels(partition, done + 8);
    wait_egress(partition);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    clear_flags(partition);

    // Write INGRESS only once the batch's first beat is on its way, since a batch takes the descriptor of its first beat
    phase("an INGRESS write after a batch's first beat makes the next batch start again at D0");
    arm_runs(partition, 24, 1);
    write_ingress_pair(partition, 2, 3);
    random_batch(attrs, 100, 4);
    sent_before = rx_sent_to[partition];
    batch[0] = send_batch(partition, attrs);
    while (rx_sent_to[partition] == sent_before)
      @(negedge core_clk);
    write_ingress_pair(partition, 2, 3);
    random_batch(attrs, 100, 4);
    batch[1] = send_batch(partition, attrs);
    if (batch[1].descriptor != 2)
      report_error("model: the batch after an INGRESS write did not take D0");
    void'(predict_kernel(partition, 24, batch[0], 1));
    result = predict_kernel(partition, 24, batch[1], 0);
    wait_kernels(partition, done + 10);
    wait_egress(partition);
    check_kernel(partition, result, 0, GROUPS_ALL, cycles);
    reg_expect(partition, REG_INGRESS, {4'd0, 12'd100, 16'h0132}, 32'h0FFF_01FF, "INGRESS tuples of the batch through D0 again");
  endtask

  // Wait for a partition's expected egress beats, and report those that never come without ending the run
  task automatic wait_egress_or_report(input int partition, input int unsigned timeout_cycles);
    longint unsigned start;
    start = core_cycle;
    while (expected_egress[partition].size() > 0 && core_cycle - start < timeout_cycles)
      @(negedge core_clk);
    if (expected_egress[partition].size() > 0) begin
      report_error($sformatf("partition %0d: %0d egress beats still missing after %0d cycles", partition,
                             expected_egress[partition].size(), timeout_cycles));
      expected_egress[partition].delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // ingress_latch: a third batch keeps the descriptor it met when its first beat was taken

  task automatic test_ingress_latch();
    attribute_t attrs[$];
    spu_batch batch[3];
    spu_kernel_result result;
    int partition = 1;
    int unsigned done;
    longint unsigned port_beats;

    for (int round = 0; round < 2; round++) begin
      phase(round == 0 ? "partition 1: INGRESS rewritten while the first beat of a third batch waits"
                       : "partition 1: DESC0 rewritten under the lock while the first beat of a third batch waits");
      reg_expect(partition, REG_STATUS, 32'h0, 32'h1F, "STATUS idle before the batches");
      clear_flags(partition);
      take_lock(partition);
      write_desc(partition, 0, make_desc(0, 40, 2));
      write_desc(partition, 1, make_desc(64, 30, 2));
      write_desc(partition, 2, make_desc(20, 9, 2));
      write_desc(partition, 9, make_desc(128, 2048, 1));
      write_uop(partition, 0, make_uop(1, 0, 1, 1, 1, 0, 9, 0, FOP_ALL, 0, 0, 0, 0, 8'h01));
      release_lock(partition);
      write_ingress_pair(partition, 0, 1);
      done = kernels_done[partition];

      // Queue all three batches at once, so that the third follows the second without a gap and its first beat is
      // taken in the cycle after the second batch's last beat
      port_beats = spu_port_record::in_beats[partition];
      for (int i = 0; i < 3; i++) begin
        random_batch(attrs, i == 1 ? 30 : 40, 2);
        batch[i] = send_batch(partition, attrs);
      end
      if (batch[2].descriptor != 0 || batch[2].tuples != 40)
        report_error("model: expected the third batch through D0 with 40 tuples");
      wait_cycles(300);
      if (port_checked() && spu_port_record::in_beats[partition] != port_beats + 19)
        report_error($sformatf("partition 1 took %0d beats of three batches of 10, 8 and 10 beats, expected 19 with the third batch's first",
                               spu_port_record::in_beats[partition] - port_beats));
      else if (port_checked())
        phase("19 beats taken at the port, the third batch's first among them");
      reg_expect(partition, REG_STATUS, 32'h8, 32'h1F, "STATUS two batches held, no kernel");

      // Change what D0 names or holds only now, after the third batch's first beat was taken
      if (round == 0) begin
        write_ingress(partition, 2);
      end else begin
        take_lock(partition);
        write_desc(partition, 0, make_desc(20, 9, 2));
        release_lock(partition);
      end

      phase("three runs armed by one KERNEL write, the third result must hold 40 attributes of the old D0");
      tally_start(partition);
      for (int i = 0; i < 3; i++)
        result = predict_kernel(partition, 0, batch[i], i == 0);
      arm_runs(partition, 0, 2);
      wait_kernels(partition, done + 3);
      wait_egress_or_report(partition, 2000);
      tally_report(round == 0 ? "results after an INGRESS write behind a waiting first beat"
                              : "results after a DESC0 write behind a waiting first beat");
      reg_expect(partition, REG_RESULT, {16'd40, 16'd40}, 32'hFFFF_FFFF, "RESULT of the third run");
      reg_expect(partition, REG_STATUS, 32'h0, 32'hFF, "STATUS idle and without flags after three batches that fit their descriptors");
      reg_expect(partition, REG_INGRESS, {4'd0, 12'd40, 16'd0}, 32'h0FFF_0000, "INGRESS tuples of the third batch");
    end
  endtask

  // ---------------------------------------------------------------------------
  // last_row: results that end at row 255 stay intact until egress has sent them

  task automatic test_last_row();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    int partition = 2;
    int unsigned done;
    int unsigned first_rows[2] = '{224, 240};

    // Four 64-tuple batches of eight attributes fill rows 224 to 255, and 32-tuple ones rows 240 to 255
    foreach (first_rows[round]) begin
      int unsigned tuples;
      tuples = 2 * (256 - first_rows[round]);
      phase($sformatf("partition 2: four results of %0d attributes at rows %0d to 255, back to back through one KERNEL write",
                      8 * tuples, first_rows[round]));
      reg_expect(partition, REG_STATUS, 32'h0, 32'h1F, "STATUS idle before the batches");
      take_lock(partition);
      write_desc(partition, 0, make_desc(0, tuples, 8));
      write_desc(partition, 9, make_desc(first_rows[round], 16 * (256 - first_rows[round]), 1));
      write_uop(partition, 0, make_uop(1, 1, 1, 0, 0, 0, 9, 0, FOP_ALL, 0, 0, 0, 0, 8'hFF));
      release_lock(partition);
      write_ingress(partition, 0);
      done = kernels_done[partition];
      tally_start(partition);
      arm_runs(partition, 0, 3);
      for (int run = 0; run < 4; run++) begin
        random_batch(attrs, tuples, 8);
        batch = send_batch(partition, attrs);
        result = predict_kernel(partition, 0, batch, run == 0);
      end
      wait_kernels(partition, done + 4);
      wait_egress(partition);
      tally_report($sformatf("four results at rows %0d to 255", first_rows[round]));
      check_kernel(partition, result, 0, GROUPS_NONE, cycles);
    end
  endtask

  // ---------------------------------------------------------------------------
  // partial_word: the last partial word of a projecting pass that another pass follows

  // Values 0 to 7 with a few larger ones, from a fixed sequence so that every build and start sees the same batches
  function automatic void small_values(ref attribute_t attrs[$], input int unsigned count, ref bit [31:0] state);
    attrs.delete();
    for (int unsigned k = 0; k < count; k++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      attrs.push_back(state[31:28] == 4'hF ? {16'd0, state[23:8]} : {29'd0, state[27:25]});
    end
  endfunction

  localparam int PARTIAL_WORD_BATCHES = 4;
  localparam bit [31:0] PARTIAL_WORD_START = 32'd4;

  task automatic test_partial_word();
    attribute_t attrs[$];
    spu_batch batch;
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] state;
    int partition = 7;
    int unsigned done;

    phase($sformatf("partition 7: %0d batches of 384 small values, a projecting pass with a filter on attribute 0 != 2, then a filter pass",
                    PARTIAL_WORD_BATCHES));
    reg_expect(partition, REG_STATUS, 32'h0, 32'h1F, "STATUS idle before the batches");
    take_lock(partition);
    write_desc(partition, 0, make_desc(13, 384, 1));
    write_desc(partition, 9, make_desc(132, 384, 1));
    write_const(partition, 1, 2);
    write_uop(partition, 24, make_uop(0, 0, 1, 0, 0, 0, 9, 0, FOP_NOT_EQUAL, 1, 0, 0, 0, 8'h01));
    write_uop(partition, 25, make_uop(1, 0, 0, 0, 0, 0, 0, 0, FOP_BELOW, 1, 0, 0, 0, 8'h00));
    release_lock(partition);
    write_ingress(partition, 0);
    done = kernels_done[partition];

    // One standing kernel takes the batches in turn, and each result is checked word by word on egress
    tally_start(partition);
    arm_runs(partition, 24, PARTIAL_WORD_BATCHES - 1);
    state = PARTIAL_WORD_START;
    for (int run = 0; run < PARTIAL_WORD_BATCHES; run++) begin
      small_values(attrs, 384, state);
      batch = send_batch(partition, attrs);
      result = predict_kernel(partition, 24, batch, run == 0);
    end
    wait_kernels(partition, done + PARTIAL_WORD_BATCHES);
    wait_egress(partition);
    tally_report($sformatf("%0d results of a projecting pass followed by a filter pass", PARTIAL_WORD_BATCHES));
    check_kernel(partition, result, 0, GROUPS_NONE, cycles);
  endtask

  // ---------------------------------------------------------------------------
  // status_edge: STATUS read at every core cycle around the end of a run

  // The run over 128 five-attribute tuples ends 214 core cycles after its batch's first beat leaves the host at six
  // lanes. The sweep starts 15 cycles earlier and moves with the run's reads and its reduction of four groups a lane.
  localparam int STATUS_SWEEP_READS = 30;
  localparam int STATUS_FIRST_OFFSET = 199;

  // Aim each read 0.28 of a core cycle after a whole cycle from the batch, which puts partition 0's sample of the
  // request in the middle of a core cycle and keeps each step one cycle long
  localparam real STATUS_AIM_PHASE = 0.28;

  // Core clock period as the bench applies it, rounded to the time precision
  real core_step_ns = 0.0;

  task automatic measure_core_step();
    real first;
    @(posedge core_clk);
    first = $realtime;
    @(posedge core_clk);
    core_step_ns = $realtime - first;
  endtask

  // Send a batch and read STATUS so that the read samples the core a set number of core cycles after the batch's first
  // beat. The read is presented on a ring edge whose phase against the core clock lies within an eighth of a cycle of
  // the aim, so that each step of the offset moves the sample by exactly one core cycle.
  task automatic status_at_offset(input int partition, input int start, input attribute_t attrs[$], input int offset,
                                  output spu_kernel_result result, output bit [31:0] status);
    spu_batch batch;
    real ring_fall;
    real present;
    real send;
    real next_fall;
    real error_cycles;
    bit error;
    bit lost;

    @(negedge ring_clk);
    ring_fall = $realtime;
    next_fall = core_rise_time + core_step_ns / 2.0;
    present = 0.0;
    send = 0.0;
    for (int lead = 0; lead < 8; lead++) begin
      real ideal;
      present = ring_fall + ring_period * (ring_lead_cycles(offset) + lead);
      ideal = present + ring_period / 2.0 - (offset + STATUS_AIM_PHASE) * core_step_ns;
      error_cycles = (ideal - next_fall) / core_step_ns;
      error_cycles = error_cycles - $floor(error_cycles + 0.5);
      send = ideal - error_cycles * core_step_ns;
      if (error_cycles < 0.125 && error_cycles > -0.125)
        break;
    end

    // Queue the batch a quarter cycle before the core falling edge on which the host sends its first beat
    #(send - core_step_ns / 4.0 - $realtime);
    batch = send_batch(partition, attrs);
    result = predict_kernel(partition, start, batch);

    // Queue the read a nanosecond before the ring falling edge on which the bench presents it
    #(present - 1.0 - $realtime);
    ring_access(0, partition, REG_STATUS, 0, status, error, lost);
    if (error || lost)
      report_error($sformatf("read of STATUS at offset %0d refused (error %b, lost %b)", offset, error, lost));
  endtask

  function automatic int ring_lead_cycles(input int offset);
    return int'($ceil((offset + 4) * core_step_ns / ring_period)) + 1;
  endfunction

  task automatic test_status_edge();
    attribute_t attrs[$];
    spu_kernel_result result;
    bit [31:0] cycles;
    bit [31:0] status;
    int partition = 0;
    int unsigned done;
    int unsigned before_count;
    int unsigned after_count;
    int first_offset;
    bit [31:0] after_status;
    string what;

    phase("partition 0: a projecting micro-op at 21 and a filter and aggregate micro-op at 22 over 128 five-attribute tuples");
    reg_expect(partition, REG_STATUS, 32'h0, 32'h1F, "STATUS idle before the runs");
    take_lock(partition);
    write_desc(partition, 0, make_desc(0, 128, 5));
    write_desc(partition, 9, make_desc(128, 128, 5));
    write_const(partition, 1, 32'h8000_0000);
    write_uop(partition, 21, make_uop(1, 0, 1, 0, 0, 0, 9, 0, FOP_ALL, 0, 0, 0, 0, 8'h1F));
    write_uop(partition, 22, make_uop(1, 0, 0, 1, 0, 0, 0, 1, FOP_BELOW, 1, 2, 1, 0, 8'h00));
    release_lock(partition);
    write_ingress(partition, 0);
    measure_core_step();

    first_offset = STATUS_FIRST_OFFSET - ceil_div(128 * 5, 6) - 4 * 6 + ceil_div(128 * 5, lanes) + 4 * lanes;
    for (int variant = 0; variant < 2; variant++) begin
      int start;
      start = variant == 0 ? 21 : 22;
      after_status = variant == 0 ? 32'h010 : 32'h000;
      what = variant == 0 ? "projecting run, transmit credits withheld" : "run without projection";
      phase($sformatf("%s: %0d runs, STATUS read %0d to %0d core cycles after the batch's first beat", what, STATUS_SWEEP_READS,
                      first_offset, first_offset + STATUS_SWEEP_READS - 1));
      done = kernels_done[partition];
      before_count = 0;
      after_count = 0;
      arm_kernel(partition, start);
      for (int read = 0; read < STATUS_SWEEP_READS; read++) begin
        tx_grant = 0;
        random_batch(attrs, 128, 5);
        status_at_offset(partition, start, attrs, first_offset + read, result, status);
        if ((status & 32'h1FF) === 32'h009)
          before_count++;
        else if ((status & 32'h1FF) === after_status)
          after_count++;
        else
          report_error($sformatf("%s: STATUS %h at %0d core cycles after the batch's first beat, expected %h before the run's end or %h after it",
                                 what, status, first_offset + read, 32'h009, after_status));

        // Arm the next run while the result leaves, since a kernel may be armed while egress sends
        tx_grant = 1;
        if (read + 1 < STATUS_SWEEP_READS)
          arm_kernel(partition, start);
        wait_egress(partition);
      end
      wait_kernels(partition, done + STATUS_SWEEP_READS);
      check_kernel(partition, result, 0, GROUPS_ALL, cycles);
      phase($sformatf("%s: %0d reads before the run's end, %0d after it", what, before_count, after_count));
      if (before_count == 0 || after_count == 0)
        report_error($sformatf("%s: the STATUS reads did not reach both sides of the run's end", what));
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_crossing: core resets that cut a read and a refused write in the register crossing

  localparam int CROSSING_POINTS = 26;
  localparam real CROSSING_FIRST_NS = 16.0;
  localparam real CROSSING_STEP_NS = 0.56;

  // Drop what the bench expects of every partition, since the core reset clears their state
  function automatic void forget_core_state();
    rx_flush();
    foreach (expected_egress[p]) begin
      expected_egress[p].delete();
      model[p].clear_core();
      kernels_done[p] = 0;
      sticky_in_overflow[p] = 0;
      sticky_out_overflow[p] = 0;
      sticky_kernel_error[p] = 0;
    end
  endfunction

  // Moments of one ring access cut by a core reset, as seen at the cluster ports. The core logic is still in reset
  // on the third core_clk edge after core_rst_n rises, which is held as last_reset_edge.
  typedef struct {
    real taken;
    real rise;
    real last_reset_edge;
    real answer;
  } cut_timing_t;

  cut_timing_t cut_timing;

  // One ring access with core_rst_n pulled low a set time after the bench presents the request, for a number of
  // core_clk rising edges, with its moments left in cut_timing
  task automatic access_cut_by_reset(input bit write, input int partition, input bit [11:0] address, input bit [31:0] data,
                                     input real fall_ns, input int unsigned low_cycles, output bit [31:0] read_data,
                                     output bit error);
    bit lost;
    bit answered;
    answered = 0;
    fork
      begin
        ring_access(write, partition, address, data, read_data, error, lost);
        answered = 1;
      end
    join_none

    // Note the ring edge on which the master takes the request
    wait (ring_outstanding);
    cut_timing.taken = $realtime + ring_period / 2.0;

    // Pull the reset, then note its release and the last core edge that the logic spends in reset
    #(fall_ns);
    core_rst_n = 0;
    forget_core_state();
    repeat (low_cycles) @(posedge core_clk);
    #0.2;
    cut_timing.rise = $realtime;
    core_rst_n = 1;
    repeat (3) @(posedge core_clk);
    cut_timing.last_reset_edge = $realtime;
    wait (answered);
    cut_timing.answer = ring_answer_time;
    if (lost)
      report_error($sformatf("ring access to %h of partition %0d lost at a core reset", address, partition));

    // Let the ring stop see the partition out of reset before the next access
    repeat (6) @(negedge ring_clk);
  endtask

  // Report the first failure of a sweep as an error and list the others, so that a wide failing window does not end
  // the run before the rest of the test
  function automatic void sweep_failure(input int unsigned count, input string message);
    if (count == 1)
      report_error(message);
    else
      phase(message);
  endfunction

  task automatic test_reset_crossing();
    bit [31:0] data;
    bit error;
    bit [31:0] id_value;
    bit [63:0] entry_value;
    int partition = 0;
    int entry = 37;
    int unsigned refused;
    int unsigned wrong;

    id_value = {16'h5350, 4'(lanes), 9'd0, 3'(partition)};
    phase($sformatf("partition 0: reads of ID cut by a core reset of 12 cycles falling %0.2f to %0.2f ns after the request",
                    CROSSING_FIRST_NS, CROSSING_FIRST_NS + (CROSSING_POINTS - 1) * CROSSING_STEP_NS));
    refused = 0;
    wrong = 0;
    for (int point = 0; point < CROSSING_POINTS; point++) begin
      real fall_ns;
      fall_ns = CROSSING_FIRST_NS + point * CROSSING_STEP_NS;
      access_cut_by_reset(0, partition, REG_ID, 0, fall_ns, 12, data, error);
      if (error) begin
        refused++;
      end else if (data !== id_value) begin
        wrong++;
        sweep_failure(wrong, $sformatf("read of ID with the core reset falling %0.2f ns after the request answered %h without an error, expected an error or %h",
                                       fall_ns, data, id_value));
      end
    end
    phase($sformatf("%0d reads refused, %0d served, %0d of them wrong", refused, CROSSING_POINTS - refused, wrong));
    if (wrong > 1)
      report_error($sformatf("%0d of %0d reads of ID cut by a core reset answered a wrong value without an error", wrong, CROSSING_POINTS));

    // A known entry first, since a refused high-word write must leave the whole entry as it was
    entry_value = 64'h1357_9BDF_2468_ACE0;
    take_lock(partition);
    write_uop(partition, entry, entry_value);
    release_lock(partition);
    phase($sformatf("partition 0: writes of 0xDEADBEEF to UOP%0d's high word without the lock, cut by the same resets", entry));
    wrong = 0;
    for (int point = 0; point < CROSSING_POINTS; point++) begin
      real fall_ns;
      fall_ns = CROSSING_FIRST_NS + point * CROSSING_STEP_NS;
      access_cut_by_reset(1, partition, REG_UOP + 2 * entry + 1, 32'hDEAD_BEEF, fall_ns, 12, data, error);
      if (!error) begin
        wrong++;
        sweep_failure(wrong, $sformatf("write of UOP%0d's high word without the lock, core reset falling %0.2f ns after the request, answered without an error",
                                       entry, fall_ns));
      end
    end
    phase($sformatf("%0d of %0d writes without the lock answered without an error", wrong, CROSSING_POINTS));
    if (wrong > 1)
      report_error($sformatf("%0d of %0d writes to UOP%0d without the lock answered without an error", wrong, CROSSING_POINTS, entry));
    take_lock(partition);
    reg_expect(partition, REG_UOP + 2 * entry, entry_value[31:0], 32'hFFFF_FFFF, "UOP low word after refused writes across core resets");
    reg_expect(partition, REG_UOP + 2 * entry + 1, entry_value[63:32], 32'hFFFF_FFFF, "UOP high word after refused writes across core resets");
    release_lock(partition);
  endtask

  // ---------------------------------------------------------------------------
  // reset_write: writes cut by the shortest core reset

  localparam int CUT_WRITE_POINTS = 41;
  localparam real CUT_WRITE_FIRST_NS = 4.0;
  localparam real CUT_WRITE_STEP_NS = 0.4;

  task automatic test_reset_write();
    bit [31:0] data;
    bit [31:0] shown;
    bit error;
    cut_timing_t timing;
    bit written;
    bit at_reset;
    bit done_before;
    bit done_after;
    real latest_carry;
    real earliest_carry;
    int partition = 0;
    int unsigned refused;
    int unsigned before_count;
    int unsigned after_count;
    int unsigned wrong;
    bit [11:0] address[3] = '{REG_INGRESS, REG_LOCK, REG_KERNEL};
    bit [31:0] value[3] = '{32'h18F, 32'h1, 32'h0};
    bit [31:0] shown_mask[3] = '{32'h0FFF_01FF, 32'h3FF, 32'h3FF};
    bit [31:0] shown_written[3] = '{32'h18F, 32'h002, 32'h001};
    string names[3] = '{"INGRESS = 0x18F", "LOCK = 1", "KERNEL arming micro-op 0"};
    string shown_names[3] = '{"INGRESS", "STATUS", "STATUS"};

    phase($sformatf("partition 0: writes cut by a core reset of eight cycles falling %0.2f to %0.2f ns after the request",
                    CUT_WRITE_FIRST_NS, CUT_WRITE_FIRST_NS + (CUT_WRITE_POINTS - 1) * CUT_WRITE_STEP_NS));
    refused = 0;
    before_count = 0;
    after_count = 0;
    wrong = 0;
    for (int point = 0; point < CUT_WRITE_POINTS; point++) begin
      real fall_ns;
      int kind;
      fall_ns = CUT_WRITE_FIRST_NS + point * CUT_WRITE_STEP_NS;
      kind = point % 3;
      access_cut_by_reset(1, partition, address[kind], value[kind], fall_ns, 8, data, error);
      timing = cut_timing;
      repeat (8) @(negedge ring_clk);
      wait_cycles(40);

      // Read the register that shows the write, STATUS for the lock and the kernel
      reg_read(partition, kind == 0 ? REG_INGRESS : REG_STATUS, shown);
      written = (shown & shown_mask[kind]) === shown_written[kind];
      at_reset = (shown & shown_mask[kind]) === 32'h0;

      // Bound the moment the core carried the write out. Its acknowledge passes the two-flop synchronizer into
      // ring_clk, the stop's output register, the seven later stops of two registers each and the master's output
      // register, so the response leaves at least 17 ring cycles later. The request passes the stop's input register
      // before it crosses into core_clk.
      latest_carry = timing.answer - ring_period / 2.0 - 17 * ring_period;
      earliest_carry = timing.taken + ring_period;

      // Decide the write's moment against the reset where the bounds allow. No access is carried out while the logic
      // is in reset, so one carried out by the last edge it spends in reset was carried out before the reset took it.
      // The logic runs again from the fourth core edge after the rise, or the fifth when the synchronizer resolves
      // late.
      done_before = latest_carry < timing.last_reset_edge;
      done_after = timing.rise + 5 * core_period < earliest_carry;

      // A refused write leaves its register at the reset value. One answered without an error reads the written
      // value or the reset value, the reset value when it was carried out before the reset and the written value
      // when the reset ended before the request could reach the core.
      if (error) begin
        refused++;
        if (!at_reset) begin
          wrong++;
          sweep_failure(wrong, $sformatf("write of %s, core reset falling %0.2f ns after the request: answered with an error, yet %s reads %h after the reset",
                                         names[kind], fall_ns, shown_names[kind], shown));
        end
      end else begin
        before_count += done_before;
        after_count += done_after;
        if (!written && !at_reset) begin
          wrong++;
          sweep_failure(wrong, $sformatf("write of %s, core reset falling %0.2f ns after the request: answered without an error, yet %s reads %h, neither its written nor its reset value",
                                         names[kind], fall_ns, shown_names[kind], shown));
        end else if (done_before && !at_reset) begin
          wrong++;
          sweep_failure(wrong, $sformatf("write of %s, core reset falling %0.2f ns after the request: carried out before the reset and answered without an error, yet %s reads %h after it",
                                         names[kind], fall_ns, shown_names[kind], shown));
        end else if (done_after && !written) begin
          wrong++;
          sweep_failure(wrong, $sformatf("write of %s, core reset falling %0.2f ns after the request: the reset ended before the request reached the core, yet %s reads %h",
                                         names[kind], fall_ns, shown_names[kind], shown));
        end
      end
    end
    phase($sformatf("%0d writes refused, %0d answered without an error (%0d known carried out before the reset, %0d after it), %0d with registers that break the answer",
                    refused, CUT_WRITE_POINTS - refused, before_count, after_count, wrong));
    if (wrong > 1)
      report_error($sformatf("%0d of %0d writes cut by a core reset left registers that break their answer", wrong, CUT_WRITE_POINTS));

    // Leave partition 0 idle, unlocked and with INGRESS at D0
    cancel_kernel(partition);
    release_lock(partition);
    write_ingress(partition, 0);
  endtask

  // One process for each run keeps the generated code of each small
  int selected_test = -1;
  string test_names[25] = '{"workload", "virus", "core_reset", "ring_reset", "bist", "cycles", "back_to_back", "widths", "two_sided", "lock",
                            "oversize", "alternate", "backpressure", "standing", "cancel", "zero_fields", "pairs", "stream8", "ingress_latch",
                            "reset_crossing", "reset_write", "last_row", "partial_word", "status_edge", "bist_fault"};
  bit test_finished = 0;

  initial begin
    wait (selected_test == 0);
    test_workload();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 1);
    test_virus();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 2);
    test_core_reset();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 3);
    test_ring_reset();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 4);
    test_bist();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 5);
    test_cycles();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 6);
    test_back_to_back();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 7);
    test_widths();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 8);
    test_two_sided();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 9);
    test_lock();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 10);
    test_oversize();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 11);
    test_alternate();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 12);
    test_backpressure();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 13);
    test_standing();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 14);
    test_cancel();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 15);
    test_zero_fields();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 16);
    test_pairs();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 17);
    test_stream8();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 18);
    test_ingress_latch();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 19);
    test_reset_crossing();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 20);
    test_reset_write();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 21);
    test_last_row();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 22);
    test_partial_word();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 23);
    test_status_edge();
    test_finished = 1;
  end

  initial begin
    wait (selected_test == 24);
    test_bist_fault();
    test_finished = 1;
  end


  // ---------------------------------------------------------------------------
  // Main

  // Split a comma-separated list of tests
  function automatic void split_tests(input string list);
    int unsigned from;
    from = 0;
    for (int unsigned i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from)
          run_tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  function automatic real test_watchdog_us(input string name);
    case (name)
      "workload": return 60.0;
      "virus": return 90.0;
      default: return 80.0;
    endcase
  endfunction

  // Put the host agents back to their defaults before each test
  function automatic void prepare_test(input string name);
    tx_grant = !(name == "bist" || name == "bist_fault" || name == "back_to_back" || name == "oversize");
    tx_grant_percent = 100;
    tx_credit_cap = 32;
    tx_bursts = 0;
    tx_grant_budget = -1;
    rx_enable = 1;
    rx_mix_sides = 0;
    rx_pair_same = 0;
    rx_gap_percent = 0;
    ring_ready_percent = 100;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    split_tests(run_name);
    test_name = run_tests.size() > 0 ? run_tests[0] : run_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    port_check_required = $test$plusargs("port_check");
    void'($urandom(seed));
    watchdog_us = 0.0;
    foreach (run_tests[t])
      watchdog_us += test_watchdog_us(run_tests[t]);
    foreach (model[p]) begin
      model[p] = new(8);
      kernels_done[p] = 0;
      sticky_in_overflow[p] = 0;
      sticky_out_overflow[p] = 0;
      sticky_kernel_error[p] = 0;
      rx_sent_to[p] = 0;
      tx_received_from[p] = 0;
    end
    prepare_test(test_name);
    $display("[0.0 ns] %s: seed %0d, core clock %0.3f ns, ring clock %0.1f ns", run_name, seed, core_period, ring_period);
    start_up();
    phase($sformatf("LANES %0d", lanes));
    check_ids();

    // Run each test of the list in turn
    foreach (run_tests[t]) begin
      test_name = run_tests[t];
      selected_test = -1;
      foreach (test_names[i])
        if (test_names[i] == test_name)
          selected_test = i;
      if (selected_test < 0)
        fatal($sformatf("unknown test %s in +test=%s", test_name, run_name));
      if (t > 0)
        prepare_test(test_name);
      phase("started");
      test_finished = 0;
      wait (test_finished);
      selected_test = -1;
      phase("finished");
    end
    final_checks();
    phase($sformatf("%0d ring accesses, %0d receive halves, %0d transmit halves", ring_accesses, rx_halves, tx_halves));
    if (error_count > 0)
      $display("BENCH FAIL %0d errors in +test=%s", error_count, run_name);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
