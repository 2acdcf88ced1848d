// ==========================================================================
// fim_summary_probe.sv  Fence key search loop at one summary macro
// ==========================================================================
module fim_summary_probe
  import fim_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Lookup start and key
  input  logic                 start,
  input  logic [KEY_WIDTH-1:0] lookup_key,

  // Fence write
  input  logic                 fence_write,
  input  logic [7:0]           fence_index,
  input  logic [KEY_WIDTH-1:0] fence_key,

  // Summary macro
  input  logic [KEY_WIDTH-1:0] read_word,
  output logic                 macro_enable,
  output logic                 macro_write,
  output logic [7:0]           macro_address,
  output logic [KEY_WIDTH-1:0] macro_write_data,

  // Result, valid in the cycle after the eighth probe
  output logic [7:0]           final_index,
  output logic                 last_not_above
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

  // Probe step, one-hot
  logic [7:0] step;
  logic       probe_enable;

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

  // Upper bound, advance while the fence key is not above the key
  logic advance;

  assign advance = ~(key < read_word);

  // Next address
  logic [7:0] keep_mask;
  logic [7:0] set_mask;
  logic [7:0] ones_mask;
  logic [7:0] index;
  logic [7:0] probe_address;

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

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (step[k]) begin
        index[k] <= advance;
      end
    end
  end

  // Copy of fence 255, never read by the probes
  logic [KEY_WIDTH-1:0] last_fence;

  always_ff @(posedge clk) begin
    if (fence_write & (fence_index == 8'd255)) begin
      last_fence <= fence_key;
    end
  end

  always_ff @(posedge clk) begin
    if (step[7]) begin
      last_not_above <= ~(key < last_fence);
    end
  end

  assign final_index = index;

  // Macro port
  // A fence write takes the slot of a first probe, which is never in use.
  assign macro_enable     = probe_enable | fence_write;
  assign macro_write      = fence_write;
  assign macro_address    = fence_write ? fence_index : probe_address;
  assign macro_write_data = fence_key;

  one_access : assert property (@(posedge clk) disable iff (reset)
    !(probe_enable && fence_write));

endmodule
