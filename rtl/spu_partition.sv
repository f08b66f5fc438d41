// Query partition

module spu_partition #(
  parameter int LANES = 6
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out,
  input  logic [2:0]   partition_id,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [255:0] out_data,
  output logic [3:0]   out_count,
  input  logic         out_ready,
  input  logic         ring_in_valid,
  input  logic         ring_in_response,
  input  logic         ring_in_write,
  input  logic         ring_in_error,
  input  logic [3:0]   ring_in_target,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_response,
  output logic         ring_out_write,
  output logic         ring_out_error,
  output logic [3:0]   ring_out_target,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data
);

  logic                 core_reset_early_n;
  logic                 core_reset_n;
  logic                 cross_reset_n;
  logic                 ring_reset_n;

  logic                 request;
  logic                 request_write;
  logic [11:0]          request_address;
  logic [31:0]          request_data;
  logic                 acknowledge;
  logic                 acknowledge_error;
  logic [31:0]          acknowledge_data;

  logic                 uop_write;
  logic [5:0]           uop_write_address;
  logic [63:0]          uop_write_data;
  logic                 uop_read;
  logic [5:0]           uop_read_address;
  logic [63:0]          uop_read_data;

  logic                 bist_start;
  logic                 bist_running;
  logic                 bist_done;
  logic [8:0]           bist_fail;
  logic                 bist_access;
  logic                 bist_write;
  logic [7:0]           bist_row;
  logic                 bist_bank_value;
  logic                 bist_uop_read;
  logic [5:0]           bist_uop_read_address;
  logic                 bist_request;
  logic [5:0]           bist_address;
  logic                 bist_value;
  logic                 bist_acknowledge;

  logic [7:0]           ingress_base;
  logic [11:0]          ingress_tuples;
  logic [3:0]           ingress_attributes;
  logic [7:0]           ingress_second_base;
  logic [11:0]          ingress_second_tuples;
  logic [3:0]           ingress_second_attributes;
  logic                 ingress_alternate;
  logic                 ingress_written;
  logic                 kernel_done;
  logic [7:0]           released_rows;
  logic                 ingress_request;
  logic                 ingress_half;
  logic [7:0]           ingress_row;
  logic [255:0]         ingress_data;
  logic                 ingress_grant;
  logic                 batch_held;
  logic [7:0]           batch_base;
  logic [3:0]           batch_attributes;
  logic [11:0]          batch_tuples;
  logic                 stripe_busy;
  logic                 ingress_overflow;
  logic [11:0]          last_tuples;

  logic                 read_ready;
  logic [7:0]           read_banks;
  logic [63:0]          read_row;
  logic                 read_valid;
  logic [LANES*5-1:0]   read_select;
  logic [3:0]           carry_select;
  logic [LANES*32-1:0]  operand;

  logic                 compute_valid;
  logic [LANES-1:0]     role_valid;
  logic [LANES-1:0]     role_head;
  logic [LANES-1:0]     role_aggregate;
  logic [LANES-1:0]     role_project;
  logic [LANES*5-1:0]   role_source;
  logic [2:0]           filter_op;
  logic [31:0]          filter_constant;
  logic [31:0]          mask_constant;
  logic [31:0]          add_constant;
  logic                 assemble;
  logic                 count_mode;
  logic                 previous_keep;
  logic [LANES-1:0]     filter_now;
  logic [LANES-1:0]     filter_held;
  logic [LANES-1:0]     lane_keep;
  logic                 accumulate;
  logic [1:0]           group_next;
  logic                 clear_groups;
  logic [LANES-1:0]     kept_head;
  logic [LANES-1:0]     project_valid;
  logic [LANES*32-1:0]  project_value;
  logic [LANES*64-1:0]  lane_groups;

  logic                 compact_start;
  logic [7:0]           compact_base;
  logic [14:0]          compact_limit;
  logic                 result_valid;
  logic                 result_last;
  logic                 result_project;
  logic [7:0]           new_valid;
  logic [63:0]          new_row;
  logic [511:0]         new_data;
  logic [7:0]           new_accept;
  logic [7:0]           staged_valid;
  logic [63:0]          staged_row;
  logic [7:0]           late_valid;
  logic [63:0]          late_data;
  logic                 compact_busy;
  logic [15:0]          compact_written;
  logic                 compact_overflow;

  logic                 egress_start;
  logic [7:0]           egress_base;
  logic [15:0]          egress_attributes;
  logic                 egress_request;
  logic                 egress_half;
  logic [7:0]           egress_row;
  logic                 egress_grant;
  logic                 egress_active;
  logic                 egress_waiting;
  logic [8:0]           egress_free_row;
  logic [8:0]           egress_end_row;

  logic [7:0]           bank_access;
  logic [7:0]           bank_write;
  logic [63:0]          bank_row;
  logic [7:0]           bank_data_load;
  logic [511:0]         bank_data;
  logic [511:0]         bank_read_data;

  // Synchronize each reset in its own clock
  spu_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_reset_early_n)
  );

  // Delay the core logic's reset by a cycle behind the synchronizer. The
  // port handshake registers look at the earlier copy, so in_ready and
  // out_valid fall in the first cycle in which the logic is in reset.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_early_n;
  end

  spu_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  // Bring the ring reset to the core side of the register crossing
  spu_sync u_cross_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_reset_n),
    .data_out (cross_reset_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  spu_ring_stop u_ring_stop (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .core_reset_n      (core_reset_early_n),
    .partition_id      (partition_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_response  (ring_in_response),
    .ring_in_write     (ring_in_write),
    .ring_in_error     (ring_in_error),
    .ring_in_target    (ring_in_target),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_response (ring_out_response),
    .ring_out_write    (ring_out_write),
    .ring_out_error    (ring_out_error),
    .ring_out_target   (ring_out_target),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .uop_write         (uop_write),
    .uop_write_address (uop_write_address),
    .uop_write_data    (uop_write_data),
    .bist_request      (bist_request),
    .bist_address      (bist_address),
    .bist_value        (bist_value),
    .bist_acknowledge  (bist_acknowledge)
  );

  spu_uop_ram u_uop_ram (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .read          (uop_read),
    .read_address  (uop_read_address),
    .read_data     (uop_read_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .test_mode     (test_mode),
    .write         (uop_write),
    .write_address (uop_write_address),
    .write_data    (uop_write_data)
  );

  spu_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .cross_rst_n           (cross_reset_n),
    .test_mode             (test_mode),
    .partition_id          (partition_id),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .acknowledge           (acknowledge),
    .acknowledge_error     (acknowledge_error),
    .acknowledge_data      (acknowledge_data),
    .uop_read              (uop_read),
    .uop_read_address      (uop_read_address),
    .uop_read_data         (uop_read_data),
    .bist_start            (bist_start),
    .bist_running          (bist_running),
    .bist_done             (bist_done),
    .bist_fail             (bist_fail),
    .bist_uop_read         (bist_uop_read),
    .bist_uop_read_address (bist_uop_read_address),
    .ingress_base          (ingress_base),
    .ingress_tuples        (ingress_tuples),
    .ingress_attributes    (ingress_attributes),
    .ingress_second_base       (ingress_second_base),
    .ingress_second_tuples     (ingress_second_tuples),
    .ingress_second_attributes (ingress_second_attributes),
    .ingress_alternate     (ingress_alternate),
    .ingress_written       (ingress_written),
    .batch_held            (batch_held),
    .batch_base            (batch_base),
    .batch_attributes      (batch_attributes),
    .batch_tuples          (batch_tuples),
    .stripe_busy           (stripe_busy),
    .ingress_overflow      (ingress_overflow),
    .last_tuples           (last_tuples),
    .kernel_done           (kernel_done),
    .released_rows         (released_rows),
    .read_ready            (read_ready),
    .bank_wanted           (read_banks),
    .read_row              (read_row),
    .staged_valid          (staged_valid),
    .ingress_waiting       (ingress_request),
    .egress_waiting        (egress_waiting),
    .read_valid            (read_valid),
    .read_select           (read_select),
    .carry_select          (carry_select),
    .compute_valid         (compute_valid),
    .role_valid            (role_valid),
    .role_head             (role_head),
    .role_aggregate        (role_aggregate),
    .role_project          (role_project),
    .role_source           (role_source),
    .filter_op             (filter_op),
    .filter_constant       (filter_constant),
    .mask_constant         (mask_constant),
    .add_constant          (add_constant),
    .assemble              (assemble),
    .count_mode            (count_mode),
    .previous_keep         (previous_keep),
    .lane_keep             (lane_keep),
    .accumulate            (accumulate),
    .group_next            (group_next),
    .clear_groups          (clear_groups),
    .kept_head             (kept_head),
    .lane_groups           (lane_groups),
    .compact_start         (compact_start),
    .compact_base          (compact_base),
    .compact_limit         (compact_limit),
    .result_valid          (result_valid),
    .result_last           (result_last),
    .result_project        (result_project),
    .compact_busy          (compact_busy),
    .compact_written       (compact_written),
    .compact_overflow      (compact_overflow),
    .egress_start          (egress_start),
    .egress_base           (egress_base),
    .egress_attributes     (egress_attributes),
    .egress_active         (egress_active),
    .egress_free_row       (egress_free_row),
    .egress_end_row        (egress_end_row)
  );

  spu_bist u_bist (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .start                 (bist_start),
    .running               (bist_running),
    .done                  (bist_done),
    .fail                  (bist_fail),
    .bank_access           (bist_access),
    .bank_write            (bist_write),
    .bank_row              (bist_row),
    .bank_value            (bist_bank_value),
    .bank_read_data        (bank_read_data),
    .uop_read              (bist_uop_read),
    .uop_read_address      (bist_uop_read_address),
    .uop_read_data         (uop_read_data),
    .uop_write_request     (bist_request),
    .uop_write_address     (bist_address),
    .uop_write_value       (bist_value),
    .uop_write_acknowledge (bist_acknowledge)
  );

  spu_stripe u_stripe (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .rst_early_n           (core_reset_early_n),
    .test_mode             (test_mode),
    .in_valid              (in_valid),
    .in_last               (in_last),
    .in_data               (in_data),
    .in_ready              (in_ready),
    .bist_running          (bist_running),
    .first_descriptor_base        (ingress_base),
    .first_descriptor_tuples      (ingress_tuples),
    .first_descriptor_attributes  (ingress_attributes),
    .second_descriptor_base       (ingress_second_base),
    .second_descriptor_tuples     (ingress_second_tuples),
    .second_descriptor_attributes (ingress_second_attributes),
    .alternate             (ingress_alternate),
    .descriptor_written    (ingress_written),
    .kernel_done           (kernel_done),
    .released_rows         (released_rows),
    .write_request         (ingress_request),
    .write_half            (ingress_half),
    .write_row             (ingress_row),
    .write_data            (ingress_data),
    .write_grant           (ingress_grant),
    .batch_held            (batch_held),
    .batch_base            (batch_base),
    .batch_attributes      (batch_attributes),
    .batch_tuples          (batch_tuples),
    .busy                  (stripe_busy),
    .overflow              (ingress_overflow),
    .last_tuples           (last_tuples)
  );

  spu_bank_schedule u_bank_schedule (
    .bist_active     (bist_running),
    .bist_access     (bist_access),
    .bist_write      (bist_write),
    .bist_row        (bist_row),
    .bist_value      (bist_bank_value),
    .read_ready      (read_ready),
    .read_banks      (read_banks),
    .read_row        (read_row),
    .staged_valid    (staged_valid),
    .staged_row      (staged_row),
    .late_valid      (late_valid),
    .late_data       (late_data),
    .new_valid       (new_valid),
    .new_row         (new_row),
    .new_data        (new_data),
    .new_accept      (new_accept),
    .ingress_request (ingress_request),
    .ingress_half    (ingress_half),
    .ingress_row     (ingress_row),
    .ingress_data    (ingress_data),
    .ingress_grant   (ingress_grant),
    .egress_request  (egress_request),
    .egress_half     (egress_half),
    .egress_row      (egress_row),
    .egress_grant    (egress_grant),
    .bank_access     (bank_access),
    .bank_write      (bank_write),
    .bank_row        (bank_row),
    .bank_data_load  (bank_data_load),
    .bank_data       (bank_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    spu_bank u_bank (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .test_mode (test_mode),
      .access    (bank_access[bank]),
      .write     (bank_write[bank]),
      .row       (bank_row[8*bank +: 8]),
      .data_load (bank_data_load[bank]),
      .data      (bank_data[64*bank +: 64]),
      .read_data (bank_read_data[64*bank +: 64])
    );
  end

  spu_field_crossbar #(
    .LANES (LANES)
  ) u_field_crossbar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .read_valid   (read_valid),
    .select       (read_select),
    .carry_select (carry_select),
    .bank_data    (bank_read_data),
    .operand      (operand)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    spu_lane #(
      .LANES (LANES)
    ) u_lane (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .test_mode       (test_mode),
      .compute_valid   (compute_valid),
      .operand         (operand[32*lane +: 32]),
      .role_valid      (role_valid[lane]),
      .role_head       (role_head[lane]),
      .role_aggregate  (role_aggregate[lane]),
      .role_project    (role_project[lane]),
      .role_source     (role_source[5*lane +: 5]),
      .filter_op       (filter_op),
      .filter_constant (filter_constant),
      .mask_constant   (mask_constant),
      .add_constant    (add_constant),
      .filter_now      (filter_now[lane]),
      .filter_held     (filter_held[lane]),
      .assemble        (assemble),
      .count_mode      (count_mode),
      .held_filters    (filter_held),
      .now_filters     (filter_now),
      .previous_keep   (previous_keep),
      .assembled_keep  (lane_keep[lane]),
      .accumulate      (accumulate),
      .group_next      (group_next),
      .clear_groups    (clear_groups),
      .kept_head       (kept_head[lane]),
      .project_valid   (project_valid[lane]),
      .project_value   (project_value[32*lane +: 32]),
      .group_total     (lane_groups[64*lane +: 64])
    );
  end

  spu_compact #(
    .LANES (LANES)
  ) u_compact (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .kernel_start  (compact_start),
    .base_row      (compact_base),
    .limit         (compact_limit),
    .read_valid    (result_valid),
    .read_last     (result_last),
    .read_project  (result_project),
    .project_valid (project_valid),
    .project_value (project_value),
    .new_valid     (new_valid),
    .new_row       (new_row),
    .new_data      (new_data),
    .new_accept    (new_accept),
    .staged_valid  (staged_valid),
    .staged_row    (staged_row),
    .late_valid    (late_valid),
    .late_data     (late_data),
    .busy          (compact_busy),
    .written       (compact_written),
    .overflow      (compact_overflow)
  );

  spu_egress u_egress (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .rst_early_n  (core_reset_early_n),
    .test_mode    (test_mode),
    .start        (egress_start),
    .base_row     (egress_base),
    .attributes   (egress_attributes),
    .read_request (egress_request),
    .read_half    (egress_half),
    .read_row     (egress_row),
    .read_grant   (egress_grant),
    .bank_data    (bank_read_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_data     (out_data),
    .out_count    (out_count),
    .out_ready    (out_ready),
    .active       (egress_active),
    .waiting      (egress_waiting),
    .free_row     (egress_free_row),
    .end_row      (egress_end_row)
  );

endmodule
