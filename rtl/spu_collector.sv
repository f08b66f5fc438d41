// Result collector

module spu_collector (
  // transmit link may send a beat this cycle
  input  logic         send_ready,

  // west egress bus
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [2:0]   west_tag,
  input  logic         west_last,
  input  logic [3:0]   west_count,
  input  logic [255:0] west_data,

  // east egress bus
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [2:0]   east_tag,
  input  logic         east_last,
  input  logic [3:0]   east_count,
  input  logic [255:0] east_data,

  // beat for the transmit link
  output logic [1:0]   beat_valid,
  output logic [5:0]   beat_tag,
  output logic [1:0]   beat_last,
  output logic [7:0]   beat_count,
  output logic [511:0] beat_data
);

  // Take the oldest beat of each side in the same cycle
  assign west_ready = send_ready;
  assign east_ready = send_ready;

  // Fill half 0 from the west and half 1 from the east
  assign beat_valid = {east_valid, west_valid} & {2{send_ready}};
  assign beat_tag   = {east_tag, west_tag};
  assign beat_last  = {east_last, west_last};
  assign beat_count = {east_count, west_count};
  assign beat_data  = {east_data, west_data};

endmodule
