// ==========================================================================
// abelia_fim_tb.sv  Self-checking testbench of the Abelia-FIM slice
// ==========================================================================
module abelia_fim_tb;
  import fim_model_pkg::*;

  localparam longint FAR          = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int     RESET_EDGES  = 4;
  // Longest wait at req_ready with flush_ready high and no lookups, three run periods
  localparam int     STALL_EDGES  = 3072;
  // From the last beat of a record to req_ready high, when the swap behind it frees a bank
  localparam int     REOPEN_EDGES = 15;

  // ========================================================================
  // Ports and clock
  // ========================================================================
  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [255:0] req_data;
  logic         result_valid;
  logic [127:0] result_data;
  logic         flush_valid;
  logic         flush_ready;
  logic [255:0] flush_data;
  logic         flush_last;
  logic [31:0]  flush_address;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  abelia_fim dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_data    (flush_data),
    .flush_last    (flush_last),
    .flush_address (flush_address),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ========================================================================
  // Bench state
  // ========================================================================
  class queued_request;
    request_t data;
    longint   arrival;
    int       hit_percent;
    bit       workload;
  endclass

  class expected_result;
    longint  taken;
    result_t alternatives [$];
    bit      workload;
    bit      missed;
  endclass

  localparam int FLUSH_ON     = 0;
  localparam int FLUSH_OFF    = 1;
  localparam int FLUSH_RANDOM = 2;
  localparam int FLUSH_UNTIL  = 3;
  localparam int FLUSH_WANDER = 4;
  localparam int FLUSH_HOLD   = 5;

  // Flush key reads as far as the ports tell
  localparam int READ_UNKNOWN = 0;
  localparam int READ_WAITING = 1;
  localparam int READ_IDLE    = 2;

  fim_model       model;
  queued_request  offered;
  longint         offered_since;
  expected_result result_queue [$];

  string  test_name;
  string  phase_name;
  int     seed;
  longint edge_number;
  longint watchdog_edges;
  bit     test_done;

  // Reset tracking (e: first low sample, f: first high sample after it)
  int     reset_edges_left;
  bit     last_rst_n;
  longint reset_low_edge;
  longint reset_high_edge;
  bit     judging;
  int     resets_applied;

  // Port tracking
  longint       last_lookup_edge;
  longint       previous_lookup_edge;
  int           last_lookup_record;
  int           previous_lookup_record;
  longint       last_insert_edge;
  bit           check_spacing;
  int           flush_reading;
  int           flush_high_edges;
  int           flush_low_edges;
  bit           flush_pending;
  logic [255:0] pending_data;
  logic         pending_last;
  logic [31:0]  pending_address;
  bit           orphan_reported;
  int           flush_mode;
  int           flush_percent;
  int           flush_until_records;
  int           wander_mode;
  longint       wander_next;
  longint       release_edge;
  longint       close_edge;
  longint       close_edges [$];
  longint       record_open_edge;
  longint       record_done_edge;
  longint       record_open_edges [$];
  longint       record_done_edges [$];
  longint       last_page_edge;
  longint       last_beat_edge;
  logic [31:0]  record_pages [$];

  // Liveness, counted over consecutive edges with flush_ready high (0: off)
  int           request_limit;
  int           beat_limit;
  int           request_wait;
  int           beat_wait;
  int           longest_request_wait;
  int           longest_beat_wait;

  // Counts and figures
  int     dropped_requests;
  int     results_checked;
  int     beats_checked;
  int     hits_seen;
  int     release_checks;
  int     spacing_checks;
  int     spacing_holds;
  int     spacing_idle;
  int     spacing_errors;
  int     idle_checks;
  int     either_lookups;
  longint workload_first_arrival;
  longint workload_last_accept;
  int     workload_inserts;
  int     workload_lookups;
  int     latency_min;
  int     latency_max;

  logic [63:0] corner_keys [$];

  // ========================================================================
  // Reporting
  // ========================================================================
  class mismatch_log;
    int     count;
    string  lines [$];
    longint now;

    function new();
      count = 0;
      now   = 0;
    endfunction

    function void add(string text);
      count++;
      $display("[edge %0d] MISMATCH %s", now, text);
      if (lines.size() < 64)
        lines.push_back($sformatf("edge %0d: %s", now, text));
      if (count >= 40) begin
        $display("too many mismatches, run stopped");
        $finish;
      end
    endfunction
  endclass

  function automatic void mismatch(string text);
    log.add((phase_name == "") ? text : {phase_name, ": ", text});
  endfunction

  // A spacing fault repeats at every pair of lookups, so only the first few are listed.
  function automatic void spacing_mismatch(string text);
    spacing_errors++;
    if (spacing_errors <= 8)
      mismatch(text);
  endfunction

  // The simulator stops at the first $error outside a final block, so each mismatch is repeated here
  final begin
    foreach (log.lines[i])
      $error("%s", log.lines[i]);
    if (!test_done)
      $display("run did not reach its end (edge %0d)", edge_number);
    $display("summary: test %s, %0d edges, %0d results, %0d hits, %0d beats, %0d resets, %0d mismatches",
             test_name, edge_number, results_checked, hits_seen, beats_checked, resets_applied, log.count);
    $display("checks: %0d first requests after reset, %0d lookup spacings (%0d held for the flush, %0d open with no flush read), %0d idle ready, %0d lookups in a swap window",
             release_checks, spacing_checks, spacing_holds, spacing_idle, idle_checks, either_lookups);
    if (spacing_errors > 8)
      $display("%0d lookup spacing mismatches, the first 8 listed", spacing_errors);
    if (log.count == 0 && test_done)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // ========================================================================
  // Host side: request queue and the copy of what has been sent
  // ========================================================================
  // Kept in a class so that each helper is compiled once rather than at every call.
  class request_host;
    queued_request request_queue [$];
    logic [63:0]   fence_plan [LEVELS][RUN_ENTRIES];
    logic [3:0]    mask_plan;
    int            entry_serial;
    logic [15:0]   tag_serial;
    longint        now;
    fim_model      model;

    function new(fim_model model);
      this.model   = model;
      mask_plan    = 4'd0;
      entry_serial = 0;
      tag_serial   = 16'd0;
      now          = 0;
      for (int n = 0; n < LEVELS; n++)
        for (int i = 0; i < RUN_ENTRIES; i++)
          fence_plan[n][i] = 64'd0;
    endfunction

    // Stimulus
    function request_t noise();
      request_t value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function logic [63:0] random_key();
      logic [63:0] key;
      key = {$urandom, $urandom};
      if (key == FILLER_KEY)
        key = key - 64'd1;
      return key;
    endfunction

    // Address carries a serial number, so any loss or reordering is visible
    function entry_t new_entry(logic [63:0] key);
      entry_serial++;
      return make_entry(key, {16'hAB00 | 16'($urandom_range(255)), 32'(entry_serial)}, 16'($urandom));
    endfunction

    function void push(request_t data, longint arrival = 0, int hit_percent = -1, bit workload = 0);
      queued_request item;
      item             = new();
      item.data        = data;
      item.arrival     = (arrival == 0) ? now + 1 : arrival;
      item.hit_percent = hit_percent;
      item.workload    = workload;
      request_queue.push_back(item);
    endfunction

    function void push_insert(logic [63:0] key, longint arrival = 0, bit workload = 0);
      push(insert_request(new_entry(key), noise()), arrival, -1, workload);
    endfunction

    function void push_entry(entry_t entry);
      push(insert_request(entry, noise()));
    endfunction

    function void push_lookup(logic [63:0] key, longint arrival = 0);
      tag_serial++;
      push(lookup_request(tag_serial, key, noise()), arrival);
    endfunction

    // Key picked from the searched run when the lookup is first offered
    function void push_lookup_choose(int hit_percent, longint arrival = 0, bit workload = 0);
      tag_serial++;
      push(lookup_request(tag_serial, 64'd0, noise()), arrival, hit_percent, workload);
    endfunction

    function void push_set_levels(logic [3:0] mask);
      mask_plan = mask;
      push(set_levels_request(mask, noise()));
    endfunction

    function void push_set_page(logic [31:0] page);
      push(set_page_request(page, noise()));
    endfunction

    function void push_fence(int level, int index, logic [63:0] key);
      if (level < LEVELS)
        fence_plan[level][index] = key;
      push(load_fence_request(2'(level), 8'(index), key, noise()));
    endfunction

    function void push_seal();
      push(plain_request(OP_SEAL, noise()));
    endfunction

    function void push_plain(logic [3:0] opcode);
      push(plain_request(opcode, noise()));
    endfunction

    function logic [63:0] fence_neighbour_key();
      int          level;
      int          index;
      logic [63:0] key;
      level = $urandom_range(LEVELS - 1);
      index = $urandom_range(RUN_ENTRIES - 1);
      key   = fence_plan[level][index];
      case ($urandom_range(2))
        0: key = key - 64'd1;
        1: key = key + 64'd1;
        default: ;
      endcase
      return key;
    endfunction

    // Index of a run entry, one pick in four at either end of the run
    function int pick_index(fim_run run);
      int count;
      count = run.real_count;
      case ($urandom_range(7))
        0:       return 0;
        1:       return (count > 1) ? 1 : 0;
        2:       return count - 1;
        3:       return (count > 1) ? count - 2 : 0;
        default: return $urandom_range(count - 1);
      endcase
    endfunction

    function void choose_lookup_key(queued_request item);
      fim_run      run;
      logic [63:0] key;
      run = model.searched_run();
      if (run != null && run.real_count > 0 && $urandom_range(99) < item.hit_percent) begin
        key = key_of(run.entries[pick_index(run)]);
      end else if (run != null && run.real_count > 0 && $urandom_range(2) == 0) begin
        // near miss beside an entry, or past the last one
        key = key_of(run.entries[pick_index(run)]);
        key = $urandom_range(1) ? key + 64'd1 : key - 64'd1;
      end else if ($urandom_range(2) == 0) begin
        key = fence_neighbour_key();
      end else begin
        key = random_key();
      end
      item.data[127:64] = key;
    endfunction

    // Fence plans
    function void plan_level(int level, int style);
      logic [63:0] base;
      logic [63:0] key;
      logic [63:0] keys [RUN_ENTRIES];
      int          j;
      case (style)
        // spread over the key space, fence 0 well above zero
        0: begin
          base = {8'h00, 8'h01 + 8'($urandom_range(15)), $urandom, 16'h0};
          for (int i = 0; i < RUN_ENTRIES; i++)
            keys[i] = base + 64'(i) * 64'h00FE_0000_0000_0000 + {24'd0, 8'($urandom), $urandom};
        end
        // random keys, sorted and made distinct
        1: begin
          for (int i = 0; i < RUN_ENTRIES; i++)
            keys[i] = {$urandom, $urandom} >> 1;
          for (int i = 1; i < RUN_ENTRIES; i++) begin
            key = keys[i];
            j   = i - 1;
            while (j >= 0 && keys[j] > key) begin
              keys[j+1] = keys[j];
              j--;
            end
            keys[j+1] = key;
          end
          for (int i = 1; i < RUN_ENTRIES; i++)
            if (keys[i] <= keys[i-1])
              keys[i] = keys[i-1] + 64'd1;
        end
        // dense, three apart
        2: begin
          base = {1'b0, $urandom, 31'd0};
          for (int i = 0; i < RUN_ENTRIES; i++)
            keys[i] = base + 64'(3 * i);
        end
        // packed against the top of the key space, fence 255 one below all ones
        default: begin
          for (int i = 0; i < RUN_ENTRIES; i++)
            keys[i] = FILLER_KEY - 64'(5 * (RUN_ENTRIES - 1 - i)) - 64'd1;
        end
      endcase
      for (int i = 0; i < RUN_ENTRIES; i++)
        fence_plan[level][i] = keys[i];
    endfunction

    function void push_level(int level);
      for (int i = 0; i < RUN_ENTRIES; i++)
        push_fence(level, i, fence_plan[level][i]);
    endfunction

    function void load_all_levels(int style_0, int style_1, int style_2, logic [3:0] mask);
      plan_level(0, style_0);
      plan_level(1, style_1);
      plan_level(2, style_2);
      if (LEVELS > 3)
        plan_level(3, (style_0 + 1) % 3);
      for (int n = 0; n < LEVELS; n++)
        push_level(n);
      push_set_levels(mask);
    endfunction

    // Traffic patterns
    // Lookup at A, inserts at A + 2, A + 6, A + 10: the inserts in the lookup's closed edges
    // wait to A + 8 and A + 9, so a block that meets the interface never falls behind.
    function void push_workload(longint start, int periods, int hit_percent, bit workload);
      for (int j = 0; j < periods; j++) begin
        push_lookup_choose(hit_percent, start + 12 * j, workload);
        for (int k = 0; k < 3; k++)
          push_insert(random_key(), start + 12 * j + 2 + 4 * k, workload);
      end
    endfunction

    function void push_run(int count);
      for (int i = 0; i < count; i++)
        push_insert(random_key());
    endfunction
  endclass

  request_host host;
  mismatch_log log;

  // ========================================================================
  // Edge evaluation
  // ========================================================================
  // The flush waits for a key read from the freeze until it has read entry 255, except while four
  // entries are buffered. The ports show neither end exactly, so the freeze before a record opens,
  // its last 8 beats and a change of flush_ready are left unknown.
  function automatic int flush_read_state(longint n);
    if (!model.record_open && model.pending_records() == 0)
      return READ_IDLE;
    if (model.record_open && flush_low_edges >= 128 && n - record_open_edge >= 128)
      return READ_IDLE;
    if (model.record_open && flush_high_edges >= 16 && model.beat < RECORD_BEATS - 8 &&
        last_lookup_record == model.records_sent && previous_lookup_record == model.records_sent)
      return READ_WAITING;
    return READ_UNKNOWN;
  endfunction

  // Runs just after each falling edge: drives the inputs for the next rising edge, samples the
  // outputs that this edge will see, and applies the edge to the model.
  function automatic void step();
    longint         n;
    bit             taken;
    bit             in_drop;
    bit             in_grace;
    bit             hold_low;
    bit             result_seen;
    bit             flush_seen;
    bit             flush_taken;
    logic [3:0]     opcode;
    int             latency;
    bit             matched;
    string          text;
    bit             pair;
    expected_result expected;
    expected_result head;
    int             closed_before;
    int             sent_before;

    n       = edge_number + 1;
    log.now = n;

    if (n > watchdog_edges) begin
      edge_number = n;
      mismatch($sformatf("watchdog: %0d edges", watchdog_edges));
      $finish;
    end

    // Reset pin
    rst_n = (reset_edges_left == 0);
    if (reset_edges_left > 0)
      reset_edges_left--;
    if (!rst_n && last_rst_n) begin
      reset_low_edge  = n;
      reset_high_edge = FAR;
      resets_applied++;
    end
    if (rst_n && !last_rst_n)
      reset_high_edge = n;
    last_rst_n = rst_n;

    in_drop  = (reset_low_edge > 0) && n >= reset_low_edge && n <= reset_low_edge + 2;
    in_grace = (reset_low_edge > 0) && n >= reset_low_edge + 1 && n <= reset_low_edge + 3;
    hold_low = (reset_low_edge > 0) && n >= reset_low_edge + 3 && n <= reset_high_edge + 3;

    // Flush ready
    case (flush_mode)
      FLUSH_ON:     flush_ready = 1'b1;
      FLUSH_OFF:    flush_ready = 1'b0;
      FLUSH_RANDOM: flush_ready = ($urandom_range(99) < flush_percent);
      FLUSH_UNTIL:  flush_ready = (model.records_sent < flush_until_records);
      // every beat but the last, which waits for release_edge
      FLUSH_HOLD:   flush_ready = !(model.record_open && model.beat == RECORD_BEATS - 1) || n >= release_edge;
      default: begin
        // held high, held low or random at a random duty, changed every 100 to 1,600 cycles
        if (n >= wander_next) begin
          wander_mode   = $urandom_range(4);
          if (wander_mode == 2)
            wander_mode = 0;
          flush_percent = 5 + $urandom_range(90);
          wander_next   = n + 100 + $urandom_range(1500);
        end
        case (wander_mode)
          0:       flush_ready = 1'b1;
          1:       flush_ready = 1'b0;
          default: flush_ready = ($urandom_range(99) < flush_percent);
        endcase
      end
    endcase
    flush_high_edges = flush_ready ? flush_high_edges + 1 : 0;
    flush_low_edges  = flush_ready ? 0 : flush_low_edges + 1;

    // Request offer, held until taken
    if (offered == null && host.request_queue.size() > 0 && host.request_queue[0].arrival <= n) begin
      offered       = host.request_queue.pop_front();
      offered_since = n;
      if (offered.hit_percent >= 0)
        host.choose_lookup_key(offered);
    end
    if (offered != null) begin
      req_valid = 1'b1;
      req_data  = offered.data;
    end else begin
      req_valid = 1'b0;
      req_data  = host.noise();
    end
    opcode = req_data[255:252];
    taken  = req_valid && (req_ready === 1'b1);

    // Request port rules
    if (reset_low_edge > 0 && n >= reset_low_edge + 3) begin
      if (req_ready !== 1'b0 && req_ready !== 1'b1)
        mismatch($sformatf("req_ready is %b", req_ready));
      if (hold_low && req_ready !== 1'b0)
        mismatch($sformatf("req_ready high during reset (rst_n low from edge %0d, high from %0d)",
                           reset_low_edge, reset_high_edge));
      if (!hold_low && last_lookup_edge > 0 && n - last_lookup_edge >= 1 && n - last_lookup_edge <= 7 && req_ready !== 1'b0)
        mismatch($sformatf("req_ready high %0d edges after the lookup taken at edge %0d", n - last_lookup_edge, last_lookup_edge));
      if (judging && n == reset_high_edge + 4 && offered != null && offered_since <= reset_high_edge + 1) begin
        release_checks++;
        if (!taken)
          mismatch($sformatf("request held from edge %0d not taken at edge %0d, four edges after reset ended",
                             offered_since, n));
      end

      // Lookup spacing: 8 edges, or 9 after two lookups 8 apart while the flush waits for a key read.
      // Where the ports cannot tell whether the flush waits, either is accepted.
      if (n == last_lookup_edge + 1)
        flush_reading = flush_read_state(n);
      if (judging && check_spacing && !hold_low && last_lookup_edge > 0 && offered != null &&
          offered_since <= last_lookup_edge + 1 && opcode != OP_INSERT && opcode != OP_SEAL) begin
        pair = (last_lookup_edge - previous_lookup_edge == LOOKUP_SPACING);
        if (n == last_lookup_edge + LOOKUP_SPACING) begin
          spacing_checks++;
          if (pair && flush_reading == READ_WAITING) begin
            spacing_holds++;
            if (taken)
              spacing_mismatch($sformatf("request taken at edge %0d, 8 after the lookup at edge %0d, which followed one by 8 while the flush waited for a key read",
                                         n, last_lookup_edge));
          end else if (!pair || flush_reading == READ_IDLE) begin
            if (pair)
              spacing_idle++;
            if (!taken)
              spacing_mismatch($sformatf("request offered since edge %0d not taken at edge %0d, 8 after the lookup%s",
                                         offered_since, n, pair ? ", with no flush read waiting" : ""));
          end
        end else if (n == last_lookup_edge + LOOKUP_SPACING + 1 && !taken) begin
          spacing_mismatch($sformatf("request offered since edge %0d not taken at edge %0d, 9 after the lookup",
                                     offered_since, n));
        end
      end
      // With no closed run in the block, no lookup closing the port and the run former long idle,
      // nothing is left that may lower req_ready.
      if (judging && !hold_low && n > reset_high_edge + 3 && model.pending_records() == 0 &&
          n - last_lookup_edge > 7 && n - last_insert_edge > 16) begin
        idle_checks++;
        if (req_ready !== 1'b1)
          mismatch("req_ready low with no run closed, no lookup and no insert in progress");
      end
    end

    // Results
    result_seen = (result_valid === 1'b1);
    if (judging) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        mismatch($sformatf("result_valid is %b", result_valid));
      if (result_seen) begin
        if (result_queue.size() == 0) begin
          mismatch($sformatf("result_valid high with no lookup outstanding, data %h", result_data));
        end else begin
          head    = result_queue.pop_front();
          latency = int'(n - head.taken - 1);
          if (head.workload || test_name != "workload") begin
            if (latency < latency_min)
              latency_min = latency;
            if (latency > latency_max)
              latency_max = latency;
          end
          if (latency != LATENCY)
            mismatch($sformatf("lookup taken at edge %0d: latency %0d, expected %0d", head.taken, latency, LATENCY));
          matched = 0;
          foreach (head.alternatives[i])
            if (result_data === head.alternatives[i])
              matched = 1;
          if (!matched) begin
            text = "";
            foreach (head.alternatives[i])
              text = {text, $sformatf(" %h", head.alternatives[i])};
            mismatch($sformatf("lookup taken at edge %0d: result %h, expected%s", head.taken, result_data, text));
          end
          if (result_data[36] === 1'b1)
            hits_seen++;
          results_checked++;
        end
      end else begin
        while (result_queue.size() > 0 && result_queue[0].taken + LATENCY + 1 <= n) begin
          if (in_grace) begin
            void'(result_queue.pop_front());
          end else if (!result_queue[0].missed) begin
            mismatch($sformatf("no result at edge %0d for the lookup taken at edge %0d",
                               result_queue[0].taken + LATENCY + 1, result_queue[0].taken));
            result_queue[0].missed = 1;
            break;
          end else if (result_queue[0].taken + LATENCY + 65 <= n) begin
            void'(result_queue.pop_front());
          end else begin
            break;
          end
        end
      end
    end

    // Flush port, first part: valid and stability
    flush_seen  = (flush_valid === 1'b1);
    flush_taken = flush_seen && flush_ready;
    if (judging) begin
      if (flush_valid !== 1'b0 && flush_valid !== 1'b1)
        mismatch($sformatf("flush_valid is %b", flush_valid));
      if (flush_seen && flush_last !== 1'b0 && flush_last !== 1'b1)
        mismatch($sformatf("flush_last is %b", flush_last));
      if (flush_pending && !in_grace) begin
        if (!flush_seen)
          mismatch("flush_valid fell before its beat was taken");
        else if (flush_data !== pending_data || flush_last !== pending_last || flush_address !== pending_address)
          mismatch("flush beat changed before it was taken");
      end
      if (flush_seen) begin
        if (!model.record_open) begin
          record_open_edge = n;
          record_open_edges.push_back(n);
        end
        text = model.valid_seen();
        if (text != "" && !orphan_reported) begin
          mismatch(text);
          orphan_reported = 1;
        end
      end
    end

    // Request taken at this edge
    if (taken) begin
      if (opcode == OP_LOOKUP) begin
        previous_lookup_edge   = last_lookup_edge;
        previous_lookup_record = last_lookup_record;
        last_lookup_edge       = n;
        last_lookup_record     = model.record_open ? model.records_sent : -1;
      end
      if (opcode == OP_INSERT)
        last_insert_edge = n;
      if (!judging || in_drop || hold_low) begin
        dropped_requests++;
      end else begin
        closed_before = model.runs_closed;
        if (model.take(offered.data)) begin
          expected          = new();
          expected.taken    = n;
          expected.workload = offered.workload;
          expected.missed   = 0;
          foreach (model.alternatives[i])
            expected.alternatives.push_back(model.alternatives[i]);
          if (model.alternatives.size() > 1)
            either_lookups++;
          result_queue.push_back(expected);
        end
        if (model.runs_closed != closed_before) begin
          close_edge = n;
          close_edges.push_back(n);
        end
        if (opcode == OP_SET_PAGE)
          last_page_edge = n;
        if (model.misuse != "") begin
          mismatch({"bench misuse: ", model.misuse});
          model.misuse = "";
        end
        if (offered.workload) begin
          workload_last_accept = n;
          if (opcode == OP_INSERT)
            workload_inserts++;
          if (opcode == OP_LOOKUP)
            workload_lookups++;
        end
      end
      offered = null;
    end

    // Flush port, second part: beat taken
    if (judging && flush_taken && model.record_open) begin
      sent_before = model.records_sent;
      text = model.beat_taken(flush_data, flush_last, flush_address);
      if (model.records_sent != sent_before) begin
        record_done_edge = n;
        release_edge     = FAR;
        record_done_edges.push_back(n);
        record_pages.push_back(flush_address);
      end
      if (text != "")
        mismatch(text);
      beats_checked++;
      last_beat_edge = n;
    end

    // Liveness
    if (judging && !hold_low && flush_ready === 1'b1) begin
      request_wait = (offered != null) ? request_wait + 1 : 0;
      beat_wait    = (model.pending_records() > 0 && !flush_taken) ? beat_wait + 1 : 0;
    end else begin
      request_wait = 0;
      beat_wait    = 0;
    end
    if (request_wait > longest_request_wait)
      longest_request_wait = request_wait;
    if (beat_wait > longest_beat_wait)
      longest_beat_wait = beat_wait;
    if (request_limit > 0 && request_wait >= request_limit) begin
      mismatch($sformatf("liveness: request offered since edge %0d (opcode %0d) not taken in %0d edges with flush_ready high, %0d runs closed, %0d records sent",
                         offered_since, offered.data[255:252], request_limit, model.runs_closed, model.records_sent));
      $finish;
    end
    if (beat_limit > 0 && beat_wait >= beat_limit) begin
      mismatch($sformatf("liveness: no flush beat in %0d edges with flush_ready high and %0d records waiting, %0d records sent",
                         beat_limit, model.pending_records(), model.records_sent));
      $finish;
    end

    flush_pending   = judging && flush_seen && !flush_ready;
    pending_data    = flush_data;
    pending_last    = flush_last;
    pending_address = flush_address;

    // Logic reset acts at e + 3
    if (reset_low_edge > 0 && n == reset_low_edge + 3) begin
      model.reset();
      result_queue.delete();
      close_edges.delete();
      record_open_edges.delete();
      record_done_edges.delete();
      record_pages.delete();
      flush_pending   = 0;
      orphan_reported = 0;
      judging         = 1;
      host.mask_plan       = 4'd0;
    end

    edge_number = n;
    host.now    = n;
  endfunction

  // ========================================================================
  // Test sequences
  // ========================================================================
  // A class, so that the simulator builds each task once instead of inlining it at every call.
  class test_sequences;
    // Waits
    task cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task apply_reset(int length);
      reset_edges_left = length;
      @(posedge clk);
      while (reset_high_edge == FAR || edge_number < reset_high_edge)
        @(posedge clk);
    endtask

    task wait_release();
      while (reset_low_edge == 0 || reset_high_edge == FAR || edge_number < reset_high_edge)
        @(posedge clk);
    endtask

    task wait_requests(int limit = 20000);
      longint start;
      start = edge_number;
      while (host.request_queue.size() > 0 || offered != null) begin
        @(posedge clk);
        if (edge_number - start > limit) begin
          mismatch($sformatf("requests still waiting after %0d cycles (%0d queued)", limit, host.request_queue.size()));
          return;
        end
      end
    endtask

    task wait_results();
      while (result_queue.size() > 0)
        @(posedge clk);
    endtask

    // Waits until run 'number' has its record open on the flush port
    task wait_record_open(int number, int limit = 8000);
      longint start;
      start = edge_number;
      while (!(model.records_sent == number && model.record_open)) begin
        @(posedge clk);
        if (edge_number - start > limit) begin
          mismatch($sformatf("record %0d not shown within %0d cycles", number, limit));
          return;
        end
      end
    endtask

    task wait_beats(int count, int limit = 8000);
      longint start;
      start = edge_number;
      while (!(model.record_open && model.beat >= count)) begin
        @(posedge clk);
        if (edge_number - start > limit) begin
          mismatch($sformatf("beat %0d not taken within %0d cycles", count, limit));
          return;
        end
      end
    endtask

    // Every request taken, every result seen and every closed run sent
    task drain(int limit = 20000);
      longint start;
      flush_mode = FLUSH_ON;
      wait_requests(limit);
      wait_results();
      start = edge_number;
      while (model.pending_records() > 0) begin
        @(posedge clk);
        if (edge_number - start > limit) begin
          mismatch($sformatf("%0d page records not sent within %0d cycles", model.pending_records(), limit));
          return;
        end
      end
    endtask

    task close_phase();
      drain();
      cycles(40);
      if (model.filling.size() > 0)
        mismatch($sformatf("bench left %0d entries in an open run", model.filling.size()));
    endtask

    // A phase appended to a run starts from reset, as its case assumes the bank state after it
    task open_phase(string name);
      phase_name = name;
      apply_reset(RESET_EDGES);
      flush_mode    = FLUSH_ON;
      request_limit = STALL_EDGES;
      beat_limit    = STALL_EDGES;
    endtask

    task finish_run();
      close_phase();
      test_done = 1;
      $finish;
    endtask

    // Time of rising edge n; edge 1 comes half a period after time zero
    function real edge_time(longint n);
      return (real'(n) - 0.5) * period_ns;
    endfunction

    // Tests
    // Sustained workload: one insert every 4 cycles with one lookup every 12, nine runs
    task test_workload();
      longint start;
      wait_release();
      host.load_all_levels(0, 1, 2, 4'b1111);
      flush_mode = FLUSH_ON;
      wait_requests();
      cycles(16);
      start                  = edge_number + 8;
      workload_first_arrival = start;
      host.push_workload(start, 768, 85, 1);
      wait_requests(20000);
      wait_results();
      $display("FIGURE workload_cycles %0d", workload_last_accept - workload_first_arrival + 1);
      $display("FIGURE workload_inserts %0d", workload_inserts);
      $display("FIGURE workload_lookups %0d", workload_lookups);
      $display("FIGURE lookup_latency_min %0d", latency_min);
      $display("FIGURE lookup_latency_max %0d", latency_max);
      $display("FIGURE workload_from_ns %0.1f", edge_time(workload_first_arrival));
      $display("FIGURE workload_to_ns %0.1f", edge_time(workload_last_accept));
      if (workload_inserts != 2304 || workload_lookups != 768)
        mismatch($sformatf("workload took %0d inserts and %0d lookups", workload_inserts, workload_lookups));
      drain();
      workload_record_figures();
      finish_run();
    endtask

    // Merge and flush of the workload's runs, from the edges seen at the ports
    task workload_record_figures();
      int merges;
      int merge_max;
      int records;
      int flush_min;
      int flush_max;
      int edges;

      // Runs closed after the last lookup, so no probe delays the first reads of their record
      merges    = 0;
      merge_max = 0;
      foreach (record_open_edges[k]) begin
        if (k < close_edges.size() && close_edges[k] > last_lookup_edge) begin
          edges = int'(record_open_edges[k] - close_edges[k]);
          merges++;
          if (edges > merge_max)
            merge_max = edges;
        end
      end

      // Records sent while the lookups ran at one in 12
      records   = 0;
      flush_min = 1 << 30;
      flush_max = 0;
      foreach (record_done_edges[k]) begin
        if (record_open_edges[k] >= workload_first_arrival && record_done_edges[k] <= workload_last_accept) begin
          edges = int'(record_done_edges[k] - record_open_edges[k]);
          records++;
          if (edges < flush_min)
            flush_min = edges;
          if (edges > flush_max)
            flush_max = edges;
        end
      end

      $display("FIGURE merge_latency_max %0d", merge_max);
      $display("FIGURE flush_latency_max %0d", flush_max);
      $display("workload: merge at most %0d edges over %0d runs closed after the last lookup, flush %0d to %0d edges over %0d records sent during the lookups",
               merge_max, merges, flush_min, flush_max, records);
      if (merges == 0 || records < 6)
        mismatch($sformatf("bench misuse: %0d merges and %0d records measured, at least 1 and 6 expected", merges, records));
    endtask

    // Search ends: entries 0, 1, 254, 255 and fences 0 and 255
    task test_probe_ends();
      fim_run      run;
      logic [63:0] keys [$];
      logic [63:0] key;
      logic [63:0] low;
      logic [63:0] high;
      int          order [RUN_ENTRIES];
      int          swap;
      int          pick;

      wait_release();
      host.load_all_levels(1, 0, 3, 4'b1111);
      flush_mode          = FLUSH_UNTIL;
      flush_until_records = 0;

      // Run 0: distinct keys in random order, every entry looked up
      host.push_run(RUN_ENTRIES);
      wait_record_open(0);
      run = model.searched_run();
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_lookup(key_of(run.entries[i]));
      host.push_lookup(key_of(run.entries[0]) - 64'd1);
      host.push_lookup(key_of(run.entries[255]) + 64'd1);
      host.push_lookup(key_of(run.entries[0]) + (key_of(run.entries[1]) - key_of(run.entries[0])) / 2);
      host.push_lookup(key_of(run.entries[254]) + (key_of(run.entries[255]) - key_of(run.entries[254])) / 2);
      host.push_lookup(64'd0);
      host.push_lookup(FILLER_KEY);
      for (int n = 0; n < LEVELS; n++) begin
        host.push_lookup(host.fence_plan[n][0]);
        host.push_lookup(host.fence_plan[n][0] - 64'd1);
        host.push_lookup(host.fence_plan[n][0] + 64'd1);
        host.push_lookup(host.fence_plan[n][1]);
        host.push_lookup(host.fence_plan[n][254]);
        host.push_lookup(host.fence_plan[n][255] - 64'd1);
        host.push_lookup(host.fence_plan[n][255]);
        host.push_lookup(host.fence_plan[n][255] + 64'd1);
      end
      wait_requests();
      wait_results();
      flush_until_records = 1;

      // Run 1: every entry equal, the oldest must answer
      key = host.random_key();
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(key);
      wait_record_open(1);
      host.push_lookup(key);
      host.push_lookup(key - 64'd1);
      host.push_lookup(key + 64'd1);
      wait_requests();
      wait_results();
      flush_until_records = 2;

      // Run 2: entries 0 to 254 equal, entry 255 above them and inserted first
      low  = host.random_key() >> 1;
      high = low + 64'h0000_0100_0000_0000;
      host.push_insert(high);
      for (int i = 1; i < RUN_ENTRIES; i++)
        host.push_insert(low);
      wait_record_open(2);
      host.push_lookup(high);
      host.push_lookup(low);
      host.push_lookup(high - 64'd1);
      host.push_lookup(high + 64'd1);
      host.push_lookup(low + 64'd1);
      wait_requests();
      wait_results();
      flush_until_records = 3;

      // Run 3: one small key, then 253 equal keys, then an equal pair at 254 and 255
      low  = host.random_key() >> 2;
      key  = low + 64'h0000_0010_0000_0000;
      high = key + 64'h0000_0010_0000_0000;
      for (int i = 0; i < RUN_ENTRIES; i++)
        order[i] = i;
      for (int i = RUN_ENTRIES - 1; i > 0; i--) begin
        pick        = $urandom_range(i);
        swap        = order[i];
        order[i]    = order[pick];
        order[pick] = swap;
      end
      for (int i = 0; i < RUN_ENTRIES; i++) begin
        if (order[i] == 0)
          host.push_insert(low);
        else if (order[i] >= 254)
          host.push_insert(high);
        else
          host.push_insert(key);
      end
      wait_record_open(3);
      host.push_lookup(low);
      host.push_lookup(key);
      host.push_lookup(high);
      host.push_lookup(high + 64'd1);
      host.push_lookup(low - 64'd1);
      wait_requests();
      wait_results();

      // Run 4: entry 255 holds the largest key below the filler key
      for (int i = 0; i < RUN_ENTRIES - 1; i++)
        host.push_insert(host.random_key() >> 1);
      host.push_insert(FILLER_KEY - 64'd1);
      flush_until_records = 4;
      wait_record_open(4);
      host.push_lookup(FILLER_KEY - 64'd1);
      host.push_lookup(FILLER_KEY);
      wait_requests();
      wait_results();
      finish_run();
    endtask

    // Summary search: keys equal to, between, below and above fences at every level
    task test_fence_search();
      logic [3:0]  masks [10];
      logic [63:0] step;
      int          count;
      int          index;

      masks = '{4'b0111, 4'b0001, 4'b0010, 4'b0100, 4'b0011, 4'b0101, 4'b0110, 4'b0000, 4'b1111, 4'b1000};
      wait_release();
      host.load_all_levels(0, 1, 2, 4'b1111);
      flush_mode = FLUSH_ON;
      count      = 0;
      for (int n = 0; n < LEVELS; n++) begin
        for (int i = 0; i < RUN_ENTRIES; i++) begin
          host.push_lookup(host.fence_plan[n][i]);
          count++;
          if (count % 48 == 0)
            host.push_set_levels(masks[(count / 48) % 10]);
          if (i % 4 == 0) begin
            index = $urandom_range(RUN_ENTRIES - 2);
            step  = host.fence_plan[n][index + 1] - host.fence_plan[n][index];
            host.push_lookup(host.fence_plan[n][index] + step / 2);
            host.push_lookup(host.fence_plan[n][index + 1] - 64'd1);
            host.push_lookup(host.fence_plan[n][index] + 64'd1);
          end
        end
        host.push_set_levels(4'b1111);
        host.push_lookup(host.fence_plan[n][0] - 64'd1);
        host.push_lookup(64'd0);
        host.push_lookup(host.fence_plan[n][255] + 64'd1);
        host.push_lookup(FILLER_KEY);
        wait_requests();
      end

      // A second plan with fence 255 just below all ones
      host.push_set_levels(4'b0000);
      host.plan_level(1, 3);
      host.push_level(1);
      host.push_set_levels(4'b1111);
      for (int i = 0; i < 16; i++) begin
        host.push_lookup(host.fence_plan[1][255 - i]);
        host.push_lookup(host.fence_plan[1][255 - i] + 64'd1);
      end
      host.push_lookup(FILLER_KEY);
      host.push_lookup(host.fence_plan[1][0] - 64'd1);
      wait_requests();
      wait_results();
      finish_run();
    endtask

    // Flush held back for thousands of cycles across three runs with their own pages, then freeze
    // swaps timed against the end of a merge, inserts back to back from reset, and the edge at
    // which a bank freed by a swap takes the next insert
    task test_flush_stall();
      longint first_valid;
      longint close_to_valid;
      longint done_to_valid;
      longint chain_to_valid;
      longint start;
      wait_release();
      flush_mode = FLUSH_OFF;

      host.push_set_page(32'h1000_0000);
      host.push_run(RUN_ENTRIES);
      host.push_run(128);
      host.push_set_page(32'h2222_0000);
      host.push_run(128);
      host.push_run(RUN_ENTRIES - 1);
      host.push_set_page(32'h3333_3333);
      host.push_run(1);
      wait_requests();
      wait_record_open(0);
      first_valid    = edge_number;
      close_to_valid = record_open_edge - close_edges[0];

      // The frozen run answers while its record waits
      for (int i = 0; i < 40; i++)
        host.push_lookup_choose(90);
      wait_requests();
      wait_results();

      // A fourth run without a page of its own takes the next address
      host.push_run(RUN_ENTRIES);
      for (int i = 0; i < 8; i++)
        host.push_lookup_choose(90);
      while (edge_number < first_valid + 6000)
        @(posedge clk);
      if (model.records_sent != 0)
        mismatch("a record was sent while flush_ready was low");
      flush_mode = FLUSH_ON;
      wait_record_open(1);
      done_to_valid = record_open_edge - record_done_edge;
      drain();
      if (model.records_sent != 4)
        mismatch($sformatf("%0d records sent, 4 expected", model.records_sent));

      // Each record waits at its last beat with the next run sealed behind it, while a third run
      // closes. The beat is released so that the swap falls on the edges around the end of that
      // run's merge, as timed from the first run after reset.
      flush_mode   = FLUSH_HOLD;
      release_edge = FAR;
      host.push_run(RUN_ENTRIES);
      wait_record_open(4);
      host.push_run(RUN_ENTRIES);
      wait_requests();
      for (int offset = -4; offset <= 4; offset++) begin
        start = close_edge;
        host.push_run(RUN_ENTRIES - 1);
        wait_requests();
        while (edge_number < start + close_to_valid + 40)
          @(posedge clk);
        host.push_run(1);
        wait_requests();
        release_edge = close_edge + close_to_valid - done_to_valid + offset;
        wait_record_open(model.records_sent + 1);
        host.push_lookup_choose(90);
      end
      drain();

      // Two full runs closed back to back, so that the second merge follows the first at once
      host.push_run(2 * RUN_ENTRIES);
      wait_record_open(model.records_sent);
      start = record_open_edge;
      wait_record_open(model.records_sent + 1);
      chain_to_valid = record_open_edge - start;
      drain();

      // The same pair behind a record held at its last beat. The first merged run waits while
      // the second merges, and the beat is released so that the swap falls on the edges around
      // the end of the second merge. The end of a merge drifts by a few edges against the port,
      // so the window is swept three times.
      flush_mode   = FLUSH_HOLD;
      release_edge = FAR;
      host.push_run(RUN_ENTRIES);
      wait_record_open(model.records_sent);
      for (int pass = 0; pass < 18; pass++) begin
        host.push_run(RUN_ENTRIES);
        wait_requests();
        start = close_edge;
        host.push_run(RUN_ENTRIES);
        wait_requests();
        release_edge = start + close_to_valid - done_to_valid + chain_to_valid + pass % 6 - 4;
        wait_record_open(model.records_sent + 1);
        host.push_lookup_choose(90);
        release_edge = edge_number + 1;
        wait_record_open(model.records_sent + 1);
      end
      close_phase();

      rotation_phase();
      bank_release_phase();
      finish_run();
    endtask

    // Lookups offered every cycle: exactly 8 apart with no flush read waiting, 8 and 9 in turn while
    // a record is read with flush_ready high
    task test_lookup_spacing();
      longint start;
      int     holds_before;
      int     idle_before;
      wait_release();
      host.load_all_levels(1, 2, 0, 4'b1111);
      flush_mode          = FLUSH_UNTIL;
      flush_until_records = 0;
      host.push_run(RUN_ENTRIES);
      wait_record_open(0);

      // Record held at its first beat, so the flush stops reading
      check_spacing = 1;
      idle_before   = spacing_idle;
      push_spacing_lookups();
      wait_requests();
      wait_results();
      if (spacing_idle - idle_before < 100)
        mismatch($sformatf("%0d lookup pairs checked with the flush held back, at least 100 expected", spacing_idle - idle_before));

      // Record read with flush_ready high
      flush_mode   = FLUSH_ON;
      holds_before = spacing_holds;
      start        = edge_number;
      push_spacing_lookups();
      while (model.records_sent == 0 && edge_number < start + 17 * RUN_ENTRIES + 1000) begin
        if (host.request_queue.size() == 0)
          host.push_lookup_choose(80);
        @(posedge clk);
      end
      if (model.records_sent == 0)
        mismatch($sformatf("record 0 not complete %0d edges into a lookup burst", edge_number - start));
      else
        $display("lookup spacing: record 0 complete %0d edges into a lookup burst", edge_number - start);
      if (spacing_holds - holds_before < 100)
        mismatch($sformatf("%0d lookups held one edge for the flush, at least 100 expected", spacing_holds - holds_before));

      // Nothing left to flush
      idle_before = spacing_idle;
      for (int i = 0; i < 100; i++)
        host.push_lookup_choose(80);
      wait_requests();
      wait_results();
      if (spacing_idle - idle_before < 90)
        mismatch($sformatf("%0d lookup pairs checked with nothing to flush, at least 90 expected", spacing_idle - idle_before));
      check_spacing = 0;
      finish_run();
    endtask

    // Lookups back to back, then each followed by another request
    task push_spacing_lookups();
      for (int i = 0; i < 200; i++)
        host.push_lookup_choose(80);
      for (int i = 0; i < 40; i++) begin
        host.push_lookup_choose(80);
        case (i % 5)
          0: host.push_plain(OP_NOP);
          1: host.push_set_levels(4'b1111);
          2: host.push_plain(4'(7 + i % 9));
          3: host.push_set_page(32'(i));
          default: host.push_plain(OP_SEAL);
        endcase
      end
    endtask

    // Reset in mid-group, mid-merge, mid-flush and mid-seal, each followed by a full run
    task test_reset_points();
      fim_run      run;
      logic [63:0] old_keys [$];
      wait_release();
      flush_mode = FLUSH_ON;

      // Mid-group: two inserts wait in the run former
      host.push_run(RUN_ENTRIES + 2);
      wait_requests();
      cycles(1);
      apply_reset(RESET_EDGES);
      host.push_run(RUN_ENTRIES);
      drain();

      // Mid-merge
      host.push_run(RUN_ENTRIES);
      wait_requests();
      cycles(150);
      apply_reset(RESET_EDGES + 1);
      host.push_run(RUN_ENTRIES);
      drain();

      // Mid-flush, with lookups in flight
      flush_mode    = FLUSH_RANDOM;
      flush_percent = 40;
      host.push_run(2 * RUN_ENTRIES);
      wait_record_open(model.records_sent);
      run = model.searched_run();
      for (int i = 0; i < 8; i++)
        old_keys.push_back(key_of(run.entries[8 * i]));
      wait_beats(40);
      for (int i = 0; i < 3; i++)
        host.push_lookup_choose(100);
      wait_requests();
      cycles(6);
      apply_reset(RESET_EDGES);
      flush_mode = FLUSH_ON;
      foreach (old_keys[i])
        host.push_lookup(old_keys[i]);
      wait_requests();
      wait_results();

      // The first run after it, checked entry by entry and searched
      flush_mode          = FLUSH_UNTIL;
      flush_until_records = 0;
      host.push_run(RUN_ENTRIES);
      wait_record_open(0);
      for (int i = 0; i < 24; i++)
        host.push_lookup_choose(90);
      foreach (old_keys[i])
        host.push_lookup(old_keys[i]);
      wait_requests();
      wait_results();
      drain();

      // Mid-seal
      host.push_run(100);
      host.push_seal();
      wait_requests();
      cycles(2);
      apply_reset(RESET_EDGES);
      host.push_run(RUN_ENTRIES);
      drain();
      finish_run();
    endtask

    // A lookup burst at one in 8 for 2,000 cycles inside the workload, then a host polling one key
    task test_lookup_burst();
      longint start;
      int     sent_before;
      wait_release();
      host.load_all_levels(0, 1, 2, 4'b1111);
      flush_mode = FLUSH_ON;
      wait_requests();
      start = edge_number + 8;
      host.push_workload(start, 200, 85, 0);
      start = start + 12 * 200;
      for (int i = 0; i < 250; i++)
        host.push_lookup_choose(85, start + 8 * i);
      for (int i = 0; i < 500; i++)
        host.push_insert(host.random_key(), start + 4 * i);
      start = start + 2000;
      host.push_workload(start, 150, 85, 0);
      while (edge_number < start)
        @(posedge clk);
      sent_before = model.records_sent;
      wait_requests(20000);
      host.push_seal();
      drain();
      if (model.records_sent <= sent_before)
        mismatch("no page record after the burst");
      close_phase();

      polling_lookup_phase();
      finish_run();
    endtask

    // Sorting and merging corner cases
    task test_sort_corners();
      logic [63:0] key;
      logic [63:0] base;
      int          number;
      number = 0;
      wait_release();
      flush_mode          = FLUSH_UNTIL;
      flush_until_records = 0;

      // Reverse order
      base = host.random_key() >> 1;
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(base + 64'(1000 * (RUN_ENTRIES - i)));
      corner_lookups(number, 8);
      number++;

      // All equal
      key = host.random_key();
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(key);
      corner_keys.push_back(key);
      corner_lookups(number, 2);
      number++;

      // Duplicates inside and across groups of four
      base = host.random_key() >> 1;
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(base + 64'((i / 2) % 8));
      corner_lookups(number, 8);
      number++;

      // Duplicates across merge passes: equal keys 64 and 128 entries apart
      base = host.random_key() >> 1;
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(base + 64'((i * 7) % 64));
      corner_lookups(number, 8);
      number++;

      // Already sorted, with keys 0 and one below all ones
      host.push_insert(64'd0);
      for (int i = 1; i < RUN_ENTRIES - 1; i++)
        host.push_insert(64'(i) << 52);
      host.push_insert(FILLER_KEY - 64'd1);
      corner_keys.push_back(64'd0);
      corner_keys.push_back(FILLER_KEY - 64'd1);
      corner_lookups(number, 4);
      number++;

      // A small pool of keys in random order
      base = host.random_key() >> 1;
      for (int i = 0; i < RUN_ENTRIES; i++)
        host.push_insert(base + 64'($urandom_range(7)) * 64'h1_0000);
      corner_lookups(number, 8);
      number++;

      // Sealed partial run: two real entries with the filler key, one with the filler's payload
      for (int i = 0; i < 37; i++) begin
        if (i == 5)
          host.push_insert(FILLER_KEY);
        else if (i == 30)
          host.push_entry(FILLER_ENTRY);
        else
          host.push_insert(host.random_key());
      end
      host.push_seal();
      host.push_seal();
      corner_keys.push_back(FILLER_KEY);
      corner_lookups(number, 8);
      number++;

      // Sealed single entry; the filler key must miss
      host.push_insert(host.random_key() >> 3);
      host.push_seal();
      corner_keys.push_back(FILLER_KEY);
      corner_lookups(number, 2);
      number++;

      // Sealed run of 255, then a full run followed at once by a SEAL that does nothing
      host.push_run(RUN_ENTRIES - 1);
      host.push_seal();
      corner_keys.push_back(FILLER_KEY);
      corner_lookups(number, 8);
      number++;
      host.push_run(RUN_ENTRIES);
      host.push_seal();
      corner_lookups(number, 4);
      number++;

      host.push_seal();
      finish_run();
    endtask

    // Lets record 'number' open, then looks up its entries while the record waits
    task corner_lookups(int number, int count);
      flush_until_records = number;
      wait_requests();
      wait_record_open(number);
      foreach (corner_keys[i])
        host.push_lookup(corner_keys[i]);
      corner_keys.delete();
      for (int i = 0; i < count; i++)
        host.push_lookup_choose(100);
      host.push_lookup_choose(0);
      wait_requests();
      wait_results();
      flush_until_records = number + 1;
    endtask

    // Configuration: SET_LEVELS, LOAD_FENCE reloads, SET_PAGE around a run's close, reserved codes,
    // then SET_PAGE at the edge after each kind of close
    task test_config();
      logic [63:0] key;
      wait_release();
      flush_mode = FLUSH_ON;
      host.load_all_levels(0, 1, 2, 4'b1111);

      // SET_PAGE before and after a run closes
      host.push_set_page(32'hA000_0000);
      host.push_run(RUN_ENTRIES - 1);
      host.push_set_page(32'hB000_0000);
      host.push_run(1);
      host.push_set_page(32'hC000_0000);
      host.push_run(RUN_ENTRIES);
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'hFFFF_FFFF);
      host.push_run(10);
      host.push_seal();
      host.push_run(5);
      host.push_seal();
      host.push_set_page(32'h1234_5678);
      host.push_seal();
      host.push_seal();
      host.push_run(3);
      host.push_seal();
      host.push_run(1);
      host.push_seal();

      // Reserved codes and NOP, some carrying insert-like fields
      for (int i = 0; i < 60; i++) begin
        if (i % 10 == 0)
          host.push_plain(OP_NOP);
        else
          host.push(pack_request(4'(7 + i % 9), {128'd0, host.new_entry(host.random_key())}, {128'd0, {128{1'b1}}}, host.noise()));
        if (i % 3 == 0)
          host.push_lookup_choose(70);
      end
      wait_requests();

      // SET_LEVELS in mid-traffic, each change seen by the next lookup
      for (int i = 0; i < 80; i++) begin
        host.push_set_levels(4'($urandom_range(15)));
        host.push_lookup(host.fence_neighbour_key());
        if (i % 4 == 0)
          host.push_insert(host.random_key());
      end
      host.push_set_levels(4'b1111);
      wait_requests();

      // Reload a disabled level with a new plan
      host.push_set_levels(4'b0101);
      host.plan_level(1, 3);
      host.push_level(1);
      for (int i = 0; i < 8; i++)
        host.push_lookup(host.fence_neighbour_key());
      host.push_set_levels(4'b1111);
      for (int i = 0; i < 24; i++)
        host.push_lookup(host.fence_neighbour_key());

      // Ordered updates of enabled levels, fences 0 and 255 included
      key = host.fence_plan[0][255];
      host.push_fence(0, 255, key + 64'h100);
      host.push_lookup(key + 64'h80);
      host.push_lookup(key + 64'h100);
      key = host.fence_plan[0][0];
      host.push_fence(0, 0, key - 64'h100);
      host.push_lookup(key - 64'h80);
      host.push_lookup(key - 64'h100);
      host.push_lookup(key - 64'h101);
      key = host.fence_plan[2][128];
      host.push_fence(2, 128, key - 64'd1);
      host.push_lookup(key - 64'd1);
      host.push_lookup(key);

      // Fences of a level at or above LEVELS are ignored
      if (LEVELS < 4)
        for (int i = 0; i < RUN_ENTRIES; i += 17)
          host.push_fence(3, i, 64'd0);
      for (int i = 0; i < 24; i++)
        host.push_lookup(host.fence_neighbour_key());
      wait_requests();
      wait_results();
      host.push_run(20);
      host.push_seal();
      close_phase();

      page_boundary_phase();
      finish_run();
    endtask

    // Reset edges: random start, minimum length, mid-traffic, first access after release
    task test_reset_edges();
      // Random start: traffic before any reset, not judged
      flush_mode    = FLUSH_RANDOM;
      flush_percent = 50;
      for (int i = 0; i < 300; i++) begin
        if ($urandom_range(1) == 0)
          host.push(host.noise());
        @(posedge clk);
      end
      host.request_queue.delete();
      offered = null;
      apply_reset(RESET_EDGES);
      host.push_run(RUN_ENTRIES);
      flush_mode = FLUSH_ON;
      drain();

      // Mid-traffic at the minimum length; the held request goes at f + 4
      host.load_all_levels(0, 1, 2, 4'b1111);
      wait_requests();
      flush_mode    = FLUSH_RANDOM;
      flush_percent = 70;
      host.push_workload(edge_number + 4, 180, 85, 0);
      cycles(1500);
      apply_reset(RESET_EDGES);
      host.request_queue.delete();
      host.push_lookup(host.random_key());
      host.push_run(RUN_ENTRIES);
      host.push_seal();
      flush_mode = FLUSH_ON;
      drain();

      // Result in flight and record open; longer resets
      for (int length = 5; length <= 9; length += 4) begin
        host.push_run(RUN_ENTRIES);
        flush_mode          = FLUSH_UNTIL;
        flush_until_records = model.records_sent;
        wait_record_open(model.records_sent);
        host.push_lookup_choose(100);
        wait_requests();
        cycles(9);
        apply_reset(length);
        host.push_set_page(32'(length));
        host.push_run(RUN_ENTRIES);
        flush_mode = FLUSH_ON;
        drain();
      end

      // A reset while the port holds a request, with another reset soon after
      host.push_run(40);
      cycles(4);
      apply_reset(RESET_EDGES);
      cycles(20);
      apply_reset(RESET_EDGES + 12);
      host.request_queue.delete();
      host.load_all_levels(2, 0, 1, 4'b1111);
      host.push_run(RUN_ENTRIES);
      for (int i = 0; i < 16; i++)
        host.push_lookup_choose(80);
      host.push_seal();
      drain();
      finish_run();
    endtask

    // Random traffic with random flush backpressure
    task test_random();
      logic [63:0] pool [16];
      int          choice;
      int          level;
      int          index;
      logic [63:0] low;
      logic [63:0] high;
      longint      reset_at;

      wait_release();
      for (int i = 0; i < 16; i++)
        pool[i] = host.random_key();
      host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'b1111);
      reset_at   = edge_number + 8000 + $urandom_range(20000);
      flush_mode = FLUSH_WANDER;
      while (edge_number < 40000) begin
        if (reset_at > 0 && edge_number >= reset_at) begin
          apply_reset(RESET_EDGES + $urandom_range(3));
          host.request_queue.delete();
          reset_at = 0;
          host.load_all_levels($urandom_range(3), $urandom_range(2), $urandom_range(2), 4'($urandom_range(15)));
        end
        choice = $urandom_range(99);
        if (choice < 50)
          host.push_insert(host.random_key());
        else if (choice < 58)
          host.push_insert(pool[$urandom_range(15)]);
        else if (choice < 76)
          host.push_lookup_choose(70);
        else if (choice < 80)
          host.push_lookup(pool[$urandom_range(15)]);
        else if (choice < 83)
          host.push_set_levels(4'($urandom_range(15)));
        else if (choice < 86)
          host.push_set_page($urandom);
        else if (choice < 88)
          host.push_seal();
        else if (choice < 92)
          host.push_plain(4'($urandom_range(1) ? 0 : 7 + $urandom_range(8)));
        else if (choice < 94) begin
          // ordered update of one fence of an enabled level
          level = $urandom_range(LEVELS - 1);
          index = 1 + $urandom_range(RUN_ENTRIES - 3);
          low   = host.fence_plan[level][index - 1];
          high  = host.fence_plan[level][index + 1];
          if (high - low > 64'd2)
            host.push_fence(level, index, low + 64'd1 + (high - low - 64'd2) / 2);
        end else if (choice < 95) begin
          // full reload of a disabled level
          level = $urandom_range(LEVELS - 1);
          host.push_set_levels(host.mask_plan & ~(4'd1 << level));
          host.plan_level(level, $urandom_range(3));
          host.push_level(level);
          host.push_set_levels(host.mask_plan | (4'd1 << level));
        end
        cycles($urandom_range(6));
        while (host.request_queue.size() > 48)
          @(posedge clk);
      end
      host.push_seal();
      drain(40000);
      finish_run();
    endtask

    // SET_PAGE taken at the edge after a run closes belongs to the next run
    task page_boundary_phase();
      logic [31:0] pages [$];
      longint      start;
      open_phase("page boundary");

      // 256th insert at edge t, SET_PAGE at t + 1, with a free bank for the next run
      host.push_set_page(32'h0A00_0000);
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h0B00_0000);
      wait_requests();
      check_page_follows_close();
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h0C00_0000);
      wait_requests();
      check_page_follows_close();

      // Third run closes while the first merges, so SET_PAGE may wait for a bank
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h0D00_0000);
      wait_requests();
      $display("page boundary: run closed at edge %0d, SET_PAGE taken at edge %0d", close_edge, last_page_edge);

      // SEAL, then SET_PAGE at once
      host.push_run(100);
      host.push_seal();
      host.push_set_page(32'h0E00_0000);
      host.push_run(40);
      host.push_seal();
      host.push_set_page(32'h0F00_0000);
      wait_requests();

      // Full run on the last address, then the register's increment and a change while filling
      host.push_run(RUN_ENTRIES);
      host.push_run(10);
      host.push_set_page(32'h1100_0000);
      host.push_run(5);
      host.push_seal();
      host.push_seal();
      drain();
      pages = '{32'h0A00_0000, 32'h0B00_0000, 32'h0C00_0000, 32'h0D00_0000, 32'h0E00_0000,
                32'h0F00_0000, 32'h1100_0000};

      // Same boundaries with the flush held back, runs sealed behind the frozen one
      flush_mode = FLUSH_OFF;
      start      = edge_number;
      host.push_set_page(32'h2000_0000);
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h2100_0000);
      wait_requests();
      check_page_follows_close();
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h2200_0000);
      host.push_run(128);
      host.push_seal();
      host.push_set_page(32'h2300_0000);
      host.push_run(RUN_ENTRIES);
      host.push_set_page(32'h2400_0000);
      while (edge_number < start + 5000)
        @(posedge clk);
      drain();
      pages.push_back(32'h2000_0000);
      pages.push_back(32'h2100_0000);
      pages.push_back(32'h2200_0000);
      pages.push_back(32'h2300_0000);

      // Every record at its own page
      if (record_pages.size() != pages.size())
        mismatch($sformatf("%0d page records sent, %0d expected", record_pages.size(), pages.size()));
      foreach (pages[i])
        if (i < record_pages.size() && record_pages[i] !== pages[i])
          mismatch($sformatf("record %0d at page %h, expected %h", i, record_pages[i], pages[i]));
      $display("page boundary: longest wait at req_ready %0d edges, for a flush beat %0d edges",
               longest_request_wait, longest_beat_wait);
    endtask

    // Last SET_PAGE at the edge after the last close
    task check_page_follows_close();
      if (last_page_edge != close_edge + 1)
        mismatch($sformatf("SET_PAGE taken at edge %0d, not at the edge after the run closed at edge %0d",
                           last_page_edge, close_edge));
    endtask

    // Inserts back to back from reset: every closed run must keep a merge target
    task rotation_phase();
      longint start;
      int     runs;
      open_phase("rotation");

      // Eight runs, flush open
      runs                 = 8;
      start                = edge_number;
      longest_request_wait = 0;
      longest_beat_wait    = 0;
      host.push_run(runs * RUN_ENTRIES);
      wait_requests(runs * 1024 + 2000);
      $display("rotation: %0d inserts taken by edge %0d, %0d edges from the first offer, longest wait %0d edges",
               runs * RUN_ENTRIES, edge_number, edge_number - start, longest_request_wait);
      drain();
      if (model.records_sent != runs)
        mismatch($sformatf("%0d records sent, %0d expected", model.records_sent, runs));

      // Six runs with the flush held back for 4,000 edges
      flush_mode = FLUSH_OFF;
      start      = edge_number;
      host.push_run(6 * RUN_ENTRIES);
      while (edge_number < start + 4000)
        @(posedge clk);
      flush_mode           = FLUSH_ON;
      longest_request_wait = 0;
      wait_requests(6 * 1024 + 2000);
      $display("rotation: flush released at edge %0d, inserts taken by edge %0d, longest wait after release %0d edges",
               start + 4000, edge_number, longest_request_wait);
      drain();
      if (model.records_sent != runs + 6)
        mismatch($sformatf("%0d records sent, %0d expected", model.records_sent, runs + 6));
      $display("rotation: longest wait for a flush beat %0d edges", longest_beat_wait);
    endtask

    // A record held at its last beat, the next run sealed and a third merging, so every bank is in
    // use. The swap after the last beat frees the old frozen bank for the waiting insert.
    task bank_release_phase();
      longint merge_edges;
      longint waiting_since;
      longint taken_edge;
      open_phase("bank release");
      flush_mode   = FLUSH_HOLD;
      release_edge = FAR;

      // Runs 0 to 2, then run 3 waits for a bank
      host.push_run(4 * RUN_ENTRIES);
      wait_record_open(0);

      // Released halfway through the merge of run 2, which follows that of run 1
      merge_edges  = record_open_edge - close_edges[0];
      release_edge = record_open_edge + merge_edges + merge_edges / 2;
      while (edge_number < release_edge - 1)
        @(posedge clk);
      waiting_since = offered_since;
      if (model.runs_closed != 3 || model.filling.size() != 0 || offered == null)
        mismatch($sformatf("bench misuse: %0d runs closed, %0d entries filling and %0s insert waiting before the last beat, 3, 0 and one expected",
                           model.runs_closed, model.filling.size(), (offered == null) ? "no" : "an"));

      // Last beat at release_edge, first insert of run 3 exactly REOPEN_EDGES later
      while (model.filling.size() == 0 && edge_number < release_edge + 4 * REOPEN_EDGES)
        @(posedge clk);
      if (model.filling.size() == 0) begin
        mismatch($sformatf("insert waiting for a bank since edge %0d not taken by edge %0d, last beat of record 0 at edge %0d",
                           waiting_since, edge_number, record_done_edge));
      end else begin
        taken_edge = last_insert_edge;
        if (taken_edge != record_done_edge + REOPEN_EDGES)
          mismatch($sformatf("insert waiting for a bank since edge %0d taken at edge %0d, expected %0d, %0d after the last beat of record 0",
                             waiting_since, taken_edge, record_done_edge + REOPEN_EDGES, REOPEN_EDGES));
        $display("bank release: last beat taken at edge %0d, insert waiting since edge %0d taken at edge %0d",
                 record_done_edge, waiting_since, taken_edge);
      end
    endtask

    // Lookups offered every cycle for an entry of the second run after reset
    task polling_lookup_phase();
      logic [63:0] keys [2 * RUN_ENTRIES];
      logic [63:0] key;
      longint      start;
      longint      limit;
      int          hits_before;
      bit          unique_key;
      open_phase("polling lookup");

      // Two runs; the polled key is in the second run only
      for (int i = 0; i < 2 * RUN_ENTRIES; i++) begin
        keys[i] = host.random_key();
        host.push_insert(keys[i]);
      end
      key = keys[RUN_ENTRIES + 100];
      unique_key = 1;
      for (int i = 0; i < RUN_ENTRIES; i++)
        if (keys[i] == key)
          unique_key = 0;
      if (!unique_key)
        mismatch("bench misuse: polled key also in the first run");
      wait_requests();

      // The first run's merge, its record at one key slot in 17 edges, the swap and the latency
      limit         = 1024 + 17 * RUN_ENTRIES + 64;
      start         = edge_number;
      hits_before   = hits_seen;
      check_spacing = 1;
      while (hits_seen == hits_before && edge_number < start + limit) begin
        if (host.request_queue.size() == 0)
          host.push_lookup(key);
        @(posedge clk);
      end
      host.request_queue.delete();
      if (hits_seen == hits_before)
        mismatch($sformatf("liveness: polled key of run 1 not found in %0d edges from edge %0d, %0d lookups checked, %0d records sent, record 0 %s, last beat at edge %0d",
                           limit, start, results_checked, model.records_sent,
                           model.record_open ? $sformatf("at beat %0d", model.beat) : "not shown", last_beat_edge));
      else
        $display("polling lookup: hit by edge %0d, %0d edges after the first poll; record 0 done at edge %0d",
                 edge_number, edge_number - start, record_done_edge);
      if (model.records_sent == 0)
        mismatch($sformatf("liveness: record 0 not complete by edge %0d while polling", edge_number));
      wait_requests();
      wait_results();
      check_spacing = 0;
    endtask
  endclass

  // ========================================================================
  // Main
  // ========================================================================
  initial begin
    model                  = new();
    host                   = new(model);
    log                    = new();
    offered                = null;
    edge_number            = 0;
    test_done              = 0;
    reset_edges_left       = RESET_EDGES;
    last_rst_n             = 1'b1;
    reset_low_edge         = 0;
    reset_high_edge        = FAR;
    judging                = 0;
    resets_applied         = 0;
    last_lookup_edge       = 0;
    previous_lookup_edge   = 0;
    last_lookup_record     = -1;
    previous_lookup_record = -1;
    last_insert_edge       = 0;
    check_spacing          = 0;
    flush_reading          = READ_UNKNOWN;
    flush_high_edges       = 0;
    flush_low_edges        = 0;
    phase_name             = "";
    flush_pending          = 0;
    orphan_reported        = 0;
    flush_mode             = FLUSH_ON;
    flush_percent          = 50;
    flush_until_records    = 0;
    wander_mode            = 0;
    wander_next            = 0;
    release_edge           = FAR;
    close_edge             = 0;
    record_open_edge       = 0;
    record_done_edge       = 0;
    last_page_edge         = 0;
    last_beat_edge         = 0;
    request_limit          = 0;
    beat_limit             = 0;
    request_wait           = 0;
    beat_wait              = 0;
    longest_request_wait   = 0;
    longest_beat_wait      = 0;
    dropped_requests       = 0;
    results_checked        = 0;
    beats_checked          = 0;
    hits_seen              = 0;
    release_checks         = 0;
    spacing_checks         = 0;
    spacing_holds          = 0;
    spacing_idle           = 0;
    spacing_errors         = 0;
    idle_checks            = 0;
    either_lookups         = 0;
    workload_first_arrival = 0;
    workload_last_accept   = 0;
    workload_inserts       = 0;
    workload_lookups       = 0;
    latency_min            = 1 << 30;
    latency_max            = 0;
    watchdog_edges         = 60000;
    scan_en                = 1'b0;
    scan_in                = 8'd0;
    req_valid              = 1'b0;
    req_data               = '0;
    flush_ready            = 1'b0;
    rst_n                  = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // The random-start test begins without reset
    if (test_name == "reset_edges")
      reset_edges_left = 0;
    if (test_name == "random" || test_name == "flush_stall")
      watchdog_edges = 120000;

    forever begin
      step();
      @(negedge clk);
    end
  end

  // Test sequence, started after the setup above
  test_sequences sequences;

  initial begin
    sequences = new();
    @(posedge clk);
    case (test_name)
      "workload":       sequences.test_workload();
      "probe_ends":     sequences.test_probe_ends();
      "fence_search":   sequences.test_fence_search();
      "flush_stall":    sequences.test_flush_stall();
      "lookup_spacing": sequences.test_lookup_spacing();
      "reset_points":   sequences.test_reset_points();
      "lookup_burst":   sequences.test_lookup_burst();
      "sort_corners":   sequences.test_sort_corners();
      "config":         sequences.test_config();
      "reset_edges":    sequences.test_reset_edges();
      "random":         sequences.test_random();
      default: begin
        mismatch($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
