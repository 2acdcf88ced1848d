// ==========================================================================
// fim_run_former.sv  Sorts inserts in groups of four into the fill bank
// ==========================================================================
module fim_run_former
  import fim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Decoded request
  input  logic                     insert_valid,
  input  logic                     seal_valid,
  input  logic [127:0]             entry,
  input  logic [BANK_WIDTH-1:0]    fill_bank,
  output logic [COUNT_WIDTH-1:0]   run_entries,

  // Fill bank write
  output logic                     write_valid,
  output logic [BANK_WIDTH-1:0]    write_bank,
  output logic [7:0]               write_address,
  output logic [KEY_WIDTH-1:0]     write_key,
  output logic [PAYLOAD_WIDTH-1:0] write_payload,

  // Run complete in its bank
  output logic                     run_written,
  output logic                     seal_done
);

  // Group position
  logic [1:0] slot_count;
  logic [5:0] group_count;

  assign run_entries = {1'b0, group_count, slot_count};

  // Group slots
  // Slot i keeps its entry and, for each older slot j < i, whether its key
  // is below that slot's key. The compares are made on arrival, so no sort
  // network is needed.
  logic [KEY_WIDTH-1:0]     slot_key     [4];
  logic [PAYLOAD_WIDTH-1:0] slot_payload [4];
  logic [2:0]               slot_below   [4];

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic slot_clk;
    logic slot_load;
    logic [2:0] below;

    assign slot_load = insert_valid & (slot_count == 2'(i));

    fim_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    for (genvar j = 0; j < 3; j++) begin : g_below
      if (j < i) begin : g_compare
        assign below[j] = (entry[127:64] < slot_key[j]);
      end else begin : g_none
        assign below[j] = 1'b0;
      end
    end

    logic [KEY_WIDTH-1:0]     key;
    logic [PAYLOAD_WIDTH-1:0] payload;
    logic [2:0]               key_below;

    always_ff @(posedge slot_clk) begin
      key       <= entry[127:64];
      payload   <= entry[63:0];
      key_below <= below;
    end

    assign slot_key[i]     = key;
    assign slot_payload[i] = payload;
    assign slot_below[i]   = key_below;
  end

  // Write-out of a group, one entry a cycle
  // Slot i of a full group is written at the edge at which the next group
  // can first load it, so the one buffer serves both groups.
  logic                  out_active;
  logic [1:0]            out_slot;
  logic [5:0]            out_group;
  logic [BANK_WIDTH-1:0] out_bank;
  logic [2:0]            out_real;
  logic                  out_ends_run;
  logic                  out_then_pad;
  logic                  out_sealed;

  // Filler padding after a seal
  logic                  pad_active;
  logic [7:0]            pad_address;
  logic [BANK_WIDTH-1:0] pad_bank;

  // Seal waiting for the write-out
  logic                  seal_pending;
  logic [5:0]            seal_group;
  logic [1:0]            seal_real;
  logic [BANK_WIDTH-1:0] seal_bank;
  logic                  seal_start;

  logic group_full;
  logic out_finish;
  logic pad_finish;

  assign group_full = insert_valid & (slot_count == 2'd3);
  assign out_finish = out_active & (out_slot == 2'd3);
  assign pad_finish = pad_active & (pad_address == 8'd255);
  assign seal_start = seal_pending & ~out_active & ~pad_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_count  <= 2'd0;
      group_count <= 6'd0;
    end else if (seal_valid) begin
      slot_count  <= 2'd0;
      group_count <= 6'd0;
    end else if (insert_valid) begin
      slot_count <= slot_count + 2'd1;
      if (slot_count == 2'd3) begin
        group_count <= group_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seal_pending <= 1'b0;
    end else if (seal_valid) begin
      seal_pending <= 1'b1;
    end else if (seal_start) begin
      seal_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seal_valid) begin
      seal_group <= group_count;
      seal_real  <= slot_count;
      seal_bank  <= fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_active <= 1'b0;
      out_slot   <= 2'd0;
    end else if (group_full) begin
      out_active <= 1'b1;
      out_slot   <= 2'd0;
    end else if (seal_start & (seal_real != 2'd0)) begin
      out_active <= 1'b1;
      out_slot   <= 2'd0;
    end else if (out_active) begin
      out_active <= ~out_finish;
      out_slot   <= out_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (group_full) begin
      out_group    <= group_count;
      out_bank     <= fill_bank;
      out_real     <= 3'd4;
      out_ends_run <= (group_count == 6'd63);
      out_then_pad <= 1'b0;
      out_sealed   <= 1'b0;
    end else if (seal_start) begin
      out_group    <= seal_group;
      out_bank     <= seal_bank;
      out_real     <= {1'b0, seal_real};
      out_ends_run <= (seal_group == 6'd63);
      out_then_pad <= (seal_group != 6'd63);
      out_sealed   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pad_active <= 1'b0;
    end else if (seal_start & (seal_real == 2'd0)) begin
      pad_active <= 1'b1;
    end else if (out_finish & out_then_pad) begin
      pad_active <= 1'b1;
    end else if (pad_finish) begin
      pad_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (seal_start & (seal_real == 2'd0)) begin
      pad_address <= {seal_group, 2'd0};
      pad_bank    <= seal_bank;
    end else if (out_finish & out_then_pad) begin
      pad_address <= {out_group + 6'd1, 2'd0};
      pad_bank    <= out_bank;
    end else if (pad_active) begin
      pad_address <= pad_address + 8'd1;
    end
  end

  // Rank of the slot being written
  // Real entries rank by their arrival compares, and fillers follow them.
  logic [3:0] real_mask;
  logic [1:0] out_rank;

  assign real_mask = {out_real > 3'd3, out_real > 3'd2, out_real > 3'd1, out_real > 3'd0};

  logic [1:0] rank_of_slot [4];

  assign rank_of_slot[0] = 2'(slot_below[1][0] & real_mask[1])
                         + 2'(slot_below[2][0] & real_mask[2])
                         + 2'(slot_below[3][0] & real_mask[3]);
  assign rank_of_slot[1] = {1'b0, ~slot_below[1][0]}
                         + 2'(slot_below[2][1] & real_mask[2])
                         + 2'(slot_below[3][1] & real_mask[3]);
  assign rank_of_slot[2] = {1'b0, ~slot_below[2][0]}
                         + {1'b0, ~slot_below[2][1]}
                         + 2'(slot_below[3][2] & real_mask[3]);
  assign rank_of_slot[3] = {1'b0, ~slot_below[3][0]}
                         + {1'b0, ~slot_below[3][1]}
                         + {1'b0, ~slot_below[3][2]};

  assign out_rank = real_mask[out_slot] ? rank_of_slot[out_slot] : out_slot;

  // Write port
  always_comb begin
    write_valid = out_active | pad_active;
    if (out_active) begin
      write_bank    = out_bank;
      write_address = {out_group, out_rank};
    end else begin
      write_bank    = pad_bank;
      write_address = pad_address;
    end
    if (out_active & real_mask[out_slot]) begin
      write_key     = slot_key[out_slot];
      write_payload = slot_payload[out_slot];
    end else begin
      write_key     = FILLER_KEY;
      write_payload = FILLER_PAYLOAD;
    end
  end

  assign run_written = (out_finish & out_ends_run) | pad_finish;
  assign seal_done   = (out_finish & out_ends_run & out_sealed) | pad_finish;

endmodule
