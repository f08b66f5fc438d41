// Spine stop

module spu_spine_stop #(
  parameter logic [2:0] SOUTH_ID = 3'd0,
  parameter logic [2:0] NORTH_ID = 3'd4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ingress bus from the centre
  input  logic         ingress_in_valid,
  output logic         ingress_in_ready,
  input  logic [2:0]   ingress_in_tag,
  input  logic         ingress_in_last,
  input  logic [255:0] ingress_in_data,

  // ingress bus onward, and the beat shown to both partitions
  output logic         ingress_out_valid,
  input  logic         ingress_out_ready,
  output logic [2:0]   ingress_out_tag,
  output logic         ingress_out_last,
  output logic [255:0] ingress_out_data,

  // partition ingress
  output logic         south_in_valid,
  input  logic         south_in_ready,
  output logic         north_in_valid,
  input  logic         north_in_ready,

  // partition egress
  input  logic         south_out_valid,
  output logic         south_out_ready,
  input  logic         south_out_last,
  input  logic [3:0]   south_out_count,
  input  logic [255:0] south_out_data,
  input  logic         north_out_valid,
  output logic         north_out_ready,
  input  logic         north_out_last,
  input  logic [3:0]   north_out_count,
  input  logic [255:0] north_out_data,

  // egress bus from the outer stop
  input  logic         egress_in_valid,
  output logic         egress_in_ready,
  input  logic [2:0]   egress_in_tag,
  input  logic         egress_in_last,
  input  logic [3:0]   egress_in_count,
  input  logic [255:0] egress_in_data,

  // egress bus towards the centre
  output logic         egress_out_valid,
  input  logic         egress_out_ready,
  output logic [2:0]   egress_out_tag,
  output logic         egress_out_last,
  output logic [3:0]   egress_out_count,
  output logic [255:0] egress_out_data
);

  localparam int INGRESS_WIDTH = 3 + 3 + 1 + 256;
  localparam int EGRESS_WIDTH  = 3 + 1 + 4 + 256;

  logic [2:0]               ingress_target;
  logic [2:0]               ingress_head_target;
  logic                     ingress_head_valid;
  logic                     ingress_head_ready;
  logic [INGRESS_WIDTH-1:0] ingress_head;
  logic [2:0]               grant;
  logic [2:0]               grant_next;
  logic [2:0]               grant_delay1;
  logic [2:0]               grant_delay2;
  logic [1:0]               turn;
  logic [1:0]               turn_next;
  logic [3:0]               asking;
  logic                     south_asking;
  logic                     north_asking;
  logic                     room;
  logic                     egress_push;
  logic                     egress_pop;
  logic [EGRESS_WIDTH-1:0]  egress_beat;
  logic [EGRESS_WIDTH-1:0]  queue_data [4];
  logic [3:0]               queue_clk;
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;
  logic [2:0]               queue_after;
  logic [2:0]               slots_pending;

  // Decode the destination once, as the beat enters
  always_comb begin
    if (ingress_in_tag == SOUTH_ID) begin
      ingress_target = 3'b001;
    end else if (ingress_in_tag == NORTH_ID) begin
      ingress_target = 3'b010;
    end else begin
      ingress_target = 3'b100;
    end
  end

  spu_skid_buffer #(
    .WIDTH (INGRESS_WIDTH)
  ) u_ingress_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (ingress_in_valid),
    .in_ready  (ingress_in_ready),
    .in_data   ({ingress_target, ingress_in_tag, ingress_in_last, ingress_in_data}),
    .out_valid (ingress_head_valid),
    .out_ready (ingress_head_ready),
    .out_data  (ingress_head)
  );

  assign {ingress_head_target, ingress_out_tag, ingress_out_last, ingress_out_data} = ingress_head;

  // Offer the head to its destination only
  assign south_in_valid    = ingress_head_valid & ingress_head_target[0];
  assign north_in_valid    = ingress_head_valid & ingress_head_target[1];
  assign ingress_out_valid = ingress_head_valid & ingress_head_target[2];

  assign ingress_head_ready = |(ingress_head_target & {ingress_out_ready, north_in_ready, south_in_ready});

  // Egress sources: 0 upstream, 1 south partition, 2 north partition. A
  // grant gives a source the queue slot two cycles ahead: a partition sees
  // its out_ready as that permission, the upstream stop sees its ready in
  // the slot itself.
  assign south_out_ready = grant[1];
  assign north_out_ready = grant[2];
  assign egress_in_ready = grant_delay2[0];

  // Take the beat that arrives in an owned slot
  assign egress_push = |(grant_delay2 & {north_out_valid, south_out_valid, egress_in_valid});

  always_comb begin
    egress_beat = '0;
    if (grant_delay2[0]) begin
      egress_beat = egress_beat | {egress_in_tag, egress_in_last, egress_in_count, egress_in_data};
    end
    if (grant_delay2[1]) begin
      egress_beat = egress_beat | {SOUTH_ID, south_out_last, south_out_count, south_out_data};
    end
    if (grant_delay2[2]) begin
      egress_beat = egress_beat | {NORTH_ID, north_out_last, north_out_count, north_out_data};
    end
  end

  // A partition asks with out_valid, except with the last beat of a result
  // in its own slot, which it has just sent
  assign south_asking = south_out_valid & ~(grant_delay2[1] & south_out_last);
  assign north_asking = north_out_valid & ~(grant_delay2[2] & north_out_last);

  // Turns run upstream, south, upstream, north, since the upstream bus
  // carries two partitions
  assign asking = {north_asking, egress_in_valid, south_asking, egress_in_valid};

  // Grant a slot only while the queue keeps room for it and for every slot
  // already granted
  assign egress_pop    = egress_out_valid & egress_out_ready;
  assign queue_after   = queue_count + {2'd0, egress_push} - {2'd0, egress_pop};
  assign slots_pending = {2'd0, |grant} + {2'd0, |grant_delay1};
  assign room          = queue_after + slots_pending < 3'd4;

  always_comb begin
    grant_next = '0;
    turn_next  = turn;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] position;
      position = turn + 2'(step);
      if (room && asking[position]) begin
        turn_next = position;
        case (position)
          2'd1:    grant_next = 3'b010;
          2'd3:    grant_next = 3'b100;
          default: grant_next = 3'b001;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant        <= '0;
      grant_delay1 <= '0;
      grant_delay2 <= '0;
      turn         <= 2'd3;
    end else begin
      grant        <= grant_next;
      grant_delay1 <= grant;
      grant_delay2 <= grant_delay1;
      turn         <= turn_next;
    end
  end

  // Queue four beats towards the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_after;
      if (egress_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (egress_pop) begin
        queue_head <= queue_head + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic [EGRESS_WIDTH-1:0] stored;

    spu_clock_gate u_queue_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (egress_push & (queue_tail == 2'(index))),
      .test_mode (test_mode),
      .clk_gated (queue_clk[index])
    );

    always_ff @(posedge queue_clk[index]) begin
      stored <= egress_beat;
    end

    assign queue_data[index] = stored;
  end

  assign egress_out_valid = queue_count != 3'd0;

  assign {egress_out_tag, egress_out_last, egress_out_count, egress_out_data} = queue_data[queue_head];

endmodule
