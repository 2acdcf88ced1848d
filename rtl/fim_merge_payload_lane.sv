// ==========================================================================
// fim_merge_payload_lane.sv  Merge tree payload lane, steered by key lane
// ==========================================================================
module fim_merge_payload_lane
  import fim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Source read data
  input  logic [PAYLOAD_WIDTH-1:0] read_words [BANKS],
  input  logic [BANK_WIDTH-1:0]    read_bank,

  // Selects from the key lane, same cycle
  input  logic [3:0]               leaf_push,
  input  logic [3:0]               leaf_pop,
  input  logic [1:0]               node_push,
  input  logic [1:0]               node_pick_right,
  input  logic [1:0]               node_pop,
  input  logic                     root_fire,
  input  logic                     root_pick_right,

  // Target write data
  output logic [PAYLOAD_WIDTH-1:0] write_payload
);

  logic [PAYLOAD_WIDTH-1:0] read_word;

  assign read_word = read_words[read_bank];

  // Leaf buffers, head in slot 0
  logic [PAYLOAD_WIDTH-1:0] leaf_head [4];
  logic [2:0]               leaf_count   [4];

  for (genvar i = 0; i < 4; i++) begin : g_leaf
    logic leaf_clk;

    fim_clock_gate u_leaf_gate (
      .clk       (clk),
      .enable    (leaf_push[i] | leaf_pop[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (leaf_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] slot_payload  [4];
    logic [PAYLOAD_WIDTH-1:0] held_payload  [4];
    logic [PAYLOAD_WIDTH-1:0] moved_payload [4];

    // Both next values come from registers, and the late pop picks one.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (leaf_push[i] & (leaf_count[i] == 3'(k))) begin
          held_payload[k] = read_word;
        end else begin
          held_payload[k] = slot_payload[k];
        end
        if (leaf_push[i] & (leaf_count[i] == 3'(k + 1))) begin
          moved_payload[k] = read_word;
        end else begin
          moved_payload[k] = slot_payload[(k + 1) % 4];
        end
      end
    end

    always_ff @(posedge leaf_clk) begin
      for (int k = 0; k < 4; k++) begin
        slot_payload[k] <= leaf_pop[i] ? moved_payload[k] : held_payload[k];
      end
    end

    assign leaf_head[i] = slot_payload[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_count[i] <= 3'd0;
      end else begin
        leaf_count[i] <= leaf_count[i] + 3'(leaf_push[i]) - 3'(leaf_pop[i]);
      end
    end
  end

  // Node buffers
  logic [PAYLOAD_WIDTH-1:0] node_head [2];
  logic [1:0]               node_count   [2];

  for (genvar n = 0; n < 2; n++) begin : g_node
    logic                     node_clk;
    logic [1:0]               write_slot;
    logic [PAYLOAD_WIDTH-1:0] picked_payload;

    assign picked_payload = node_pick_right[n] ? leaf_head[2*n+1] : leaf_head[2*n];
    assign write_slot     = node_pop[n] ? node_count[n] - 2'd1 : node_count[n];

    fim_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (node_push[n] | node_pop[n]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (node_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] slot_payload [2];

    always_ff @(posedge node_clk) begin
      for (int k = 0; k < 2; k++) begin
        if (node_push[n] & (write_slot == 2'(k))) begin
          slot_payload[k] <= picked_payload;
        end else if (node_pop[n] & (k == 0)) begin
          slot_payload[k] <= slot_payload[1];
        end
      end
    end

    assign node_head[n] = slot_payload[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        node_count[n] <= 2'd0;
      end else begin
        node_count[n] <= node_count[n] + 2'(node_push[n]) - 2'(node_pop[n]);
      end
    end
  end

  // Target write register
  logic root_clk;

  fim_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_fire),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    write_payload <= root_pick_right ? node_head[1] : node_head[0];
  end

endmodule
