// Stream memory bank

module spu_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic        data_load,
  input  logic [63:0] data,
  output logic [63:0] read_data
);

  logic        enable_pin;
  logic        write_pin;
  logic [7:0]  address_pin;
  logic [63:0] data_pin;
  logic        data_clk;

  // Register the macro pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_pin  <= 1'b0;
      write_pin   <= 1'b0;
      address_pin <= '0;
    end else begin
      enable_pin <= access;
      write_pin  <= access & write;
      if (access) begin
        address_pin <= row;
      end
    end
  end

  // Gate the write data register
  spu_clock_gate u_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (data_load),
    .test_mode (test_mode),
    .clk_gated (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_pin <= data;
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable_pin),
    .we_in   (write_pin),
    .addr_in (address_pin),
    .wd_in   (data_pin),
    .rd_out  (read_data)
  );

endmodule
