// Memory self-test

module spu_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         running,
  output logic         done,
  output logic [8:0]   fail,
  output logic         bank_access,
  output logic         bank_write,
  output logic [7:0]   bank_row,
  output logic         bank_value,
  input  logic [511:0] bank_read_data,
  output logic         uop_read,
  output logic [5:0]   uop_read_address,
  input  logic [63:0]  uop_read_data,
  output logic         uop_write_request,
  output logic [5:0]   uop_write_address,
  output logic         uop_write_value,
  input  logic         uop_write_acknowledge
);

  typedef enum logic [2:0] {
    UOP_IDLE,
    UOP_READ,
    UOP_WAIT,
    UOP_CHECK,
    UOP_WRITE,
    UOP_RELEASE,
    UOP_DONE
  } uop_state_t;

  logic        bank_running;
  logic [2:0]  bank_element;
  logic [7:0]  bank_address;
  logic        bank_phase;
  logic        bank_last_address;
  logic [1:0]  check_valid;
  logic [1:0]  check_value;
  logic        acknowledge;
  uop_state_t  uop_state;
  logic [1:0]  uop_element;
  logic [5:0]  uop_address;
  logic        uop_last_address;

  // Synchronize the write acknowledge from the ring clock
  spu_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (uop_write_acknowledge),
    .data_out (acknowledge)
  );

  // Step March C- over the eight banks together
  assign bank_last_address = (bank_element == 3'd3 || bank_element == 3'd4)
                           ? (bank_address == 8'd0) : (bank_address == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_running <= 1'b0;
      bank_element <= '0;
      bank_address <= '0;
      bank_phase   <= 1'b0;
    end else if (start) begin
      bank_running <= 1'b1;
      bank_element <= '0;
      bank_address <= '0;
      bank_phase   <= 1'b0;
    end else if (bank_running) begin
      if (bank_element == 3'd0 || bank_element == 3'd5 || bank_phase) begin
        bank_phase <= 1'b0;
        if (bank_last_address) begin
          bank_element <= bank_element + 3'd1;
          bank_address <= (bank_element == 3'd2 || bank_element == 3'd3) ? 8'd255 : 8'd0;
          if (bank_element == 3'd5) begin
            bank_running <= 1'b0;
          end
        end else if (bank_element == 3'd3 || bank_element == 3'd4) begin
          bank_address <= bank_address - 8'd1;
        end else begin
          bank_address <= bank_address + 8'd1;
        end
      end else begin
        bank_phase <= 1'b1;
      end
    end
  end

  // Read in the first phase, write in the second
  always_comb begin
    bank_access = bank_running;
    bank_row    = bank_address;
    bank_write  = bank_element == 3'd0 || bank_phase;
    case (bank_element)
      3'd1, 3'd3: bank_value = bank_phase;
      3'd2, 3'd4: bank_value = ~bank_phase;
      default:    bank_value = 1'b0;
    endcase
  end

  // Compare the read word two cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= '0;
      check_value <= '0;
    end else begin
      check_valid <= {check_valid[0], bank_running & ~bank_write};
      check_value <= {check_value[0], bank_element == 3'd2 || bank_element == 3'd4};
    end
  end

  // Step MATS+ over the micro-op RAM
  assign uop_last_address = (uop_element == 2'd2) ? (uop_address == 6'd0) : (uop_address == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uop_state         <= UOP_IDLE;
      uop_element       <= '0;
      uop_address       <= '0;
      uop_write_request <= 1'b0;
      uop_write_value   <= 1'b0;
    end else if (start) begin
      uop_state         <= UOP_WRITE;
      uop_element       <= '0;
      uop_address       <= '0;
      uop_write_request <= 1'b1;
      uop_write_value   <= 1'b0;
    end else begin
      case (uop_state)
        UOP_READ: begin
          uop_state <= UOP_WAIT;
        end
        UOP_WAIT: begin
          uop_state <= UOP_CHECK;
        end
        UOP_CHECK: begin
          uop_state         <= UOP_WRITE;
          uop_write_request <= 1'b1;
          uop_write_value   <= uop_element == 2'd1;
        end
        UOP_WRITE: begin
          if (acknowledge) begin
            uop_write_request <= 1'b0;
            uop_state         <= UOP_RELEASE;
          end
        end
        UOP_RELEASE: begin
          if (!acknowledge) begin
            if (uop_last_address) begin
              uop_address <= (uop_element == 2'd1) ? 6'd63 : 6'd0;
              uop_element <= uop_element + 2'd1;
              if (uop_element == 2'd2) begin
                uop_state <= UOP_DONE;
              end else begin
                uop_state <= UOP_READ;
              end
            end else begin
              uop_address <= (uop_element == 2'd2) ? uop_address - 6'd1 : uop_address + 6'd1;
              if (uop_element == 2'd0) begin
                uop_state         <= UOP_WRITE;
                uop_write_request <= 1'b1;
              end else begin
                uop_state <= UOP_READ;
              end
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign uop_read          = uop_state == UOP_READ;
  assign uop_read_address  = uop_address;
  assign uop_write_address = uop_address;

  // Collect the fail mask and the end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail    <= '0;
      done    <= 1'b0;
      running <= 1'b0;
    end else if (start) begin
      fail    <= '0;
      done    <= 1'b0;
      running <= 1'b1;
    end else begin
      if (check_valid[1]) begin
        for (int bank = 0; bank < 8; bank++) begin
          if (bank_read_data[64*bank +: 64] != {64{check_value[1]}}) begin
            fail[bank] <= 1'b1;
          end
        end
      end
      if (uop_state == UOP_CHECK && uop_read_data != {64{uop_element == 2'd2}}) begin
        fail[8] <= 1'b1;
      end
      if (running && !bank_running && check_valid == 2'd0 && uop_state == UOP_DONE) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

endmodule
