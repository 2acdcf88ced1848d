// ==========================================================================
// fim_lookup_sequencer.sv  Lookup issue, fixed-latency pipe and result
// ==========================================================================
module fim_lookup_sequencer
  import fim_pkg::*;
#(
  parameter int LEVELS = 3
) (
  input  logic                     clk,
  input  logic                     reset,

  // Decoded lookup
  input  logic                     lookup_valid,
  input  logic [TAG_WIDTH-1:0]     request_tag,
  input  logic [KEY_WIDTH-1:0]     request_key,

  // Block state at issue
  input  logic [BANK_WIDTH-1:0]    frozen_bank,
  input  logic                     frozen_valid,
  input  logic [LEVELS-1:0]        level_enable,

  // Probe starts
  output logic [KEY_WIDTH-1:0]     lookup_key,
  output logic [BANKS-1:0]         bank_start,
  output logic [LEVELS-1:0]        level_start,

  // Probe results
  input  logic [BANKS-1:0]         bank_hit,
  input  logic [7:0]               level_index [LEVELS],
  input  logic [LEVELS-1:0]        level_last_not_above,

  // Payload read of the hit entry
  output logic [BANKS-1:0]         payload_read,
  input  logic [PAYLOAD_WIDTH-1:0] payload_word [BANKS],

  // Assembled result
  output logic                     result_load,
  output logic [RESULT_WIDTH-1:0]  result_word
);

  // Stage valids, bit n set n edges after acceptance
  logic [13:1] stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= '0;
    end else begin
      stage <= {stage[12:1], lookup_valid};
    end
  end

  // Issue stage
  logic [TAG_WIDTH-1:0]  issue_tag;
  logic [BANK_WIDTH-1:0] issue_bank;
  logic                  issue_bank_valid;
  logic [LEVELS-1:0]     issue_enable;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      lookup_key       <= request_key;
      issue_tag        <= request_tag;
      issue_bank       <= frozen_bank;
      issue_bank_valid <= frozen_valid;
      issue_enable     <= level_enable;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_start[b] = stage[1] & issue_bank_valid & (issue_bank == BANK_WIDTH'(b));
    end
  end

  assign level_start = {LEVELS{stage[1]}} & issue_enable;

  // Late stage, after the next lookup may have issued
  logic [TAG_WIDTH-1:0]  late_tag;
  logic [BANK_WIDTH-1:0] late_bank;
  logic                  late_bank_valid;
  logic [LEVELS-1:0]     late_enable;

  always_ff @(posedge clk) begin
    if (stage[8]) begin
      late_tag        <= issue_tag;
      late_bank       <= issue_bank;
      late_bank_valid <= issue_bank_valid;
      late_enable     <= issue_enable;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      payload_read[b] = stage[10] & late_bank_valid & (late_bank == BANK_WIDTH'(b));
    end
  end

  // Search results
  logic                 found;
  logic [LEVELS-1:0]    segment_valid;
  logic [7:0]           segment [LEVELS];
  logic [LEVELS-1:0]    segment_valid_next;
  logic [7:0]           segment_next [LEVELS];

  // The segment is the upper bound minus one. Only with index 255 and
  // fence 255 not above the key does the bound pass the probed range.
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      segment_valid_next[l] = late_enable[l] & (level_index[l] != 8'd0);
      if ((level_index[l] == 8'd255) & level_last_not_above[l]) begin
        segment_next[l] = 8'd255;
      end else begin
        segment_next[l] = level_index[l] - 8'd1;
      end
      if (!segment_valid_next[l]) begin
        segment_next[l] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      found         <= late_bank_valid & bank_hit[late_bank];
      segment_valid <= segment_valid_next;
      for (int l = 0; l < LEVELS; l++) begin
        segment[l] <= segment_next[l];
      end
    end
  end

  // Payload of the hit entry
  logic [PAYLOAD_WIDTH-1:0] payload;

  always_ff @(posedge clk) begin
    if (stage[11]) begin
      payload <= payload_word[late_bank];
    end
  end

  // Result assembly
  logic [31:0] segment_field;
  logic [3:0]  valid_field;

  always_comb begin
    segment_field = 32'd0;
    valid_field   = 4'd0;
    for (int l = 0; l < LEVELS; l++) begin
      segment_field[8*l +: 8] = segment[l];
      valid_field[l]          = segment_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[12]) begin
      result_word <= {late_tag,
                      found ? payload : 64'd0,
                      11'd0,
                      found,
                      valid_field,
                      segment_field};
    end
  end

  assign result_load = stage[13];

  lookups_apart : assert property (@(posedge clk) disable iff (reset)
    !(stage[1] && (|stage[8:2])));

endmodule
