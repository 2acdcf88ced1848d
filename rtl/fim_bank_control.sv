// ==========================================================================
// fim_bank_control.sv  Bank roles, rotation and macro port schedule
// ==========================================================================
module fim_bank_control
  import fim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Run events at decode
  input  logic                     run_start,
  input  logic                     run_close,
  input  logic                     insert_valid,
  input  logic [COUNT_WIDTH-1:0]   run_entries,
  input  logic [PAGE_WIDTH-1:0]    page_address,
  output logic [BANK_WIDTH-1:0]    fill_bank,
  output logic                     reserve_grant,

  // Run former writes
  input  logic                     fill_write_valid,
  input  logic [BANK_WIDTH-1:0]    fill_write_bank,
  input  logic [7:0]               fill_write_address,
  input  logic [KEY_WIDTH-1:0]     fill_write_key,
  input  logic [PAYLOAD_WIDTH-1:0] fill_write_payload,
  input  logic                     run_written,

  // Merge tree
  output logic                     merge_start,
  input  logic                     merge_done,
  input  logic                     merge_read_from_target,
  input  logic                     merge_read_valid,
  input  logic [7:0]               merge_read_address,
  input  logic                     merge_write_valid,
  input  logic [7:0]               merge_write_address,
  input  logic [KEY_WIDTH-1:0]     merge_write_key,
  input  logic [PAYLOAD_WIDTH-1:0] merge_write_payload,
  output logic [BANK_WIDTH-1:0]    merge_read_bank,

  // Lookups
  input  logic [BANKS-1:0]         probe_enable,
  input  logic [7:0]               probe_address [BANKS],
  input  logic [BANKS-1:0]         lookup_payload_read,
  input  logic [7:0]               lookup_index [BANKS],
  output logic [BANK_WIDTH-1:0]    frozen_bank,
  output logic                     frozen_valid,
  output logic [COUNT_WIDTH-1:0]   entry_count [BANKS],

  // Flush
  output logic                     flush_start,
  output logic [PAGE_WIDTH-1:0]    frozen_page,
  input  logic                     flush_key_request,
  input  logic [7:0]               flush_key_address,
  output logic                     flush_key_grant,
  input  logic                     flush_payload_request,
  input  logic [7:0]               flush_payload_address,
  output logic                     flush_payload_grant,
  input  logic                     record_done,

  // Fingerprint macros
  output logic [BANKS-1:0]         key_enable,
  output logic [BANKS-1:0]         key_write,
  output logic [7:0]               key_address [BANKS],
  output logic [7:0]               key_write_address [BANKS],
  output logic [KEY_WIDTH-1:0]     key_write_data [BANKS],

  // Payload macros
  output logic [BANKS-1:0]         payload_enable,
  output logic [BANKS-1:0]         payload_write,
  output logic [7:0]               payload_address [BANKS],
  output logic [PAYLOAD_WIDTH-1:0] payload_write_data [BANKS]
);

  // ==========================================================================
  // Roles
  // ==========================================================================

  role_t role [BANKS];

  logic [BANKS-1:0] is_free;
  logic [BANKS-1:0] is_reserved;
  logic [BANKS-1:0] is_fill;
  logic [BANKS-1:0] is_retiring;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      is_free[b]     = (role[b] == ROLE_FREE);
      is_reserved[b] = (role[b] == ROLE_RESERVED);
      is_fill[b]     = (role[b] == ROLE_FILL);
      is_retiring[b] = (role[b] == ROLE_RETIRING);
    end
  end

  // Lowest free and reserved banks
  logic [BANK_WIDTH-1:0] free_bank;
  logic [BANK_WIDTH-1:0] reserved_bank;

  always_comb begin
    free_bank     = '0;
    reserved_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (is_free[b]) begin
        free_bank = BANK_WIDTH'(b);
      end
      if (is_reserved[b]) begin
        reserved_bank = BANK_WIDTH'(b);
      end
    end
  end

  // Closed runs waiting for the merge tree, in closing order
  logic [BANK_WIDTH-1:0] closed_queue [2];
  logic [1:0]            closed_count;

  // Merged runs waiting for the freeze, in closing order
  logic [BANK_WIDTH-1:0] sealed_queue [2];
  logic [1:0]            sealed_count;

  // Merge pair
  logic                  merge_active;
  logic [BANK_WIDTH-1:0] source_bank;
  logic [BANK_WIDTH-1:0] target_bank;

  // Frozen run
  logic                  frozen_done;
  logic [3:0]            retire_count;

  // Events
  logic freeze;
  logic retire;
  logic reserve;
  logic [2:0] unmerged_runs;

  assign merge_start = (closed_count != 2'd0) & ~merge_active & (|is_free);
  assign freeze      = (sealed_count != 2'd0) & (~frozen_valid | frozen_done) & ~(|is_retiring);
  assign retire      = (|is_retiring) & (retire_count == 4'd0);

  // At most two runs may wait for a merge target, so a free bank always
  // turns up for the oldest one and the rotation cannot lock.
  assign unmerged_runs = 3'(is_fill[0]) + 3'(is_fill[1]) + 3'(is_fill[2]) + 3'(is_fill[3])
                       + 3'(closed_count);
  assign reserve       = ~(|is_reserved) & (unmerged_runs <= 3'd1) & (|is_free) & ~merge_start;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (reset) begin
        role[b] <= (b == 0) ? ROLE_RESERVED : ROLE_FREE;
      end else if (run_start & is_reserved[b]) begin
        role[b] <= ROLE_FILL;
      end else if (run_written & (fill_write_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_CLOSED;
      end else if (merge_start & (closed_queue[0] == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_SOURCE;
      end else if (merge_start & (free_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_TARGET;
      end else if (merge_done & (source_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_FREE;
      end else if (merge_done & (target_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_SEALED;
      end else if (freeze & (sealed_queue[0] == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_FROZEN;
      end else if (freeze & frozen_valid & (frozen_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_RETIRING;
      end else if (retire & is_retiring[b]) begin
        role[b] <= ROLE_FREE;
      end else if (reserve & (free_bank == BANK_WIDTH'(b))) begin
        role[b] <= ROLE_RESERVED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_grant <= 1'b0;
      fill_bank     <= '0;
    end else begin
      reserve_grant <= reserve;
      if (run_start) begin
        fill_bank <= reserved_bank;
      end
    end
  end

  // Closed queue
  always_ff @(posedge clk) begin
    if (reset) begin
      closed_count <= 2'd0;
    end else begin
      closed_count <= closed_count + 2'(run_written) - 2'(merge_start);
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      closed_queue[0] <= closed_queue[1];
    end
    if (run_written) begin
      if (closed_count == 2'(merge_start)) begin
        closed_queue[0] <= fill_write_bank;
      end else begin
        closed_queue[1] <= fill_write_bank;
      end
    end
  end

  // Merge pair
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_active <= 1'b0;
    end else if (merge_start) begin
      merge_active <= 1'b1;
    end else if (merge_done) begin
      merge_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_start) begin
      source_bank <= closed_queue[0];
      target_bank <= free_bank;
    end
  end

  // Passes one and three read the source, pass two the target.
  logic [BANK_WIDTH-1:0] merge_write_bank;

  assign merge_read_bank  = merge_read_from_target ? target_bank : source_bank;
  assign merge_write_bank = merge_read_from_target ? source_bank : target_bank;

  // Sealed queue
  always_ff @(posedge clk) begin
    if (reset) begin
      sealed_count <= 2'd0;
    end else begin
      sealed_count <= sealed_count + 2'(merge_done) - 2'(freeze);
    end
  end

  always_ff @(posedge clk) begin
    if (freeze) begin
      sealed_queue[0] <= sealed_queue[1];
    end
    if (merge_done) begin
      if (sealed_count == 2'(freeze)) begin
        sealed_queue[0] <= target_bank;
      end else begin
        sealed_queue[1] <= target_bank;
      end
    end
  end

  // Frozen run and its retirement
  // The old frozen bank is kept for ten more edges, until the last lookup
  // issued before the swap has read its payload.
  always_ff @(posedge clk) begin
    if (reset) begin
      frozen_valid <= 1'b0;
      frozen_done  <= 1'b0;
      frozen_bank  <= '0;
      retire_count <= 4'd0;
    end else begin
      if (freeze) begin
        frozen_valid <= 1'b1;
        frozen_done  <= 1'b0;
        frozen_bank  <= sealed_queue[0];
        retire_count <= 4'd10;
      end else begin
        if (record_done) begin
          frozen_done <= 1'b1;
        end
        if (retire_count != 4'd0) begin
          retire_count <= retire_count - 4'd1;
        end
      end
    end
  end

  assign flush_start = freeze;

  // ==========================================================================
  // Page address and entry count of each bank
  // ==========================================================================

  logic [PAGE_WIDTH-1:0] bank_page [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (run_close & (fill_bank == BANK_WIDTH'(b))) begin
        bank_page[b]   <= page_address;
        entry_count[b] <= run_entries + COUNT_WIDTH'(insert_valid);
      end else if (merge_start & (free_bank == BANK_WIDTH'(b))) begin
        bank_page[b]   <= bank_page[closed_queue[0]];
        entry_count[b] <= entry_count[closed_queue[0]];
      end
    end
  end

  assign frozen_page = bank_page[frozen_bank];

  // ==========================================================================
  // Macro port schedule
  // ==========================================================================

  logic [BANKS-1:0] fill_select;
  logic [BANKS-1:0] merge_read_select;
  logic [BANKS-1:0] merge_write_select;
  logic [BANKS-1:0] frozen_select;
  logic [BANKS-1:0] flush_key_select;
  logic [BANKS-1:0] flush_payload_select;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      fill_select[b]          = fill_write_valid & (fill_write_bank == BANK_WIDTH'(b));
      merge_read_select[b]    = merge_read_valid & (merge_read_bank == BANK_WIDTH'(b));
      merge_write_select[b]   = merge_write_valid & (merge_write_bank == BANK_WIDTH'(b));
      frozen_select[b]        = frozen_valid & (frozen_bank == BANK_WIDTH'(b));
      flush_key_select[b]     = flush_key_request & frozen_select[b] & ~probe_enable[b];
      flush_payload_select[b] = flush_payload_request & frozen_select[b] & ~lookup_payload_read[b];
    end
  end

  // Probes and the lookup payload read come first at the frozen bank.
  assign flush_key_grant     = |flush_key_select;
  assign flush_payload_grant = |flush_payload_select;

  // Fingerprint macros
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      key_enable[b]  = fill_select[b] | merge_read_select[b] | merge_write_select[b]
                     | probe_enable[b] | flush_key_select[b];
      key_write[b]   = fill_select[b] | merge_write_select[b];
      key_address[b] = ({8{fill_select[b]}}        & fill_write_address)
                     | ({8{merge_read_select[b]}}  & merge_read_address)
                     | ({8{merge_write_select[b]}} & merge_write_address)
                     | ({8{probe_enable[b]}}       & probe_address[b])
                     | ({8{flush_key_select[b]}}   & flush_key_address);
      key_write_address[b] = fill_select[b] ? fill_write_address : merge_write_address;
      key_write_data[b]    = fill_select[b] ? fill_write_key : merge_write_key;
    end
  end

  // Payload macros
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      payload_enable[b]  = fill_select[b] | merge_read_select[b] | merge_write_select[b]
                         | lookup_payload_read[b] | flush_payload_select[b];
      payload_write[b]   = fill_select[b] | merge_write_select[b];
      payload_address[b] = ({8{fill_select[b]}}          & fill_write_address)
                         | ({8{merge_read_select[b]}}    & merge_read_address)
                         | ({8{merge_write_select[b]}}   & merge_write_address)
                         | ({8{lookup_payload_read[b]}}  & lookup_index[b])
                         | ({8{flush_payload_select[b]}} & flush_payload_address);
      payload_write_data[b] = fill_select[b] ? fill_write_payload : merge_write_payload;
    end
  end

  // ==========================================================================
  // One access per macro and cycle
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    logic [4:0] key_users;
    logic [4:0] payload_users;

    assign key_users     = {fill_select[b], merge_read_select[b], merge_write_select[b],
                            probe_enable[b], flush_key_select[b]};
    assign payload_users = {fill_select[b], merge_read_select[b], merge_write_select[b],
                            lookup_payload_read[b], flush_payload_select[b]};

    key_one_access : assert property (@(posedge clk) disable iff (reset)
      (key_users & (key_users - 5'd1)) == 5'd0);

    payload_one_access : assert property (@(posedge clk) disable iff (reset)
      (payload_users & (payload_users - 5'd1)) == 5'd0);
  end

endmodule
