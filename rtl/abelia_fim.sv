// ==========================================================================
// abelia_fim.sv  Abelia-FIM slice top level
// ==========================================================================
module abelia_fim
  import fim_pkg::*;
#(
  parameter int LEVELS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // West request stream
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [255:0] req_data,

  // East lookup results
  output logic         result_valid,
  output logic [127:0] result_data,

  // East page records
  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [255:0] flush_data,
  output logic         flush_last,
  output logic [31:0]  flush_address,

  // Scan, chains stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================

  localparam int RESET_PORT    = 0;
  localparam int RESET_FILL    = 1;
  localparam int RESET_BANKS   = 2;
  localparam int RESET_PROBE   = 3;
  localparam int RESET_KEYS    = 4;
  localparam int RESET_PAYLOAD = 5;
  localparam int RESET_LOOKUP  = 6;
  localparam int RESET_FLUSH   = 7;

  logic       reset_early;
  logic [7:0] reset;

  fim_reset_tree #(
    .COPIES (8)
  ) u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // ==========================================================================
  // Request port and configuration
  // ==========================================================================

  logic         insert_valid;
  logic         lookup_valid;
  logic         set_levels_valid;
  logic         set_page_valid;
  logic         load_fence_valid;
  logic         seal_valid;
  logic         run_start;
  logic         run_close;
  logic [143:0] request_fields;
  logic         reserve_grant;
  logic         seal_done;
  logic         flush_key_request;
  logic         flush_key_grant;

  fim_request_port u_request_port (
    .clk                (clk),
    .reset              (reset[RESET_PORT]),
    .reset_early        (reset_early),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .reserve_grant      (reserve_grant),
    .seal_done          (seal_done),
    .flush_read_waiting (flush_key_request),
    .flush_read_granted (flush_key_grant),
    .insert_valid       (insert_valid),
    .lookup_valid       (lookup_valid),
    .set_levels_valid   (set_levels_valid),
    .set_page_valid     (set_page_valid),
    .load_fence_valid   (load_fence_valid),
    .seal_valid         (seal_valid),
    .run_start          (run_start),
    .run_close          (run_close),
    .request_fields     (request_fields)
  );

  logic [LEVELS-1:0]     level_enable;
  logic [PAGE_WIDTH-1:0] page_address;
  logic [LEVELS-1:0]     fence_write;
  logic [7:0]            fence_index;
  logic [KEY_WIDTH-1:0]  fence_key;

  fim_config #(
    .LEVELS (LEVELS)
  ) u_config (
    .clk              (clk),
    .reset            (reset[RESET_FILL]),
    .set_levels_valid (set_levels_valid),
    .set_page_valid   (set_page_valid),
    .load_fence_valid (load_fence_valid),
    .run_close        (run_close),
    .request_page     (request_fields[31:0]),
    .request_fence    (request_fields[TAG_LSB +: 10]),
    .request_key      (request_fields[KEY_LSB +: KEY_WIDTH]),
    .level_enable     (level_enable),
    .page_address     (page_address),
    .fence_write      (fence_write),
    .fence_index      (fence_index),
    .fence_key        (fence_key)
  );

  // ==========================================================================
  // Run former
  // ==========================================================================

  logic [BANK_WIDTH-1:0]    fill_bank;
  logic [COUNT_WIDTH-1:0]   run_entries;
  logic                     fill_write_valid;
  logic [BANK_WIDTH-1:0]    fill_write_bank;
  logic [7:0]               fill_write_address;
  logic [KEY_WIDTH-1:0]     fill_write_key;
  logic [PAYLOAD_WIDTH-1:0] fill_write_payload;
  logic                     run_written;

  fim_run_former u_run_former (
    .clk           (clk),
    .reset         (reset[RESET_FILL]),
    .scan_en       (scan_en),
    .insert_valid  (insert_valid),
    .seal_valid    (seal_valid),
    .entry         (request_fields[127:0]),
    .fill_bank     (fill_bank),
    .run_entries   (run_entries),
    .write_valid   (fill_write_valid),
    .write_bank    (fill_write_bank),
    .write_address (fill_write_address),
    .write_key     (fill_write_key),
    .write_payload (fill_write_payload),
    .run_written   (run_written),
    .seal_done     (seal_done)
  );

  // ==========================================================================
  // Bank control and bank macros
  // ==========================================================================

  logic                     merge_start;
  logic                     merge_done;
  logic                     merge_read_from_target;
  logic                     merge_read_valid;
  logic [7:0]               merge_read_address;
  logic                     merge_write_valid;
  logic [7:0]               merge_write_address;
  logic [KEY_WIDTH-1:0]     merge_write_key;
  logic [PAYLOAD_WIDTH-1:0] merge_write_payload;
  logic [BANK_WIDTH-1:0]    merge_read_bank;

  logic [BANKS-1:0]         probe_enable;
  logic [7:0]               probe_address [BANKS];
  logic [BANKS-1:0]         lookup_payload_read;
  logic [7:0]               lookup_index [BANKS];
  logic [BANKS-1:0]         bank_hit;
  logic [BANKS-1:0]         bank_start;
  logic [KEY_WIDTH-1:0]     lookup_key;
  logic [BANK_WIDTH-1:0]    frozen_bank;
  logic                     frozen_valid;
  logic [COUNT_WIDTH-1:0]   entry_count [BANKS];

  logic                     flush_start;
  logic [PAGE_WIDTH-1:0]    frozen_page;
  logic [7:0]               flush_key_address;
  logic                     flush_payload_request;
  logic [7:0]               flush_payload_address;
  logic                     flush_payload_grant;
  logic                     record_done;

  logic [BANKS-1:0]         key_enable;
  logic [BANKS-1:0]         key_write;
  logic [7:0]               key_address [BANKS];
  logic [7:0]               key_write_address [BANKS];
  logic [KEY_WIDTH-1:0]     key_write_data [BANKS];
  logic [KEY_WIDTH-1:0]     key_word [BANKS];
  logic [BANKS-1:0]         payload_enable;
  logic [BANKS-1:0]         payload_write;
  logic [7:0]               payload_address [BANKS];
  logic [PAYLOAD_WIDTH-1:0] payload_write_data [BANKS];
  logic [PAYLOAD_WIDTH-1:0] payload_word [BANKS];

  fim_bank_control u_bank_control (
    .clk                    (clk),
    .reset                  (reset[RESET_BANKS]),
    .run_start              (run_start),
    .run_close              (run_close),
    .insert_valid           (insert_valid),
    .run_entries            (run_entries),
    .page_address           (page_address),
    .fill_bank              (fill_bank),
    .reserve_grant          (reserve_grant),
    .fill_write_valid       (fill_write_valid),
    .fill_write_bank        (fill_write_bank),
    .fill_write_address     (fill_write_address),
    .fill_write_key         (fill_write_key),
    .fill_write_payload     (fill_write_payload),
    .run_written            (run_written),
    .merge_start            (merge_start),
    .merge_done             (merge_done),
    .merge_read_from_target (merge_read_from_target),
    .merge_read_valid       (merge_read_valid),
    .merge_read_address     (merge_read_address),
    .merge_write_valid      (merge_write_valid),
    .merge_write_address    (merge_write_address),
    .merge_write_key        (merge_write_key),
    .merge_write_payload    (merge_write_payload),
    .merge_read_bank        (merge_read_bank),
    .probe_enable           (probe_enable),
    .probe_address          (probe_address),
    .lookup_payload_read    (lookup_payload_read),
    .lookup_index           (lookup_index),
    .frozen_bank            (frozen_bank),
    .frozen_valid           (frozen_valid),
    .entry_count            (entry_count),
    .flush_start            (flush_start),
    .frozen_page            (frozen_page),
    .flush_key_request      (flush_key_request),
    .flush_key_address      (flush_key_address),
    .flush_key_grant        (flush_key_grant),
    .flush_payload_request  (flush_payload_request),
    .flush_payload_address  (flush_payload_address),
    .flush_payload_grant    (flush_payload_grant),
    .record_done            (record_done),
    .key_enable             (key_enable),
    .key_write              (key_write),
    .key_address            (key_address),
    .key_write_address      (key_write_address),
    .key_write_data         (key_write_data),
    .payload_enable         (payload_enable),
    .payload_write          (payload_write),
    .payload_address        (payload_address),
    .payload_write_data     (payload_write_data)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fim_sram_256x64 u_fingerprint_ram (
      .clk          (clk),
      .chip_enable  (key_enable[b]),
      .write_enable (key_write[b]),
      .address      (key_address[b]),
      .write_data   (key_write_data[b]),
      .read_data    (key_word[b])
    );

    fim_bank_probe u_bank_probe (
      .clk                 (clk),
      .reset               (reset[RESET_PROBE]),
      .scan_en             (scan_en),
      .start               (bank_start[b]),
      .lookup_key          (lookup_key),
      .read_word           (key_word[b]),
      .macro_write         (key_write[b]),
      .macro_write_address (key_write_address[b]),
      .macro_write_data    (key_write_data[b]),
      .probe_enable        (probe_enable[b]),
      .probe_address       (probe_address[b]),
      .entry_count         (entry_count[b]),
      .final_index         (lookup_index[b]),
      .hit                 (bank_hit[b])
    );

    fim_sram_256x64 u_payload_ram (
      .clk          (clk),
      .chip_enable  (payload_enable[b]),
      .write_enable (payload_write[b]),
      .address      (payload_address[b]),
      .write_data   (payload_write_data[b]),
      .read_data    (payload_word[b])
    );
  end

  // ==========================================================================
  // Summary macros
  // ==========================================================================

  logic [LEVELS-1:0] level_start;
  logic [7:0]        level_index [LEVELS];
  logic [LEVELS-1:0] level_last_not_above;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    logic                 summary_enable;
    logic                 summary_write;
    logic [7:0]           summary_address;
    logic [KEY_WIDTH-1:0] summary_write_data;
    logic [KEY_WIDTH-1:0] summary_word;

    fim_summary_probe u_summary_probe (
      .clk              (clk),
      .reset            (reset[RESET_PROBE]),
      .scan_en          (scan_en),
      .start            (level_start[l]),
      .lookup_key       (lookup_key),
      .fence_write      (fence_write[l]),
      .fence_index      (fence_index),
      .fence_key        (fence_key),
      .read_word        (summary_word),
      .macro_enable     (summary_enable),
      .macro_write      (summary_write),
      .macro_address    (summary_address),
      .macro_write_data (summary_write_data),
      .final_index      (level_index[l]),
      .last_not_above   (level_last_not_above[l])
    );

    fim_sram_256x64 u_summary_ram (
      .clk          (clk),
      .chip_enable  (summary_enable),
      .write_enable (summary_write),
      .address      (summary_address),
      .write_data   (summary_write_data),
      .read_data    (summary_word)
    );
  end

  // ==========================================================================
  // Merge tree
  // ==========================================================================

  logic [3:0] leaf_push;
  logic [3:0] leaf_pop;
  logic [1:0] node_push;
  logic [1:0] node_pick_right;
  logic [1:0] node_pop;
  logic       root_fire;
  logic       root_pick_right;

  fim_merge_key_lane u_merge_key_lane (
    .clk              (clk),
    .reset            (reset[RESET_KEYS]),
    .scan_en          (scan_en),
    .merge_start      (merge_start),
    .merge_done       (merge_done),
    .read_from_target (merge_read_from_target),
    .read_valid       (merge_read_valid),
    .read_address     (merge_read_address),
    .read_words       (key_word),
    .read_bank        (merge_read_bank),
    .write_valid      (merge_write_valid),
    .write_address    (merge_write_address),
    .write_key        (merge_write_key),
    .leaf_push        (leaf_push),
    .leaf_pop         (leaf_pop),
    .node_push        (node_push),
    .node_pick_right  (node_pick_right),
    .node_pop         (node_pop),
    .root_fire        (root_fire),
    .root_pick_right  (root_pick_right)
  );

  fim_merge_payload_lane u_merge_payload_lane (
    .clk             (clk),
    .reset           (reset[RESET_PAYLOAD]),
    .scan_en         (scan_en),
    .read_words      (payload_word),
    .read_bank       (merge_read_bank),
    .leaf_push       (leaf_push),
    .leaf_pop        (leaf_pop),
    .node_push       (node_push),
    .node_pick_right (node_pick_right),
    .node_pop        (node_pop),
    .root_fire       (root_fire),
    .root_pick_right (root_pick_right),
    .write_payload   (merge_write_payload)
  );

  // ==========================================================================
  // Lookup path
  // ==========================================================================

  logic                    result_load;
  logic [RESULT_WIDTH-1:0] result_word;

  fim_lookup_sequencer #(
    .LEVELS (LEVELS)
  ) u_lookup_sequencer (
    .clk                  (clk),
    .reset                (reset[RESET_LOOKUP]),
    .lookup_valid         (lookup_valid),
    .request_tag          (request_fields[TAG_LSB +: TAG_WIDTH]),
    .request_key          (request_fields[KEY_LSB +: KEY_WIDTH]),
    .frozen_bank          (frozen_bank),
    .frozen_valid         (frozen_valid),
    .level_enable         (level_enable),
    .lookup_key           (lookup_key),
    .bank_start           (bank_start),
    .level_start          (level_start),
    .bank_hit             (bank_hit),
    .level_index          (level_index),
    .level_last_not_above (level_last_not_above),
    .payload_read         (lookup_payload_read),
    .payload_word         (payload_word),
    .result_load          (result_load),
    .result_word          (result_word)
  );

  fim_result_port u_result_port (
    .clk          (clk),
    .reset        (reset[RESET_LOOKUP]),
    .result_load  (result_load),
    .result_word  (result_word),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  // ==========================================================================
  // Flush path
  // ==========================================================================

  logic                  beat_valid;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  beat_last;
  logic                  beat_accept;

  fim_flush_engine u_flush_engine (
    .clk                  (clk),
    .reset                (reset[RESET_FLUSH]),
    .scan_en              (scan_en),
    .flush_start          (flush_start),
    .frozen_bank          (frozen_bank),
    .key_read_request     (flush_key_request),
    .key_read_address     (flush_key_address),
    .key_read_grant       (flush_key_grant),
    .key_words            (key_word),
    .payload_read_request (flush_payload_request),
    .payload_read_address (flush_payload_address),
    .payload_read_grant   (flush_payload_grant),
    .payload_words        (payload_word),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .beat_last            (beat_last),
    .beat_accept          (beat_accept)
  );

  fim_flush_port u_flush_port (
    .clk           (clk),
    .reset         (reset[RESET_FLUSH]),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_address  (frozen_page),
    .beat_accept   (beat_accept),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_data    (flush_data),
    .flush_last    (flush_last),
    .flush_address (flush_address),
    .record_done   (record_done)
  );

  // Scan chains are stitched after synthesis and take over scan_out.
  assign scan_out = 8'd0;

endmodule
