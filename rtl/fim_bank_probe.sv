// ==========================================================================
// fim_bank_probe.sv  Fingerprint search loop at one bank macro
// ==========================================================================
module fim_bank_probe
  import fim_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Lookup start and key
  input  logic                   start,
  input  logic [KEY_WIDTH-1:0]   lookup_key,

  // Fingerprint macro
  input  logic [KEY_WIDTH-1:0]   read_word,
  input  logic                   macro_write,
  input  logic [7:0]             macro_write_address,
  input  logic [KEY_WIDTH-1:0]   macro_write_data,
  output logic                   probe_enable,
  output logic [7:0]             probe_address,

  // Result, valid in the cycle after the eighth probe
  input  logic [COUNT_WIDTH-1:0] entry_count,
  output logic [7:0]             final_index,
  output logic                   hit
);

  // Key register
  logic                 key_clk;
  logic [KEY_WIDTH-1:0] key;

  fim_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= lookup_key;
  end

  // Probe step, one-hot, bit b while the word of step b is read out
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 8'd0;
    end else if (start) begin
      step <= 8'b1000_0000;
    end else begin
      step <= step >> 1;
    end
  end

  assign probe_enable = start | (|step[7:1]);

  // Compare with the word just read
  logic advance;
  logic equal;

  assign advance = (read_word < key);
  assign equal   = (read_word == key);

  // Next address {index[7:b+1], advance, 0, ones}
  // The masks come from registers only, so the loop from read_word to
  // probe_address holds just the compare and one AND-OR level.
  logic [7:0] keep_mask;
  logic [7:0] set_mask;
  logic [7:0] ones_mask;
  logic [7:0] index;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep_mask[k] = 1'b0;
      ones_mask[k] = 1'b0;
      for (int s = 0; s < k; s++) begin
        keep_mask[k] = keep_mask[k] | step[s];
      end
      for (int s = k + 2; s < 8; s++) begin
        ones_mask[k] = ones_mask[k] | step[s];
      end
      keep_mask[k] = keep_mask[k] & ~start;
      set_mask[k]  = step[k] & ~start;
      ones_mask[k] = start ? (k < 7) : ones_mask[k];
    end
  end

  assign probe_address = (keep_mask & index) | (set_mask & {8{advance}}) | ones_mask;

  // Index and equal flag
  // The equal flag is kept from the last probe that did not advance, which
  // is the entry the lower bound settles on.
  logic index_equal;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (step[k]) begin
        index[k] <= advance;
      end
    end
    if ((|step) & ~advance) begin
      index_equal <= equal;
    end
  end

  // Copy of entry 255, never read by the probes
  logic [KEY_WIDTH-1:0] last_key;
  logic                 last_equal;

  always_ff @(posedge clk) begin
    if (macro_write & (macro_write_address == 8'd255)) begin
      last_key <= macro_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      last_equal <= (last_key == key);
    end
  end

  // Hit, fillers excluded by the entry count
  logic all_advanced;

  assign all_advanced = &index;
  assign final_index  = index;
  assign hit          = all_advanced ? (last_equal & entry_count[8])
                                     : (index_equal & ({1'b0, index} < entry_count));

endmodule
