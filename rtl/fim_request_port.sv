// ==========================================================================
// fim_request_port.sv  West input register, decode and req_ready
// ==========================================================================
module fim_request_port
  import fim_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,

  // West request stream
  input  logic         req_valid,
  output logic         req_ready,
  // Bits 251 to 144 carry no field and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Capacity events
  input  logic         reserve_grant,
  input  logic         seal_done,

  // Decoded request, one edge after acceptance
  output logic         insert_valid,
  output logic         lookup_valid,
  output logic         set_levels_valid,
  output logic         set_page_valid,
  output logic         load_fence_valid,
  output logic         seal_valid,
  output logic         run_start,
  output logic         run_close,
  output logic [143:0] request_fields
);

  // Opcode at the pins
  logic [3:0] opcode;
  logic       transfer;
  logic       take_insert;
  logic       take_lookup;
  logic       take_seal;

  assign opcode      = req_data[OPCODE_LSB +: 4];
  assign transfer    = req_valid & req_ready;
  assign take_insert = transfer & (opcode == OP_INSERT);
  assign take_lookup = transfer & (opcode == OP_LOOKUP);
  assign take_seal   = transfer & (opcode == OP_SEAL);

  // Run bookkeeping at acceptance
  logic [7:0] run_count;
  logic       run_open;
  logic       fill_credit;
  logic       opens_run;
  logic       closes_by_insert;
  logic       closes_by_seal;
  logic       run_open_next;
  logic       fill_credit_next;

  assign run_open         = (run_count != 8'd0);
  assign opens_run        = take_insert & ~run_open;
  assign closes_by_insert = take_insert & (run_count == 8'd255);
  assign closes_by_seal   = take_seal & run_open;
  assign fill_credit_next = (fill_credit & ~opens_run) | reserve_grant;

  always_comb begin
    if (take_insert) begin
      run_open_next = ~closes_by_insert;
    end else if (closes_by_seal) begin
      run_open_next = 1'b0;
    end else begin
      run_open_next = run_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_count <= 8'd0;
    end else if (take_insert) begin
      run_count <= run_count + 8'd1;
    end else if (closes_by_seal) begin
      run_count <= 8'd0;
    end
  end

  // Bank 0 is reserved for the first run at reset, hence one credit.
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_credit <= 1'b1;
    end else begin
      fill_credit <= fill_credit_next;
    end
  end

  // Seven edges closed after a lookup
  logic [2:0] lookup_hold;
  logic       lookup_block;

  assign lookup_block = take_lookup | (lookup_hold != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hold <= 3'd0;
    end else if (take_lookup) begin
      lookup_hold <= 3'd6;
    end else if (lookup_hold != 3'd0) begin
      lookup_hold <= lookup_hold - 3'd1;
    end
  end

  // Closed while a sealed run is padded
  logic sealing;
  logic sealing_next;

  assign sealing_next = closes_by_seal | (sealing & ~seal_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      sealing <= 1'b0;
    end else begin
      sealing <= sealing_next;
    end
  end

  // Ready register
  logic ready_next;

  assign ready_next = ~lookup_block
                    & ~sealing_next
                    & (run_open_next | fill_credit_next);

  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid     <= 1'b0;
      lookup_valid     <= 1'b0;
      set_levels_valid <= 1'b0;
      set_page_valid   <= 1'b0;
      load_fence_valid <= 1'b0;
      seal_valid       <= 1'b0;
      run_start        <= 1'b0;
      run_close        <= 1'b0;
    end else begin
      insert_valid     <= take_insert;
      lookup_valid     <= take_lookup;
      set_levels_valid <= transfer & (opcode == OP_SET_LEVELS);
      set_page_valid   <= transfer & (opcode == OP_SET_PAGE);
      load_fence_valid <= transfer & (opcode == OP_LOAD_FENCE);
      seal_valid       <= closes_by_seal;
      run_start        <= opens_run;
      run_close        <= closes_by_insert | closes_by_seal;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      request_fields <= req_data[143:0];
    end
  end

endmodule
