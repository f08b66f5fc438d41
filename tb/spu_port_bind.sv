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
  .out_last(out_last)
);
