// Partition port checker

// Counts of every partition's ports, read by the cluster testbench
package spu_port_record;
  // Start every count at zero, also when a gate-level run randomizes its initial state
  longint unsigned in_beats[8] = '{default: 0};
  longint unsigned in_batches[8] = '{default: 0};
  longint unsigned out_beats[8] = '{default: 0};
  longint unsigned out_results[8] = '{default: 0};
  longint unsigned in_ready_low_longest[8] = '{default: 0};
  longint unsigned out_ready_low_longest[8] = '{default: 0};
  longint unsigned out_ready_low_cycles[8] = '{default: 0};
  logic [7:0] out_ready_now = '0;
  longint unsigned permitted_idle[8] = '{default: 0};
  longint unsigned ring_responses[8] = '{default: 0};
  longint unsigned ring_refusals[8] = '{default: 0};
  int unsigned violations = 0;
  int unsigned offered_in_reset = 0;
  bit [7:0] seen = '0;
endpackage

module spu_port_checker (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [2:0]   partition_id,
  input logic         in_valid,
  input logic         in_ready,
  input logic [255:0] in_data,
  input logic         in_last,
  input logic         out_valid,
  input logic         out_ready,
  input logic [255:0] out_data,
  input logic [3:0]   out_count,
  input logic         out_last,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         ring_out_valid,
  input logic         ring_out_response,
  input logic         ring_out_write,
  input logic         ring_out_error,
  input logic [3:0]   ring_out_target,
  input logic [11:0]  ring_out_addr,
  input logic [31:0]  ring_out_data
);

  int unsigned id;
  int unsigned reset_cycles = 0;
  int unsigned run_cycles = 0;
  bit in_reset_seen = 0;

  // Previous cycle's ports
  logic         last_in_valid = 0;
  logic         last_in_ready = 0;
  logic [255:0] last_in_data;
  logic         last_in_last;

  // Egress permissions of the last two cycles
  logic ready_one_back = 0;
  logic ready_two_back = 0;
  bit request_open = 0;

  // Stall runs inside a batch or a result
  bit batch_open = 0;
  bit result_open = 0;
  longint unsigned in_ready_low_run = 0;
  longint unsigned out_ready_low_run = 0;

  function automatic void violation(input string message);
    spu_port_record::violations++;
    $error("partition %0d port rule: %s", id, message);
  endfunction

  always @(posedge core_clk) begin
    bit active;
    bit in_moves;
    bit out_moves;
    id = partition_id;
    spu_port_record::seen[id] = 1;

    // Count cycles in and out of the core reset
    if (core_rst_n !== 1'b1) begin
      in_reset_seen = 1;
      reset_cycles++;
      run_cycles = 0;
    end else begin
      reset_cycles = 0;
      run_cycles++;
    end
    active = in_reset_seen && core_rst_n === 1'b1 && run_cycles > 1;

    // Nothing moves behind a reset, from the first cycle in which the logic is in reset, three edges after the fall
    if (reset_cycles == 4 && in_valid === 1'b1)
      spu_port_record::offered_in_reset++;
    if (reset_cycles > 3) begin
      if (in_ready !== 1'b0)
        violation("in_ready not low during the core reset");
      if (out_valid !== 1'b0)
        violation("out_valid not low during the core reset");
      batch_open = 0;
      result_open = 0;
      in_ready_low_run = 0;
      out_ready_low_run = 0;
      request_open = 0;
    end

    if (active) begin
      // Check the handshake lines are known
      if ($isunknown({in_valid, in_ready, out_valid, out_ready}))
        violation($sformatf("unknown handshake (in_valid %b in_ready %b out_valid %b out_ready %b)",
                            in_valid, in_ready, out_valid, out_ready));

      // Hold a beat that did not move
      if (last_in_valid === 1'b1 && last_in_ready !== 1'b1) begin
        if (in_valid !== 1'b1)
          violation("in_valid fell before its beat moved");
        else if (in_data !== last_in_data || in_last !== last_in_last)
          violation("ingress beat changed before it moved");
      end

      // A beat moves in a cycle permitted two cycles ahead, and a request must meet the next permission with a beat
      out_moves = 0;
      if (ready_two_back === 1'b1) begin
        if (request_open && out_valid !== 1'b1)
          violation("out_valid low in the first permitted cycle after a request");
        request_open = 0;
        out_moves = out_valid === 1'b1;
        if (out_valid !== 1'b1)
          spu_port_record::permitted_idle[id]++;
      end else if (out_valid === 1'b1)
        request_open = 1;

      // Check the egress beat's count and padding
      if (out_moves) begin
        if (out_count > 8)
          violation($sformatf("out_count %0d", out_count));
        else if (out_count < 8 && (out_data >> (32 * out_count)) != 256'd0)
          violation($sformatf("out_data not zero above out_count %0d", out_count));
        if (out_last !== 1'b1 && out_count != 8)
          violation($sformatf("out_count %0d on a beat that is not the last", out_count));
      end

      // Count beats and stall runs
      in_moves = in_valid === 1'b1 && in_ready === 1'b1;
      if (batch_open && in_ready !== 1'b1) begin
        in_ready_low_run++;
        if (in_ready_low_run > spu_port_record::in_ready_low_longest[id])
          spu_port_record::in_ready_low_longest[id] = in_ready_low_run;
      end else
        in_ready_low_run = 0;
      if (result_open && out_ready !== 1'b1) begin
        out_ready_low_run++;
        spu_port_record::out_ready_low_cycles[id]++;
        if (out_ready_low_run > spu_port_record::out_ready_low_longest[id])
          spu_port_record::out_ready_low_longest[id] = out_ready_low_run;
      end else
        out_ready_low_run = 0;
      if (in_moves) begin
        spu_port_record::in_beats[id]++;
        batch_open = in_last !== 1'b1;
        if (in_last === 1'b1)
          spu_port_record::in_batches[id]++;
      end
      if (out_moves) begin
        spu_port_record::out_beats[id]++;
        result_open = out_last !== 1'b1;
        if (out_last === 1'b1)
          spu_port_record::out_results[id]++;
      end
    end

    last_in_valid = active ? in_valid : 1'b0;
    last_in_ready = in_ready;
    last_in_data = in_data;
    last_in_last = in_last;
    ready_two_back = active ? ready_one_back : 1'b0;
    ready_one_back = active ? out_ready : 1'b0;
    spu_port_record::out_ready_now[id] = active && out_ready === 1'b1;
  end

  // A response flit leaving the stop, its own or one passed on, carries the
  // read data, or 0 for a write or an error (Interface, Cluster ring)
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid))
        violation("ring_out_valid unknown out of the ring reset");
      else if (ring_out_valid === 1'b1 && ring_out_response === 1'b1) begin
        spu_port_record::ring_responses[partition_id]++;
        if (ring_out_error === 1'b1)
          spu_port_record::ring_refusals[partition_id]++;
        if (ring_out_error !== 1'b0 || ring_out_write !== 1'b0) begin
          if (ring_out_data !== 32'd0)
            violation($sformatf("ring response data %h not 0 for a write or an error (write %b, error %b, target %0d, address %h)",
                                ring_out_data, ring_out_write, ring_out_error, ring_out_target, ring_out_addr));
        end
      end
    end
  end

endmodule
