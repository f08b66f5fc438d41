// Micro-op RAM

module spu_uop_ram (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_pin;
  logic [5:0]  read_address_pin;
  logic        write_pin;
  logic [5:0]  write_address_pin;
  logic [63:0] write_data_pin;
  logic        write_data_clk;

  // Register the read port pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pin         <= 1'b0;
      read_address_pin <= '0;
    end else begin
      read_pin <= read;
      if (read) begin
        read_address_pin <= read_address;
      end
    end
  end

  // Register the write port pins
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      write_pin         <= 1'b0;
      write_address_pin <= '0;
    end else begin
      write_pin <= write;
      if (write) begin
        write_address_pin <= write_address;
      end
    end
  end

  spu_clock_gate u_write_data_gate (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .enable    (write),
    .test_mode (test_mode),
    .clk_gated (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_pin <= write_data;
  end

  fakeregfile_64x64 u_ram (
    .wclk      (ring_clk),
    .wen_in    (write_pin),
    .waddr_in  (write_address_pin),
    .wdata_in  (write_data_pin),
    .wmask_in  ({64{1'b1}}),
    .rclk      (core_clk),
    .ren_in    (read_pin),
    .raddr_in  (read_address_pin),
    .rdata_out (read_data)
  );

endmodule
