// ==========================================================================
// fim_model_pkg.sv  Reference model of the Abelia-FIM slice
// ==========================================================================
package fim_model_pkg;

  // ========================================================================
  // Sizes and codes
  // ========================================================================
  localparam int LEVELS         = 4;
  localparam int RUN_ENTRIES    = 256;
  localparam int RECORD_BEATS   = 128;
  localparam int LATENCY        = 14;
  localparam int LOOKUP_SPACING = 8;

  localparam logic [3:0] OP_NOP        = 4'd0;
  localparam logic [3:0] OP_INSERT     = 4'd1;
  localparam logic [3:0] OP_LOOKUP     = 4'd2;
  localparam logic [3:0] OP_SET_LEVELS = 4'd3;
  localparam logic [3:0] OP_SET_PAGE   = 4'd4;
  localparam logic [3:0] OP_LOAD_FENCE = 4'd5;
  localparam logic [3:0] OP_SEAL       = 4'd6;

  typedef logic [127:0] entry_t;
  typedef logic [255:0] request_t;
  typedef logic [127:0] result_t;

  localparam logic [63:0] FILLER_KEY   = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam entry_t      FILLER_ENTRY = {64'hFFFF_FFFF_FFFF_FFFF, 48'hFFFF_FFFF_FFFF, 16'h0000};

  // ========================================================================
  // Entry fields
  // ========================================================================
  function automatic logic [63:0] key_of(entry_t entry);
    return entry[127:64];
  endfunction

  function automatic logic [47:0] address_of(entry_t entry);
    return entry[63:16];
  endfunction

  function automatic logic [15:0] count_of(entry_t entry);
    return entry[15:0];
  endfunction

  function automatic entry_t make_entry(logic [63:0] key, logic [47:0] address, logic [15:0] count);
    return {key, address, count};
  endfunction

  // ========================================================================
  // Request beats
  // ========================================================================
  // Bits that an opcode does not use carry the caller's noise.
  function automatic request_t pack_request(logic [3:0] opcode, request_t fields, request_t used, request_t noise);
    request_t beat;
    beat          = (fields & used) | (noise & ~used);
    beat[255:252] = opcode;
    return beat;
  endfunction

  function automatic request_t insert_request(entry_t entry, request_t noise);
    return pack_request(OP_INSERT, {128'd0, entry}, {128'd0, {128{1'b1}}}, noise);
  endfunction

  function automatic request_t lookup_request(logic [15:0] tag, logic [63:0] key, request_t noise);
    return pack_request(OP_LOOKUP, {112'd0, tag, key, 64'd0}, {112'd0, {80{1'b1}}, 64'd0}, noise);
  endfunction

  function automatic request_t set_levels_request(logic [3:0] mask, request_t noise);
    return pack_request(OP_SET_LEVELS, {252'd0, mask}, {252'd0, 4'hF}, noise);
  endfunction

  function automatic request_t set_page_request(logic [31:0] page, request_t noise);
    return pack_request(OP_SET_PAGE, {224'd0, page}, {224'd0, {32{1'b1}}}, noise);
  endfunction

  function automatic request_t load_fence_request(logic [1:0] level, logic [7:0] index, logic [63:0] key, request_t noise);
    return pack_request(OP_LOAD_FENCE, {118'd0, level, index, key, 64'd0}, {118'd0, {74{1'b1}}, 64'd0}, noise);
  endfunction

  function automatic request_t plain_request(logic [3:0] opcode, request_t noise);
    return pack_request(opcode, '0, '0, noise);
  endfunction

  // ========================================================================
  // Result beats
  // ========================================================================
  function automatic result_t make_result(logic [15:0] tag, logic hit, logic [47:0] address, logic [15:0] count,
                                          logic [3:0] valid, logic [31:0] segments);
    return {tag, address, count, 11'd0, hit, valid, segments};
  endfunction

  // ========================================================================
  // Closed run
  // ========================================================================
  class fim_run;
    entry_t      entries [RUN_ENTRIES];
    bit          filler  [RUN_ENTRIES];
    int          real_count;
    logic [31:0] page;
    int          number;

    function logic [255:0] beat(int k);
      return {entries[2*k+1], entries[2*k]};
    endfunction

    // Stable insertion sort by key; fillers arrive after every real entry
    function void sort_by_key();
      entry_t moving;
      bit     moving_filler;
      int     j;
      for (int i = 1; i < RUN_ENTRIES; i++) begin
        moving        = entries[i];
        moving_filler = filler[i];
        j             = i - 1;
        while (j >= 0 && key_of(entries[j]) > key_of(moving)) begin
          entries[j+1] = entries[j];
          filler[j+1]  = filler[j];
          j--;
        end
        entries[j+1] = moving;
        filler[j+1]  = moving_filler;
      end
    endfunction

    // Oldest real entry with this key, or -1
    function int find(logic [63:0] key);
      for (int i = 0; i < RUN_ENTRIES; i++) begin
        if (key_of(entries[i]) == key) begin
          if (filler[i])
            return -1;
          return i;
        end
      end
      return -1;
    endfunction
  endclass

  // ========================================================================
  // Slice model
  // ========================================================================
  class fim_model;
    logic [LEVELS-1:0] level_mask;
    logic [63:0]       fence        [LEVELS][RUN_ENTRIES];
    bit                fence_loaded [LEVELS][RUN_ENTRIES];
    logic [31:0]       page_register;
    entry_t            filling [$];
    fim_run            closed  [$];
    fim_run            last_sent;
    bit                record_open;
    int                beat;
    int                runs_closed;
    int                records_sent;
    result_t           alternatives [$];
    string             misuse;

    function new();
      reset();
    endfunction

    // Memories keep their contents through reset, but a level must be loaded again before use
    function void reset();
      level_mask    = '0;
      page_register = '0;
      filling.delete();
      closed.delete();
      last_sent     = null;
      record_open   = 0;
      beat          = 0;
      runs_closed   = 0;
      records_sent  = 0;
      alternatives.delete();
      misuse        = "";
      for (int n = 0; n < LEVELS; n++)
        for (int i = 0; i < RUN_ENTRIES; i++)
          fence_loaded[n][i] = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Requests
    // ----------------------------------------------------------------------
    // Applies a taken request; returns 1 for a lookup, whose allowed results are then in alternatives
    function bit take(request_t request);
      logic [1:0] level;
      case (request[255:252])
        OP_INSERT: begin
          filling.push_back(request[127:0]);
          if (filling.size() == RUN_ENTRIES)
            close_run();
        end
        OP_LOOKUP: begin
          lookup(request[143:128], request[127:64]);
          return 1;
        end
        OP_SET_LEVELS: begin
          level_mask = request[LEVELS-1:0];
        end
        OP_SET_PAGE: begin
          page_register = request[31:0];
        end
        OP_LOAD_FENCE: begin
          level = request[137:136];
          if (int'(level) < LEVELS) begin
            fence[level][request[135:128]]        = request[127:64];
            fence_loaded[level][request[135:128]] = 1;
          end
        end
        OP_SEAL: begin
          if (filling.size() > 0)
            close_run();
        end
        default: ;
      endcase
      return 0;
    endfunction

    // Binds the page address register, then increments it
    function void close_run();
      fim_run run;
      run = new();
      for (int i = 0; i < RUN_ENTRIES; i++) begin
        run.entries[i] = (i < filling.size()) ? filling[i] : FILLER_ENTRY;
        run.filler[i]  = (i >= filling.size());
      end
      run.sort_by_key();
      run.real_count = filling.size();
      run.page       = page_register;
      run.number     = runs_closed;
      runs_closed++;
      page_register  = page_register + 32'd1;
      filling.delete();
      closed.push_back(run);
    endfunction

    // ----------------------------------------------------------------------
    // Lookup results
    // ----------------------------------------------------------------------
    function void summaries(logic [63:0] key, output logic [3:0] valid, output logic [31:0] segments);
      valid    = '0;
      segments = '0;
      for (int n = 0; n < LEVELS; n++) begin
        if (level_mask[n]) begin
          check_level(n);
          if (fence[n][0] <= key) begin
            valid[n] = 1'b1;
            for (int i = RUN_ENTRIES - 1; i >= 0; i--) begin
              if (fence[n][i] <= key) begin
                segments[8*n +: 8] = 8'(i);
                break;
              end
            end
          end
        end
      end
    endfunction

    // An enabled level must be fully loaded and ascending, or its segment is undefined
    function void check_level(int n);
      for (int i = 0; i < RUN_ENTRIES; i++) begin
        if (!fence_loaded[n][i]) begin
          misuse = $sformatf("level %0d enabled with fence %0d not loaded since reset", n, i);
          return;
        end
        if (i > 0 && fence[n][i] <= fence[n][i-1]) begin
          misuse = $sformatf("level %0d enabled with fences %0d and %0d not ascending", n, i - 1, i);
          return;
        end
      end
    endfunction

    // Result of a lookup that searches the given run (null: nothing frozen)
    function result_t search(fim_run run, logic [15:0] tag, logic [63:0] key, logic [3:0] valid, logic [31:0] segments);
      int index;
      index = (run == null) ? -1 : run.find(key);
      if (index < 0)
        return make_result(tag, 1'b0, 48'd0, 16'd0, valid, segments);
      return make_result(tag, 1'b1, address_of(run.entries[index]), count_of(run.entries[index]), valid, segments);
    endfunction

    // The frozen run is certain while a record is open; between records either neighbour may be searched
    function void lookup(logic [15:0] tag, logic [63:0] key);
      logic [3:0]  valid;
      logic [31:0] segments;
      result_t     other;
      summaries(key, valid, segments);
      alternatives.delete();
      if (record_open) begin
        alternatives.push_back(search(closed[0], tag, key, valid, segments));
      end else begin
        alternatives.push_back(search(last_sent, tag, key, valid, segments));
        if (closed.size() > 0) begin
          other = search(closed[0], tag, key, valid, segments);
          if (other != alternatives[0])
            alternatives.push_back(other);
        end
      end
    endfunction

    // Run that a lookup taken now searches for certain, if any
    function fim_run searched_run();
      if (record_open)
        return closed[0];
      return last_sent;
    endfunction

    // ----------------------------------------------------------------------
    // Page records
    // ----------------------------------------------------------------------
    // flush_valid sampled high: opens the next record
    function string valid_seen();
      if (record_open)
        return "";
      if (closed.size() == 0)
        return "flush_valid high with no closed run waiting";
      record_open = 1;
      beat        = 0;
      return "";
    endfunction

    // Beat taken on the flush port; returns a description of every difference
    function string beat_taken(logic [255:0] data, logic last, logic [31:0] address);
      fim_run      run;
      logic [255:0] expected;
      string       text;
      text = "";
      if (!record_open)
        return "flush beat taken with no record open";
      run      = closed[0];
      expected = run.beat(beat);
      for (int half = 0; half < 2; half++) begin
        if (data[128*half +: 128] !== expected[128*half +: 128])
          text = {text, $sformatf(" entry %0d expected %h seen %h;", 2*beat + half,
                                  expected[128*half +: 128], data[128*half +: 128])};
      end
      if (last !== (beat == RECORD_BEATS - 1))
        text = {text, $sformatf(" flush_last expected %0d seen %b;", beat == RECORD_BEATS - 1, last)};
      if (address !== run.page)
        text = {text, $sformatf(" flush_address expected %h seen %h;", run.page, address)};
      if (text != "")
        text = $sformatf("record %0d beat %0d:%s", run.number, beat, text);
      beat++;
      if (beat == RECORD_BEATS) begin
        last_sent   = run;
        record_open = 0;
        beat        = 0;
        records_sent++;
        void'(closed.pop_front());
      end
      return text;
    endfunction

    function int pending_records();
      return closed.size();
    endfunction
  endclass

endpackage
