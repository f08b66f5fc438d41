// Bank schedule

module spu_bank_schedule (
  input  logic         bist_active,
  input  logic         bist_access,
  input  logic         bist_write,
  input  logic [7:0]   bist_row,
  input  logic         bist_value,
  input  logic         read_ready,
  input  logic [7:0]   read_banks,
  input  logic [63:0]  read_row,
  input  logic [7:0]   staged_valid,
  input  logic [63:0]  staged_row,
  input  logic [7:0]   late_valid,
  input  logic [63:0]  late_data,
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

  logic       read_issue;
  logic [7:0] read_enable;
  logic [7:0] write_busy;
  logic [7:0] ingress_banks;
  logic [7:0] egress_banks;

  // Issue the kernel read as the sequencer does, from the same flip-flops.
  // This copy drives only the grants below, which would otherwise wait for
  // the sequencer's widely loaded issue signal.
  assign read_issue  = read_ready & ((read_banks & staged_valid) == 8'd0);
  assign read_enable = read_issue ? read_banks : 8'd0;

  // Kernel reads first, then write-back, ingress and egress
  assign write_busy    = staged_valid | new_valid;
  assign ingress_banks = ingress_half ? 8'hF0 : 8'h0F;
  assign egress_banks  = egress_half ? 8'hF0 : 8'h0F;
  assign new_accept    = new_valid & ~read_enable & ~staged_valid & {8{~bist_active}};
  assign ingress_grant = ingress_request & ~bist_active & ((write_busy & ingress_banks) == 8'd0)
                       & ~(read_issue & ((read_banks & ingress_banks) != 8'd0));
  assign egress_grant  = egress_request & ~bist_active & ((write_busy & egress_banks) == 8'd0)
                       & ~(read_issue & ((read_banks & egress_banks) != 8'd0))
                       & ~(ingress_grant & (ingress_half == egress_half));

  // A staged word waits in its bank's data register, loaded when the word
  // arrived, until the macro takes it an edge after the staged write. A word
  // that arrives for the bank in the staged write's cycle is staged in turn
  // and loaded a cycle late.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_access[bank]        = 1'b0;
      bank_write[bank]         = 1'b0;
      bank_row[8*bank +: 8]    = read_row[8*bank +: 8];
      bank_data_load[bank]     = (new_valid[bank] & ~staged_valid[bank]) | late_valid[bank];
      bank_data[64*bank +: 64] = late_valid[bank] ? late_data : new_data[64*bank +: 64];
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
