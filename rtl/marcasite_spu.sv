// Marcasite-SPU cluster

module marcasite_spu (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [65:0]  scan_in,
  output logic [65:0]  scan_out,

  // register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic         ring_in_write,
  input  logic [15:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_error,

  // host receive link
  input  logic [1:0]   host_rx_valid,
  input  logic [5:0]   host_rx_tag,
  input  logic [1:0]   host_rx_last,
  input  logic [511:0] host_rx_data,
  output logic         host_rx_credit,
  output logic         host_rx_link_up,

  // host transmit link
  output logic [1:0]   host_tx_valid,
  output logic [5:0]   host_tx_tag,
  output logic [1:0]   host_tx_last,
  output logic [7:0]   host_tx_count,
  output logic [511:0] host_tx_data,
  output logic         host_tx_link_up,
  input  logic         host_tx_credit
);

  // Resets
  logic         core_reset_n;
  logic         ring_reset_n;
  logic         reset_rx_n;
  logic         reset_distributor_n;
  logic         reset_west_inner_n;
  logic         reset_west_outer_n;
  logic         reset_east_inner_n;
  logic         reset_east_outer_n;
  logic         reset_tx_n;

  // Receive buffer head
  logic         link_up_next;
  logic         head_valid;
  logic [1:0]   head_half_valid;
  logic [5:0]   head_tag;
  logic [1:0]   head_last;
  logic [511:0] head_data;
  logic         head_pop;

  // Ingress buses
  logic         west_ingress_valid;
  logic         west_ingress_ready;
  logic [2:0]   west_ingress_tag;
  logic         west_ingress_last;
  logic [255:0] west_ingress_data;
  logic         west_onward_valid;
  logic         west_onward_ready;
  logic [2:0]   west_onward_tag;
  logic         west_onward_last;
  logic [255:0] west_onward_data;
  logic         west_outer_last;
  logic [255:0] west_outer_data;
  logic         east_ingress_valid;
  logic         east_ingress_ready;
  logic [2:0]   east_ingress_tag;
  logic         east_ingress_last;
  logic [255:0] east_ingress_data;
  logic         east_onward_valid;
  logic         east_onward_ready;
  logic [2:0]   east_onward_tag;
  logic         east_onward_last;
  logic [255:0] east_onward_data;
  logic         east_outer_last;
  logic [255:0] east_outer_data;

  // Egress buses
  logic         west_outer_egress_valid;
  logic         west_outer_egress_ready;
  logic [2:0]   west_outer_egress_tag;
  logic         west_outer_egress_last;
  logic [3:0]   west_outer_egress_count;
  logic [255:0] west_outer_egress_data;
  logic         west_egress_valid;
  logic         west_egress_ready;
  logic [2:0]   west_egress_tag;
  logic         west_egress_last;
  logic [3:0]   west_egress_count;
  logic [255:0] west_egress_data;
  logic         east_outer_egress_valid;
  logic         east_outer_egress_ready;
  logic [2:0]   east_outer_egress_tag;
  logic         east_outer_egress_last;
  logic [3:0]   east_outer_egress_count;
  logic [255:0] east_outer_egress_data;
  logic         east_egress_valid;
  logic         east_egress_ready;
  logic [2:0]   east_egress_tag;
  logic         east_egress_last;
  logic [3:0]   east_egress_count;
  logic [255:0] east_egress_data;

  // Collected beat
  logic         send_ready;
  logic [1:0]   beat_valid;
  logic [5:0]   beat_tag;
  logic [1:0]   beat_last;
  logic [7:0]   beat_count;
  logic [511:0] beat_data;

  // Partition ports, by partition number
  logic [7:0]   partition_in_valid;
  logic [7:0]   partition_in_ready;
  logic [7:0]   partition_out_valid;
  logic [7:0]   partition_out_ready;
  logic [7:0]   partition_out_last;
  logic [3:0]   partition_out_count [8];
  logic [255:0] partition_out_data [8];

  // Cluster ring, the flit leaving each stop
  logic         master_flit_valid;
  logic         master_flit_response;
  logic         master_flit_write;
  logic         master_flit_error;
  logic [3:0]   master_flit_target;
  logic [11:0]  master_flit_addr;
  logic [31:0]  master_flit_data;
  logic [7:0]   flit_valid;
  logic [7:0]   flit_response;
  logic [7:0]   flit_write;
  logic [7:0]   flit_error;
  logic [3:0]   flit_target [8];
  logic [11:0]  flit_addr [8];
  logic [31:0]  flit_data [8];

  // Synchronize the resets
  spu_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_reset_n)
  );

  spu_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .data_in  (ring_rst_n),
    .data_out (ring_reset_n)
  );

  // Copy the core reset for each unit
  // One register per unit keeps the synchronized reset from crossing the
  // spine in a single cycle; every copy releases one cycle after the
  // synchronizer, well inside the link-up delay.
  always_ff @(posedge core_clk) begin
    reset_rx_n          <= core_reset_n;
    reset_distributor_n <= core_reset_n;
    reset_west_inner_n  <= core_reset_n;
    reset_west_outer_n  <= core_reset_n;
    reset_east_inner_n  <= core_reset_n;
    reset_east_outer_n  <= core_reset_n;
    reset_tx_n          <= core_reset_n;
  end

  // Top scan chains are stitched after synthesis
  assign scan_out[9:0] = '0;

  // Host receive link
  spu_host_rx u_host_rx (
    .clk             (core_clk),
    .rst_n           (reset_rx_n),
    .test_mode       (test_mode),
    .host_rx_valid   (host_rx_valid),
    .host_rx_tag     (host_rx_tag),
    .host_rx_last    (host_rx_last),
    .host_rx_data    (host_rx_data),
    .host_rx_credit  (host_rx_credit),
    .host_rx_link_up (host_rx_link_up),
    .link_up_next    (link_up_next),
    .head_valid      (head_valid),
    .head_half_valid (head_half_valid),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .head_data       (head_data),
    .head_pop        (head_pop)
  );

  // Batch distributor
  spu_distributor u_distributor (
    .clk             (core_clk),
    .rst_n           (reset_distributor_n),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_half_valid (head_half_valid),
    .head_tag        (head_tag),
    .head_last       (head_last),
    .head_data       (head_data),
    .head_pop        (head_pop),
    .west_valid      (west_ingress_valid),
    .west_ready      (west_ingress_ready),
    .west_tag        (west_ingress_tag),
    .west_last       (west_ingress_last),
    .west_data       (west_ingress_data),
    .east_valid      (east_ingress_valid),
    .east_ready      (east_ingress_ready),
    .east_tag        (east_ingress_tag),
    .east_last       (east_ingress_last),
    .east_data       (east_ingress_data)
  );

  // West inner stop, partitions 1 and 5
  spu_spine_stop #(
    .SOUTH_ID (3'd1),
    .NORTH_ID (3'd5)
  ) u_stop_west_inner (
    .clk               (core_clk),
    .rst_n             (reset_west_inner_n),
    .test_mode         (test_mode),
    .ingress_in_valid  (west_ingress_valid),
    .ingress_in_ready  (west_ingress_ready),
    .ingress_in_tag    (west_ingress_tag),
    .ingress_in_last   (west_ingress_last),
    .ingress_in_data   (west_ingress_data),
    .ingress_out_valid (west_onward_valid),
    .ingress_out_ready (west_onward_ready),
    .ingress_out_tag   (west_onward_tag),
    .ingress_out_last  (west_onward_last),
    .ingress_out_data  (west_onward_data),
    .south_in_valid    (partition_in_valid[1]),
    .south_in_ready    (partition_in_ready[1]),
    .north_in_valid    (partition_in_valid[5]),
    .north_in_ready    (partition_in_ready[5]),
    .south_out_valid   (partition_out_valid[1]),
    .south_out_ready   (partition_out_ready[1]),
    .south_out_last    (partition_out_last[1]),
    .south_out_count   (partition_out_count[1]),
    .south_out_data    (partition_out_data[1]),
    .north_out_valid   (partition_out_valid[5]),
    .north_out_ready   (partition_out_ready[5]),
    .north_out_last    (partition_out_last[5]),
    .north_out_count   (partition_out_count[5]),
    .north_out_data    (partition_out_data[5]),
    .egress_in_valid   (west_outer_egress_valid),
    .egress_in_ready   (west_outer_egress_ready),
    .egress_in_tag     (west_outer_egress_tag),
    .egress_in_last    (west_outer_egress_last),
    .egress_in_count   (west_outer_egress_count),
    .egress_in_data    (west_outer_egress_data),
    .egress_out_valid  (west_egress_valid),
    .egress_out_ready  (west_egress_ready),
    .egress_out_tag    (west_egress_tag),
    .egress_out_last   (west_egress_last),
    .egress_out_count  (west_egress_count),
    .egress_out_data   (west_egress_data)
  );

  // West outer stop, partitions 0 and 4, at the end of both buses
  spu_spine_stop #(
    .SOUTH_ID (3'd0),
    .NORTH_ID (3'd4)
  ) u_stop_west_outer (
    .clk               (core_clk),
    .rst_n             (reset_west_outer_n),
    .test_mode         (test_mode),
    .ingress_in_valid  (west_onward_valid),
    .ingress_in_ready  (west_onward_ready),
    .ingress_in_tag    (west_onward_tag),
    .ingress_in_last   (west_onward_last),
    .ingress_in_data   (west_onward_data),
    .ingress_out_valid (),
    .ingress_out_ready (1'b0),
    .ingress_out_tag   (),
    .ingress_out_last  (west_outer_last),
    .ingress_out_data  (west_outer_data),
    .south_in_valid    (partition_in_valid[0]),
    .south_in_ready    (partition_in_ready[0]),
    .north_in_valid    (partition_in_valid[4]),
    .north_in_ready    (partition_in_ready[4]),
    .south_out_valid   (partition_out_valid[0]),
    .south_out_ready   (partition_out_ready[0]),
    .south_out_last    (partition_out_last[0]),
    .south_out_count   (partition_out_count[0]),
    .south_out_data    (partition_out_data[0]),
    .north_out_valid   (partition_out_valid[4]),
    .north_out_ready   (partition_out_ready[4]),
    .north_out_last    (partition_out_last[4]),
    .north_out_count   (partition_out_count[4]),
    .north_out_data    (partition_out_data[4]),
    .egress_in_valid   (1'b0),
    .egress_in_ready   (),
    .egress_in_tag     (3'd0),
    .egress_in_last    (1'b0),
    .egress_in_count   (4'd0),
    .egress_in_data    (256'd0),
    .egress_out_valid  (west_outer_egress_valid),
    .egress_out_ready  (west_outer_egress_ready),
    .egress_out_tag    (west_outer_egress_tag),
    .egress_out_last   (west_outer_egress_last),
    .egress_out_count  (west_outer_egress_count),
    .egress_out_data   (west_outer_egress_data)
  );

  // East inner stop, partitions 2 and 6
  spu_spine_stop #(
    .SOUTH_ID (3'd2),
    .NORTH_ID (3'd6)
  ) u_stop_east_inner (
    .clk               (core_clk),
    .rst_n             (reset_east_inner_n),
    .test_mode         (test_mode),
    .ingress_in_valid  (east_ingress_valid),
    .ingress_in_ready  (east_ingress_ready),
    .ingress_in_tag    (east_ingress_tag),
    .ingress_in_last   (east_ingress_last),
    .ingress_in_data   (east_ingress_data),
    .ingress_out_valid (east_onward_valid),
    .ingress_out_ready (east_onward_ready),
    .ingress_out_tag   (east_onward_tag),
    .ingress_out_last  (east_onward_last),
    .ingress_out_data  (east_onward_data),
    .south_in_valid    (partition_in_valid[2]),
    .south_in_ready    (partition_in_ready[2]),
    .north_in_valid    (partition_in_valid[6]),
    .north_in_ready    (partition_in_ready[6]),
    .south_out_valid   (partition_out_valid[2]),
    .south_out_ready   (partition_out_ready[2]),
    .south_out_last    (partition_out_last[2]),
    .south_out_count   (partition_out_count[2]),
    .south_out_data    (partition_out_data[2]),
    .north_out_valid   (partition_out_valid[6]),
    .north_out_ready   (partition_out_ready[6]),
    .north_out_last    (partition_out_last[6]),
    .north_out_count   (partition_out_count[6]),
    .north_out_data    (partition_out_data[6]),
    .egress_in_valid   (east_outer_egress_valid),
    .egress_in_ready   (east_outer_egress_ready),
    .egress_in_tag     (east_outer_egress_tag),
    .egress_in_last    (east_outer_egress_last),
    .egress_in_count   (east_outer_egress_count),
    .egress_in_data    (east_outer_egress_data),
    .egress_out_valid  (east_egress_valid),
    .egress_out_ready  (east_egress_ready),
    .egress_out_tag    (east_egress_tag),
    .egress_out_last   (east_egress_last),
    .egress_out_count  (east_egress_count),
    .egress_out_data   (east_egress_data)
  );

  // East outer stop, partitions 3 and 7, at the end of both buses
  spu_spine_stop #(
    .SOUTH_ID (3'd3),
    .NORTH_ID (3'd7)
  ) u_stop_east_outer (
    .clk               (core_clk),
    .rst_n             (reset_east_outer_n),
    .test_mode         (test_mode),
    .ingress_in_valid  (east_onward_valid),
    .ingress_in_ready  (east_onward_ready),
    .ingress_in_tag    (east_onward_tag),
    .ingress_in_last   (east_onward_last),
    .ingress_in_data   (east_onward_data),
    .ingress_out_valid (),
    .ingress_out_ready (1'b0),
    .ingress_out_tag   (),
    .ingress_out_last  (east_outer_last),
    .ingress_out_data  (east_outer_data),
    .south_in_valid    (partition_in_valid[3]),
    .south_in_ready    (partition_in_ready[3]),
    .north_in_valid    (partition_in_valid[7]),
    .north_in_ready    (partition_in_ready[7]),
    .south_out_valid   (partition_out_valid[3]),
    .south_out_ready   (partition_out_ready[3]),
    .south_out_last    (partition_out_last[3]),
    .south_out_count   (partition_out_count[3]),
    .south_out_data    (partition_out_data[3]),
    .north_out_valid   (partition_out_valid[7]),
    .north_out_ready   (partition_out_ready[7]),
    .north_out_last    (partition_out_last[7]),
    .north_out_count   (partition_out_count[7]),
    .north_out_data    (partition_out_data[7]),
    .egress_in_valid   (1'b0),
    .egress_in_ready   (),
    .egress_in_tag     (3'd0),
    .egress_in_last    (1'b0),
    .egress_in_count   (4'd0),
    .egress_in_data    (256'd0),
    .egress_out_valid  (east_outer_egress_valid),
    .egress_out_ready  (east_outer_egress_ready),
    .egress_out_tag    (east_outer_egress_tag),
    .egress_out_last   (east_outer_egress_last),
    .egress_out_count  (east_outer_egress_count),
    .egress_out_data   (east_outer_egress_data)
  );

  // Result collector
  spu_collector u_collector (
    .send_ready (send_ready),
    .west_valid (west_egress_valid),
    .west_ready (west_egress_ready),
    .west_tag   (west_egress_tag),
    .west_last  (west_egress_last),
    .west_count (west_egress_count),
    .west_data  (west_egress_data),
    .east_valid (east_egress_valid),
    .east_ready (east_egress_ready),
    .east_tag   (east_egress_tag),
    .east_last  (east_egress_last),
    .east_count (east_egress_count),
    .east_data  (east_egress_data),
    .beat_valid (beat_valid),
    .beat_tag   (beat_tag),
    .beat_last  (beat_last),
    .beat_count (beat_count),
    .beat_data  (beat_data)
  );

  // Host transmit link
  spu_host_tx u_host_tx (
    .clk             (core_clk),
    .rst_n           (reset_tx_n),
    .test_mode       (test_mode),
    .link_up_next    (link_up_next),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_last       (beat_last),
    .beat_count      (beat_count),
    .beat_data       (beat_data),
    .send_ready      (send_ready),
    .host_tx_valid   (host_tx_valid),
    .host_tx_tag     (host_tx_tag),
    .host_tx_last    (host_tx_last),
    .host_tx_count   (host_tx_count),
    .host_tx_data    (host_tx_data),
    .host_tx_link_up (host_tx_link_up),
    .host_tx_credit  (host_tx_credit)
  );

  // Ring master
  spu_ring_master u_ring_master (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_ready),
    .ring_in_write     (ring_in_write),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .ring_out_error    (ring_out_error),
    .flit_out_valid    (master_flit_valid),
    .flit_out_response (master_flit_response),
    .flit_out_write    (master_flit_write),
    .flit_out_error    (master_flit_error),
    .flit_out_target   (master_flit_target),
    .flit_out_addr     (master_flit_addr),
    .flit_out_data     (master_flit_data),
    .flit_in_valid     (flit_valid[4]),
    .flit_in_response  (flit_response[4]),
    .flit_in_write     (flit_write[4]),
    .flit_in_error     (flit_error[4]),
    .flit_in_data      (flit_data[4]),
    .core_rst_n        (core_reset_n),
    .rx_link_up        (host_rx_link_up),
    .tx_link_up        (host_tx_link_up)
  );

  // Partitions. The ring runs master, 0, 1, 2, 3, 7, 6, 5, 4, master.
  spu_partition u_partition_0 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[16:10]),
    .scan_out          (scan_out[16:10]),
    .partition_id      (3'd0),
    .in_valid          (partition_in_valid[0]),
    .in_ready          (partition_in_ready[0]),
    .in_last           (west_outer_last),
    .in_data           (west_outer_data),
    .out_valid         (partition_out_valid[0]),
    .out_ready         (partition_out_ready[0]),
    .out_last          (partition_out_last[0]),
    .out_count         (partition_out_count[0]),
    .out_data          (partition_out_data[0]),
    .ring_in_valid     (master_flit_valid),
    .ring_in_response  (master_flit_response),
    .ring_in_write     (master_flit_write),
    .ring_in_error     (master_flit_error),
    .ring_in_target    (master_flit_target),
    .ring_in_addr      (master_flit_addr),
    .ring_in_data      (master_flit_data),
    .ring_out_valid    (flit_valid[0]),
    .ring_out_response (flit_response[0]),
    .ring_out_write    (flit_write[0]),
    .ring_out_error    (flit_error[0]),
    .ring_out_target   (flit_target[0]),
    .ring_out_addr     (flit_addr[0]),
    .ring_out_data     (flit_data[0])
  );

  spu_partition u_partition_1 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:17]),
    .scan_out          (scan_out[23:17]),
    .partition_id      (3'd1),
    .in_valid          (partition_in_valid[1]),
    .in_ready          (partition_in_ready[1]),
    .in_last           (west_onward_last),
    .in_data           (west_onward_data),
    .out_valid         (partition_out_valid[1]),
    .out_ready         (partition_out_ready[1]),
    .out_last          (partition_out_last[1]),
    .out_count         (partition_out_count[1]),
    .out_data          (partition_out_data[1]),
    .ring_in_valid     (flit_valid[0]),
    .ring_in_response  (flit_response[0]),
    .ring_in_write     (flit_write[0]),
    .ring_in_error     (flit_error[0]),
    .ring_in_target    (flit_target[0]),
    .ring_in_addr      (flit_addr[0]),
    .ring_in_data      (flit_data[0]),
    .ring_out_valid    (flit_valid[1]),
    .ring_out_response (flit_response[1]),
    .ring_out_write    (flit_write[1]),
    .ring_out_error    (flit_error[1]),
    .ring_out_target   (flit_target[1]),
    .ring_out_addr     (flit_addr[1]),
    .ring_out_data     (flit_data[1])
  );

  spu_partition u_partition_2 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[30:24]),
    .scan_out          (scan_out[30:24]),
    .partition_id      (3'd2),
    .in_valid          (partition_in_valid[2]),
    .in_ready          (partition_in_ready[2]),
    .in_last           (east_onward_last),
    .in_data           (east_onward_data),
    .out_valid         (partition_out_valid[2]),
    .out_ready         (partition_out_ready[2]),
    .out_last          (partition_out_last[2]),
    .out_count         (partition_out_count[2]),
    .out_data          (partition_out_data[2]),
    .ring_in_valid     (flit_valid[1]),
    .ring_in_response  (flit_response[1]),
    .ring_in_write     (flit_write[1]),
    .ring_in_error     (flit_error[1]),
    .ring_in_target    (flit_target[1]),
    .ring_in_addr      (flit_addr[1]),
    .ring_in_data      (flit_data[1]),
    .ring_out_valid    (flit_valid[2]),
    .ring_out_response (flit_response[2]),
    .ring_out_write    (flit_write[2]),
    .ring_out_error    (flit_error[2]),
    .ring_out_target   (flit_target[2]),
    .ring_out_addr     (flit_addr[2]),
    .ring_out_data     (flit_data[2])
  );

  spu_partition u_partition_3 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[37:31]),
    .scan_out          (scan_out[37:31]),
    .partition_id      (3'd3),
    .in_valid          (partition_in_valid[3]),
    .in_ready          (partition_in_ready[3]),
    .in_last           (east_outer_last),
    .in_data           (east_outer_data),
    .out_valid         (partition_out_valid[3]),
    .out_ready         (partition_out_ready[3]),
    .out_last          (partition_out_last[3]),
    .out_count         (partition_out_count[3]),
    .out_data          (partition_out_data[3]),
    .ring_in_valid     (flit_valid[2]),
    .ring_in_response  (flit_response[2]),
    .ring_in_write     (flit_write[2]),
    .ring_in_error     (flit_error[2]),
    .ring_in_target    (flit_target[2]),
    .ring_in_addr      (flit_addr[2]),
    .ring_in_data      (flit_data[2]),
    .ring_out_valid    (flit_valid[3]),
    .ring_out_response (flit_response[3]),
    .ring_out_write    (flit_write[3]),
    .ring_out_error    (flit_error[3]),
    .ring_out_target   (flit_target[3]),
    .ring_out_addr     (flit_addr[3]),
    .ring_out_data     (flit_data[3])
  );

  spu_partition u_partition_4 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[44:38]),
    .scan_out          (scan_out[44:38]),
    .partition_id      (3'd4),
    .in_valid          (partition_in_valid[4]),
    .in_ready          (partition_in_ready[4]),
    .in_last           (west_outer_last),
    .in_data           (west_outer_data),
    .out_valid         (partition_out_valid[4]),
    .out_ready         (partition_out_ready[4]),
    .out_last          (partition_out_last[4]),
    .out_count         (partition_out_count[4]),
    .out_data          (partition_out_data[4]),
    .ring_in_valid     (flit_valid[5]),
    .ring_in_response  (flit_response[5]),
    .ring_in_write     (flit_write[5]),
    .ring_in_error     (flit_error[5]),
    .ring_in_target    (flit_target[5]),
    .ring_in_addr      (flit_addr[5]),
    .ring_in_data      (flit_data[5]),
    .ring_out_valid    (flit_valid[4]),
    .ring_out_response (flit_response[4]),
    .ring_out_write    (flit_write[4]),
    .ring_out_error    (flit_error[4]),
    .ring_out_target   (flit_target[4]),
    .ring_out_addr     (flit_addr[4]),
    .ring_out_data     (flit_data[4])
  );

  spu_partition u_partition_5 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[51:45]),
    .scan_out          (scan_out[51:45]),
    .partition_id      (3'd5),
    .in_valid          (partition_in_valid[5]),
    .in_ready          (partition_in_ready[5]),
    .in_last           (west_onward_last),
    .in_data           (west_onward_data),
    .out_valid         (partition_out_valid[5]),
    .out_ready         (partition_out_ready[5]),
    .out_last          (partition_out_last[5]),
    .out_count         (partition_out_count[5]),
    .out_data          (partition_out_data[5]),
    .ring_in_valid     (flit_valid[6]),
    .ring_in_response  (flit_response[6]),
    .ring_in_write     (flit_write[6]),
    .ring_in_error     (flit_error[6]),
    .ring_in_target    (flit_target[6]),
    .ring_in_addr      (flit_addr[6]),
    .ring_in_data      (flit_data[6]),
    .ring_out_valid    (flit_valid[5]),
    .ring_out_response (flit_response[5]),
    .ring_out_write    (flit_write[5]),
    .ring_out_error    (flit_error[5]),
    .ring_out_target   (flit_target[5]),
    .ring_out_addr     (flit_addr[5]),
    .ring_out_data     (flit_data[5])
  );

  spu_partition u_partition_6 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[58:52]),
    .scan_out          (scan_out[58:52]),
    .partition_id      (3'd6),
    .in_valid          (partition_in_valid[6]),
    .in_ready          (partition_in_ready[6]),
    .in_last           (east_onward_last),
    .in_data           (east_onward_data),
    .out_valid         (partition_out_valid[6]),
    .out_ready         (partition_out_ready[6]),
    .out_last          (partition_out_last[6]),
    .out_count         (partition_out_count[6]),
    .out_data          (partition_out_data[6]),
    .ring_in_valid     (flit_valid[7]),
    .ring_in_response  (flit_response[7]),
    .ring_in_write     (flit_write[7]),
    .ring_in_error     (flit_error[7]),
    .ring_in_target    (flit_target[7]),
    .ring_in_addr      (flit_addr[7]),
    .ring_in_data      (flit_data[7]),
    .ring_out_valid    (flit_valid[6]),
    .ring_out_response (flit_response[6]),
    .ring_out_write    (flit_write[6]),
    .ring_out_error    (flit_error[6]),
    .ring_out_target   (flit_target[6]),
    .ring_out_addr     (flit_addr[6]),
    .ring_out_data     (flit_data[6])
  );

  spu_partition u_partition_7 (
    .core_clk          (core_clk),
    .ring_clk          (ring_clk),
    .core_rst_n        (core_rst_n),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[65:59]),
    .scan_out          (scan_out[65:59]),
    .partition_id      (3'd7),
    .in_valid          (partition_in_valid[7]),
    .in_ready          (partition_in_ready[7]),
    .in_last           (east_outer_last),
    .in_data           (east_outer_data),
    .out_valid         (partition_out_valid[7]),
    .out_ready         (partition_out_ready[7]),
    .out_last          (partition_out_last[7]),
    .out_count         (partition_out_count[7]),
    .out_data          (partition_out_data[7]),
    .ring_in_valid     (flit_valid[3]),
    .ring_in_response  (flit_response[3]),
    .ring_in_write     (flit_write[3]),
    .ring_in_error     (flit_error[3]),
    .ring_in_target    (flit_target[3]),
    .ring_in_addr      (flit_addr[3]),
    .ring_in_data      (flit_data[3]),
    .ring_out_valid    (flit_valid[7]),
    .ring_out_response (flit_response[7]),
    .ring_out_write    (flit_write[7]),
    .ring_out_error    (flit_error[7]),
    .ring_out_target   (flit_target[7]),
    .ring_out_addr     (flit_addr[7]),
    .ring_out_data     (flit_data[7])
  );

endmodule
