// Batch distributor

module spu_distributor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // oldest beat of the receive buffer
  input  logic         head_valid,
  input  logic [1:0]   head_half_valid,
  input  logic [5:0]   head_tag,
  input  logic [1:0]   head_last,
  input  logic [511:0] head_data,
  output logic         head_pop,

  // west ingress bus
  output logic         west_valid,
  input  logic         west_ready,
  output logic [2:0]   west_tag,
  output logic         west_last,
  output logic [255:0] west_data,

  // east ingress bus
  output logic         east_valid,
  input  logic         east_ready,
  output logic [2:0]   east_tag,
  output logic         east_last,
  output logic [255:0] east_data
);

  localparam int HALF_WIDTH = 3 + 1 + 256;

  logic [1:0]            half_sent;
  logic                  pending_low;
  logic                  pending_high;
  logic                  east_low;
  logic                  east_high;
  logic                  west_queue_ready;
  logic                  east_queue_ready;
  logic                  move_low;
  logic                  move_high;
  logic [HALF_WIDTH-1:0] half_low;
  logic [HALF_WIDTH-1:0] half_high;
  logic                  west_push;
  logic                  east_push;
  logic [HALF_WIDTH-1:0] west_beat;
  logic [HALF_WIDTH-1:0] east_beat;
  logic [HALF_WIDTH-1:0] west_head;
  logic [HALF_WIDTH-1:0] east_head;

  // Split the beat into halves
  assign half_low  = {head_tag[2:0], head_last[0], head_data[255:0]};
  assign half_high = {head_tag[5:3], head_last[1], head_data[511:256]};

  // Partitions 2, 3, 6 and 7 have tag bit 1 set and lie on the east side
  assign east_low  = head_tag[1];
  assign east_high = head_tag[4];

  assign pending_low  = head_valid & head_half_valid[0] & ~half_sent[0];
  assign pending_high = head_valid & head_half_valid[1] & ~half_sent[1];

  // Move each half when its side has room, half 0 first on a shared side
  assign move_low  = pending_low & (east_low ? east_queue_ready : west_queue_ready);
  assign move_high = pending_high
                   & (east_high ? east_queue_ready : west_queue_ready)
                   & ~(pending_low & (east_low == east_high));

  assign head_pop = head_valid & (~pending_low | move_low) & (~pending_high | move_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sent <= '0;
    end else if (head_pop) begin
      half_sent <= '0;
    end else begin
      half_sent <= half_sent | {move_high, move_low};
    end
  end

  // Steer the halves to the side queues
  assign west_push = (move_low & ~east_low) | (move_high & ~east_high);
  assign east_push = (move_low & east_low) | (move_high & east_high);
  assign west_beat = (pending_low & ~east_low) ? half_low : half_high;
  assign east_beat = (pending_low & east_low) ? half_low : half_high;

  spu_skid_buffer #(
    .WIDTH (HALF_WIDTH)
  ) u_west_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (west_push),
    .in_ready  (west_queue_ready),
    .in_data   (west_beat),
    .out_valid (west_valid),
    .out_ready (west_ready),
    .out_data  (west_head)
  );

  spu_skid_buffer #(
    .WIDTH (HALF_WIDTH)
  ) u_east_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (east_push),
    .in_ready  (east_queue_ready),
    .in_data   (east_beat),
    .out_valid (east_valid),
    .out_ready (east_ready),
    .out_data  (east_head)
  );

  assign {west_tag, west_last, west_data} = west_head;
  assign {east_tag, east_last, east_data} = east_head;

endmodule
