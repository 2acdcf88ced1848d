// ==========================================================================
// fim_merge_key_lane.sv  Four-way merge tree, fingerprint lane
// ==========================================================================
module fim_merge_key_lane
  import fim_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Merge of one run, three passes
  input  logic                  merge_start,
  output logic                  merge_done,
  output logic                  read_from_target,

  // Source read
  output logic                  read_valid,
  output logic [7:0]            read_address,
  input  logic [KEY_WIDTH-1:0]  read_words [BANKS],
  input  logic [BANK_WIDTH-1:0] read_bank,

  // Target write
  output logic                  write_valid,
  output logic [7:0]            write_address,
  output logic [KEY_WIDTH-1:0]  write_key,

  // Selects for the payload lane
  output logic [3:0]            leaf_push,
  output logic [3:0]            leaf_pop,
  output logic [1:0]            node_push,
  output logic [1:0]            node_pick_right,
  output logic [1:0]            node_pop,
  output logic                  root_fire,
  output logic                  root_pick_right
);

  // Pass control
  logic       active;
  logic [1:0] pass;
  logic [7:0] output_count;
  logic       pass_end;

  assign pass_end         = write_valid & (write_address == 8'd255);
  assign merge_done       = pass_end & (pass == 2'd2);
  assign read_from_target = (pass == 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      pass   <= 2'd0;
    end else if (merge_start) begin
      active <= 1'b1;
      pass   <= 2'd0;
    end else if (pass_end) begin
      active <= (pass != 2'd2);
      pass   <= (pass == 2'd2) ? 2'd0 : pass + 2'd1;
    end
  end

  // Leaf reads
  // Leaf i reads list i of each group of four lists in turn. The lists
  // hold 4, 16 and 64 entries in passes one to three.
  logic [6:0] leaf_reads   [4];
  logic [2:0] leaf_count   [4];
  logic [2:0] occupancy    [4];
  logic [3:0] read_wanted;
  logic [3:0] read_select;
  logic       inflight_valid;
  logic [1:0] inflight_leaf;
  logic       inflight_last;
  logic [7:0] leaf_address [4];
  logic [3:0] leaf_list_end;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      occupancy[i]   = leaf_count[i] + 3'(inflight_valid & (inflight_leaf == 2'(i)));
      read_wanted[i] = active & ~leaf_reads[i][6] & (occupancy[i] < 3'd4);
      case (pass)
        2'd0: begin
          leaf_address[i]  = {leaf_reads[i][5:2], 2'(i), leaf_reads[i][1:0]};
          leaf_list_end[i] = (leaf_reads[i][1:0] == 2'd3);
        end
        2'd1: begin
          leaf_address[i]  = {leaf_reads[i][5:4], 2'(i), leaf_reads[i][3:0]};
          leaf_list_end[i] = (leaf_reads[i][3:0] == 4'd15);
        end
        default: begin
          leaf_address[i]  = {2'(i), leaf_reads[i][5:0]};
          leaf_list_end[i] = (leaf_reads[i][5:0] == 6'd63);
        end
      endcase
    end
  end

  // Fewest held entries first, lower leaf on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_select[i] = read_wanted[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          if (read_wanted[j] & (occupancy[j] <= occupancy[i])) begin
            read_select[i] = 1'b0;
          end
        end else if (j > i) begin
          if (read_wanted[j] & (occupancy[j] < occupancy[i])) begin
            read_select[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    read_valid   = |read_select;
    read_address = 8'd0;
    for (int i = 0; i < 4; i++) begin
      if (read_select[i]) begin
        read_address = read_address | leaf_address[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (reset | merge_start | pass_end) begin
        leaf_reads[i] <= 7'd0;
      end else if (read_select[i]) begin
        leaf_reads[i] <= leaf_reads[i] + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    inflight_leaf <= 2'd0;
    inflight_last <= 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (read_select[i]) begin
        inflight_leaf <= 2'(i);
        inflight_last <= leaf_list_end[i];
      end
    end
  end

  // Leaf buffers, head in slot 0
  logic [KEY_WIDTH-1:0] leaf_head_key  [4];
  logic [3:0]           leaf_head_last;
  logic [KEY_WIDTH-1:0] read_word;

  assign read_word = read_words[read_bank];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      leaf_push[i] = inflight_valid & (inflight_leaf == 2'(i));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_leaf
    logic leaf_clk;

    fim_clock_gate u_leaf_gate (
      .clk       (clk),
      .enable    (leaf_push[i] | leaf_pop[i]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (leaf_clk)
    );

    logic [KEY_WIDTH-1:0] slot_key  [4];
    logic [3:0]           slot_last;
    logic [KEY_WIDTH-1:0] held_key  [4];
    logic [3:0]           held_last;
    logic [KEY_WIDTH-1:0] moved_key [4];
    logic [3:0]           moved_last;

    // Both next values come from registers, and the late pop picks one.
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        if (leaf_push[i] & (leaf_count[i] == 3'(k))) begin
          held_key[k]  = read_word;
          held_last[k] = inflight_last;
        end else begin
          held_key[k]  = slot_key[k];
          held_last[k] = slot_last[k];
        end
        if (leaf_push[i] & (leaf_count[i] == 3'(k + 1))) begin
          moved_key[k]  = read_word;
          moved_last[k] = inflight_last;
        end else begin
          moved_key[k]  = slot_key[(k + 1) % 4];
          moved_last[k] = slot_last[(k + 1) % 4];
        end
      end
    end

    always_ff @(posedge leaf_clk) begin
      for (int k = 0; k < 4; k++) begin
        slot_key[k]  <= leaf_pop[i] ? moved_key[k] : held_key[k];
        slot_last[k] <= leaf_pop[i] ? moved_last[k] : held_last[k];
      end
    end

    assign leaf_head_key[i]  = slot_key[0];
    assign leaf_head_last[i] = slot_last[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_count[i] <= 3'd0;
      end else begin
        leaf_count[i] <= leaf_count[i] + 3'(leaf_push[i]) - 3'(leaf_pop[i]);
      end
    end
  end

  // Two first-level nodes, two-entry output buffers
  // On equal keys the left input, the lower address range, wins.
  logic [KEY_WIDTH-1:0] node_head_key [2];
  logic [1:0]           node_head_last;
  logic [1:0]           node_count [2];
  logic [1:0]           node_done_left;
  logic [1:0]           node_done_right;

  for (genvar n = 0; n < 2; n++) begin : g_node
    logic left_ready;
    logic right_ready;
    logic picked_last;
    logic other_done;
    logic out_last;
    logic node_clk;
    logic [1:0] write_slot;
    logic [KEY_WIDTH-1:0] picked_key;

    assign left_ready  = (leaf_count[2*n] != 3'd0);
    assign right_ready = (leaf_count[2*n+1] != 3'd0);

    assign node_pick_right[n] = node_done_left[n]
                              | (~node_done_right[n] & (leaf_head_key[2*n+1] < leaf_head_key[2*n]));

    always_comb begin
      if (node_done_left[n]) begin
        node_push[n] = right_ready;
      end else if (node_done_right[n]) begin
        node_push[n] = left_ready;
      end else begin
        node_push[n] = left_ready & right_ready;
      end
      node_push[n] = node_push[n] & (node_count[n] != 2'd2);
    end

    assign leaf_pop[2*n]   = node_push[n] & ~node_pick_right[n];
    assign leaf_pop[2*n+1] = node_push[n] & node_pick_right[n];

    assign picked_key  = node_pick_right[n] ? leaf_head_key[2*n+1] : leaf_head_key[2*n];
    assign picked_last = node_pick_right[n] ? leaf_head_last[2*n+1] : leaf_head_last[2*n];
    assign other_done  = node_pick_right[n] ? node_done_left[n] : node_done_right[n];
    assign out_last    = picked_last & other_done;

    always_ff @(posedge clk) begin
      if (reset) begin
        node_done_left[n]  <= 1'b0;
        node_done_right[n] <= 1'b0;
      end else if (node_push[n] & picked_last) begin
        if (other_done) begin
          node_done_left[n]  <= 1'b0;
          node_done_right[n] <= 1'b0;
        end else if (node_pick_right[n]) begin
          node_done_right[n] <= 1'b1;
        end else begin
          node_done_left[n] <= 1'b1;
        end
      end
    end

    assign write_slot = node_pop[n] ? node_count[n] - 2'd1 : node_count[n];

    fim_clock_gate u_node_gate (
      .clk       (clk),
      .enable    (node_push[n] | node_pop[n]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (node_clk)
    );

    logic [KEY_WIDTH-1:0] slot_key  [2];
    logic [1:0]           slot_last;

    always_ff @(posedge node_clk) begin
      for (int k = 0; k < 2; k++) begin
        if (node_push[n] & (write_slot == 2'(k))) begin
          slot_key[k]  <= picked_key;
          slot_last[k] <= out_last;
        end else if (node_pop[n] & (k == 0)) begin
          slot_key[k]  <= slot_key[1];
          slot_last[k] <= slot_last[1];
        end
      end
    end

    assign node_head_key[n]  = slot_key[0];
    assign node_head_last[n] = slot_last[0];

    always_ff @(posedge clk) begin
      if (reset) begin
        node_count[n] <= 2'd0;
      end else begin
        node_count[n] <= node_count[n] + 2'(node_push[n]) - 2'(node_pop[n]);
      end
    end
  end

  // Root node
  logic root_done_left;
  logic root_done_right;
  logic root_left_ready;
  logic root_right_ready;
  logic root_picked_last;
  logic root_other_done;

  assign root_left_ready  = (node_count[0] != 2'd0);
  assign root_right_ready = (node_count[1] != 2'd0);

  assign root_pick_right = root_done_left
                         | (~root_done_right & (node_head_key[1] < node_head_key[0]));

  always_comb begin
    if (root_done_left) begin
      root_fire = root_right_ready;
    end else if (root_done_right) begin
      root_fire = root_left_ready;
    end else begin
      root_fire = root_left_ready & root_right_ready;
    end
  end

  assign node_pop[0] = root_fire & ~root_pick_right;
  assign node_pop[1] = root_fire & root_pick_right;

  assign root_picked_last = root_pick_right ? node_head_last[1] : node_head_last[0];
  assign root_other_done  = root_pick_right ? root_done_left : root_done_right;

  always_ff @(posedge clk) begin
    if (reset) begin
      root_done_left  <= 1'b0;
      root_done_right <= 1'b0;
    end else if (root_fire & root_picked_last) begin
      if (root_other_done) begin
        root_done_left  <= 1'b0;
        root_done_right <= 1'b0;
      end else if (root_pick_right) begin
        root_done_right <= 1'b1;
      end else begin
        root_done_left <= 1'b1;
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
    write_key     <= root_pick_right ? node_head_key[1] : node_head_key[0];
    write_address <= output_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      output_count <= 8'd0;
    end else begin
      write_valid <= root_fire;
      if (merge_start) begin
        output_count <= 8'd0;
      end else if (root_fire) begin
        output_count <= output_count + 8'd1;
      end
    end
  end

endmodule
