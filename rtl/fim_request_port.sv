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

  // Flush fingerprint reads at the frozen bank
  input  logic         flush_read_waiting,
  input  logic         flush_read_granted,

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

  // Flush slots between two lookups' probes
  // The flush signals come from the east channel, so they are registered
  // here and judged two edges after the lookup, off the pin decode path.
  logic flush_waiting_seen;
  logic flush_granted_seen;
  logic flush_served;
  logic lookup_delayed;
  logic flush_starved;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_waiting_seen <= 1'b0;
      flush_granted_seen <= 1'b0;
      lookup_delayed     <= 1'b0;
    end else begin
      flush_waiting_seen <= flush_read_waiting;
      flush_granted_seen <= flush_read_granted;
      lookup_delayed     <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | lookup_delayed) begin
      flush_served <= 1'b0;
    end else if (flush_granted_seen) begin
      flush_served <= 1'b1;
    end
  end

  // A lookup whose probes follow the last one's with no flush read between
  // them holds the port one edge longer, so the flush gets the next slot.
  assign flush_starved = lookup_delayed & flush_waiting_seen & ~flush_served & ~flush_granted_seen;

  // Seven edges closed after a lookup, eight for a starved flush
  logic [2:0] lookup_hold;
  logic       lookup_block;

  assign lookup_block = take_lookup | (lookup_hold != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hold <= 3'd0;
    end else if (take_lookup) begin
      lookup_hold <= 3'd6;
    end else if ((lookup_hold != 3'd0) & ~flush_starved) begin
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
