// Bank schedule

module spu_bank_schedule (
  input  logic         bist_active,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_row,
  input  logic         bist_value,
  input  logic [7:0]   read_enable,
  input  logic [63:0]  read_row,
  input  logic [7:0]   staged_valid,
  input  logic [63:0]  staged_row,
  input  logic [7:0]   new_valid,
  input  logic [63:0]  new_row,
  input  logic [511:0] new_data,
  output logic [7:0]   new_accept,
  input  logic         ingress_request,
  input  logic         ingress_half,
  input  logic [7:0]   ingress_row,
  input  logic [255:0] ingress_data,
  output logic         ingress_grant,
  input  logic         egress_request,
  input  logic         egress_half,
  input  logic [7:0]   egress_row,
  output logic         egress_grant,
  output logic [7:0]   bank_access,
  output logic [7:0]   bank_write,
  output logic [63:0]  bank_row,
  output logic [7:0]   bank_data_load,
  output logic [511:0] bank_data
);

  logic [7:0] kernel_busy;
  logic [7:0] ingress_banks;
  logic [7:0] egress_banks;

  // Kernel reads first, then write-back, ingress and egress
  assign kernel_busy   = read_enable | staged_valid | new_valid;
  assign ingress_banks = ingress_half ? 8'hF0 : 8'h0F;
  assign egress_banks  = egress_half ? 8'hF0 : 8'h0F;
  assign new_accept    = new_valid & ~read_enable & ~staged_valid & {8{~bist_active}};
  assign ingress_grant = ingress_request & ~bist_active & ((kernel_busy & ingress_banks) == 8'd0);
  assign egress_grant  = egress_request & ~bist_active & ((kernel_busy & egress_banks) == 8'd0)
                       & ~(ingress_grant & (ingress_half == egress_half));

  // A staged word waits in its bank's data register, loaded when the word arrived
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_access[bank]        = 1'b0;
      bank_write[bank]         = 1'b0;
      bank_row[8*bank +: 8]    = read_row[8*bank +: 8];
      bank_data_load[bank]     = new_valid[bank];
      bank_data[64*bank +: 64] = new_data[64*bank +: 64];
      if (bist_active) begin
        bank_access[bank]        = bist_access;
        bank_write[bank]         = bist_write;
        bank_row[8*bank +: 8]    = bist_row;
        bank_data_load[bank]     = bist_write;
        bank_data[64*bank +: 64] = {64{bist_value}};
      end else if (read_enable[bank]) begin
        bank_access[bank] = 1'b1;
      end else if (staged_valid[bank]) begin
        bank_access[bank]     = 1'b1;
        bank_write[bank]      = 1'b1;
        bank_row[8*bank +: 8] = staged_row[8*bank +: 8];
      end else if (new_valid[bank]) begin
        bank_access[bank]     = 1'b1;
        bank_write[bank]      = 1'b1;
        bank_row[8*bank +: 8] = new_row[8*bank +: 8];
      end else if (ingress_grant && ingress_banks[bank]) begin
        bank_access[bank]        = 1'b1;
        bank_write[bank]         = 1'b1;
        bank_row[8*bank +: 8]    = ingress_row;
        bank_data_load[bank]     = 1'b1;
        bank_data[64*bank +: 64] = ingress_data[64*(bank%4) +: 64];
      end else if (egress_grant && egress_banks[bank]) begin
        bank_access[bank]     = 1'b1;
        bank_row[8*bank +: 8] = egress_row;
      end
    end
  end

endmodule
