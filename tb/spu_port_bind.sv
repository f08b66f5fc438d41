// Port checker on every partition
bind spu_partition spu_port_checker u_port_checker (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .partition_id(partition_id),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .in_data(in_data),
  .in_last(in_last),
  .out_valid(out_valid),
  .out_ready(out_ready),
  .out_data(out_data),
  .out_count(out_count),
  .out_last(out_last),
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .ring_out_valid(ring_out_valid),
  .ring_out_response(ring_out_response),
  .ring_out_write(ring_out_write),
  .ring_out_error(ring_out_error),
  .ring_out_target(ring_out_target),
  .ring_out_addr(ring_out_addr),
  .ring_out_data(ring_out_data)
);
