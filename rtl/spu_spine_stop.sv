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
  logic [2:0]               source_valid;
  logic [2:0]               grant;
  logic [2:0]               grant_next;
  logic [2:0]               moved;
  logic [1:0]               recent_source;
  logic [1:0]               recent_next;
  logic                     egress_buffer_ready;
  logic                     egress_push;
  logic [EGRESS_WIDTH-1:0]  egress_beat;
  logic [EGRESS_WIDTH-1:0]  egress_head;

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

  // Egress sources: 0 upstream, 1 south partition, 2 north partition
  assign source_valid = {north_out_valid, south_out_valid, egress_in_valid};

  // Ready comes from the grant register, so no path crosses the stop
  assign egress_in_ready = grant[0] & egress_buffer_ready;
  assign south_out_ready = grant[1] & egress_buffer_ready;
  assign north_out_ready = grant[2] & egress_buffer_ready;

  assign moved = grant & source_valid & {3{egress_buffer_ready}};

  always_comb begin
    unique case (moved)
      3'b001:  recent_next = 2'd0;
      3'b010:  recent_next = 2'd1;
      3'b100:  recent_next = 2'd2;
      default: recent_next = recent_source;
    endcase
  end

  // Grant the first requester after the most recent one
  always_comb begin
    unique case (recent_next)
      2'd0:    grant_next = source_valid[1] ? 3'b010 : source_valid[2] ? 3'b100 : {2'b00, source_valid[0]};
      2'd1:    grant_next = source_valid[2] ? 3'b100 : source_valid[0] ? 3'b001 : {1'b0, source_valid[1], 1'b0};
      default: grant_next = source_valid[0] ? 3'b001 : source_valid[1] ? 3'b010 : {source_valid[2], 2'b00};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant         <= '0;
      recent_source <= 2'd2;
    end else begin
      grant         <= grant_next;
      recent_source <= recent_next;
    end
  end

  // Select the granted beat, tagging partition beats with their source
  assign egress_push = |moved;

  always_comb begin
    egress_beat = '0;
    if (grant[0]) begin
      egress_beat = egress_beat | {egress_in_tag, egress_in_last, egress_in_count, egress_in_data};
    end
    if (grant[1]) begin
      egress_beat = egress_beat | {SOUTH_ID, south_out_last, south_out_count, south_out_data};
    end
    if (grant[2]) begin
      egress_beat = egress_beat | {NORTH_ID, north_out_last, north_out_count, north_out_data};
    end
  end

  spu_skid_buffer #(
    .WIDTH (EGRESS_WIDTH)
  ) u_egress_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (egress_push),
    .in_ready  (egress_buffer_ready),
    .in_data   (egress_beat),
    .out_valid (egress_out_valid),
    .out_ready (egress_out_ready),
    .out_data  (egress_head)
  );

  assign {egress_out_tag, egress_out_last, egress_out_count, egress_out_data} = egress_head;

endmodule
