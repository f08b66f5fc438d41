// Host transmit link

module spu_host_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // link-up from the receive link
  input  logic         link_up_next,

  // beat from the collector
  input  logic [1:0]   beat_valid,
  input  logic [5:0]   beat_tag,
  input  logic [1:0]   beat_last,
  input  logic [7:0]   beat_count,
  input  logic [511:0] beat_data,
  output logic         send_ready,

  // host port
  output logic [1:0]   host_tx_valid,
  output logic [5:0]   host_tx_tag,
  output logic [1:0]   host_tx_last,
  output logic [7:0]   host_tx_count,
  output logic [511:0] host_tx_data,
  output logic         host_tx_link_up,
  input  logic         host_tx_credit
);

  logic       port_credit;
  logic       credit_grant;
  logic       beat_sent;
  logic [7:0] credit_count;
  logic [7:0] credit_next;
  logic       output_clk;

  // Register the port and the link state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credit     <= 1'b0;
      host_tx_link_up <= 1'b0;
    end else begin
      port_credit     <= host_tx_credit;
      host_tx_link_up <= link_up_next;
    end
  end

  // Count credits while the link is up, saturating at 255
  assign credit_grant = port_credit & host_tx_link_up;
  assign beat_sent    = beat_valid != 2'b00;

  always_comb begin
    credit_next = credit_count;
    if (!link_up_next) begin
      credit_next = '0;
    end else if (credit_grant && !beat_sent && credit_count != 8'hFF) begin
      credit_next = credit_count + 8'd1;
    end else if (!credit_grant && beat_sent) begin
      credit_next = credit_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
      send_ready   <= 1'b0;
    end else begin
      credit_count <= credit_next;
      send_ready   <= credit_next != 8'd0;
    end
  end

  // Drive the port from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_valid <= '0;
    end else begin
      host_tx_valid <= beat_valid;
    end
  end

  spu_clock_gate u_output_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (beat_sent),
    .test_mode (test_mode),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    host_tx_tag   <= beat_tag;
    host_tx_last  <= beat_last;
    host_tx_count <= beat_count;
    host_tx_data  <= beat_data;
  end

endmodule
