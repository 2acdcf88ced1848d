// ==========================================================================
// abelia_fim_xcheck_tb.sv  Four-state check of the control outputs
// ==========================================================================
module abelia_fim_xcheck_tb;

  localparam [3:0] OP_NOP        = 4'd0;
  localparam [3:0] OP_INSERT     = 4'd1;
  localparam [3:0] OP_LOOKUP     = 4'd2;
  localparam [3:0] OP_SET_LEVELS = 4'd3;
  localparam [3:0] OP_SET_PAGE   = 4'd4;
  localparam [3:0] OP_LOAD_FENCE = 4'd5;
  localparam [3:0] OP_SEAL       = 4'd6;
  localparam       RESET_EDGES   = 4;
  localparam       LIMIT_EDGES   = 40000;

  // ========================================================================
  // Ports
  // ========================================================================
  reg          clk;
  reg          rst_n;
  reg          req_valid;
  wire         req_ready;
  reg  [255:0] req_data;
  wire         result_valid;
  wire [127:0] result_data;
  wire         flush_valid;
  reg          flush_ready;
  wire [255:0] flush_data;
  wire         flush_last;
  wire [31:0]  flush_address;
  reg          scan_en;
  reg  [7:0]   scan_in;
  wire [7:0]   scan_out;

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

  always #5 clk = ~clk;

  // ========================================================================
  // Edge count and checks
  // ========================================================================
  // Checks run at each rising edge, before the edge's own updates, with edges still counting the
  // edges before it.
  integer edges;
  integer reset_edge;
  integer failures;
  integer results;
  integer lookups_taken;
  integer records;
  integer beats;
  reg     checking;

  always @(posedge clk)
    edges <= edges + 1;

  always @(posedge clk) begin
    if (checking && edges >= reset_edge + 2) begin
      if (req_ready !== 1'b0 && req_ready !== 1'b1)
        report_unknown("req_ready", req_ready);
    end
    if (checking && edges >= reset_edge + 3) begin
      if (result_valid !== 1'b0 && result_valid !== 1'b1)
        report_unknown("result_valid", result_valid);
      if (flush_valid !== 1'b0 && flush_valid !== 1'b1)
        report_unknown("flush_valid", flush_valid);
      if (flush_last !== 1'b0 && flush_last !== 1'b1)
        report_unknown("flush_last", flush_last);
      if (result_valid === 1'b1)
        results = results + 1;
      if (flush_valid === 1'b1 && flush_ready === 1'b1) begin
        beats = beats + 1;
        if (flush_last === 1'b1) begin
          records = records + 1;
          if (beats % 128 != 0) begin
            $display("XCHECK FAIL: record ends after %0d beats in all", beats);
            failures = failures + 1;
          end
        end
      end
    end
  end

  task report_unknown(input [8*16-1:0] name, input value);
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("XCHECK FAIL: %0s is %b at edge %0d", name, value, edges + 1);
    end
  endtask

  // ========================================================================
  // Stimulus
  // ========================================================================
  // One request, held from a falling edge until a rising edge takes it
  task send(input [255:0] beat);
    reg taken;
    integer waited;
    begin
      @(negedge clk);
      req_valid = 1'b1;
      req_data  = beat;
      taken     = 1'b0;
      waited    = 0;
      while (!taken) begin
        @(posedge clk);
        taken  = (req_ready === 1'b1);
        waited = waited + 1;
        if (waited > 4000) begin
          $display("XCHECK FAIL: request %h not taken within 4000 edges", beat[255:252]);
          failures = failures + 1;
          taken = 1'b1;
        end
      end
      if (beat[255:252] == OP_LOOKUP)
        lookups_taken = lookups_taken + 1;
      @(negedge clk);
      req_valid = 1'b0;
      req_data  = {$random, $random, $random, $random, $random, $random, $random, $random};
    end
  endtask

  task apply_reset;
    begin
      @(negedge clk);
      rst_n      = 1'b0;
      reset_edge = edges + 1;
      repeat (RESET_EDGES) @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  task insert(input [63:0] key, input [31:0] serial);
    begin
      send({OP_INSERT, 124'd0, key, 16'hA000, serial, serial[15:0]});
    end
  endtask

  task lookup(input [63:0] key, input [15:0] tag);
    begin
      send({OP_LOOKUP, 108'd0, tag, key, 64'd0});
    end
  endtask

  task wait_quiet(input integer count);
    begin
      repeat (count) @(negedge clk);
    end
  endtask

  // Flush backpressure, on for two edges in three
  always @(negedge clk)
    flush_ready = ($random % 3) != 0;

  integer i;
  reg [63:0] key;

  initial begin
    clk           = 1'b0;
    rst_n         = 1'b0;
    req_valid     = 1'b0;
    req_data      = 256'd0;
    flush_ready   = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'd0;
    edges         = 0;
    reset_edge    = 1;
    failures      = 0;
    results       = 0;
    lookups_taken = 0;
    records       = 0;
    beats         = 0;
    checking      = 1'b0;

    // Minimum reset from an unknown start
    repeat (RESET_EDGES) @(negedge clk);
    rst_n    = 1'b1;
    checking = 1'b1;

    // Level 0 fences, a page, one full run and a sealed partial run
    for (i = 0; i < 256; i = i + 1)
      send({OP_LOAD_FENCE, 114'd0, 2'd0, i[7:0], {i[7:0], 56'h10_0000_0000_0000}, 64'd0});
    send({OP_SET_LEVELS, 248'd0, 4'b0001});
    send({OP_SET_PAGE, 220'd0, 32'h0000_1000});
    for (i = 0; i < 300; i = i + 1) begin
      key = {$random, $random};
      insert(key, i);
      if (i % 25 == 0)
        lookup(key, i[15:0]);
    end
    send({OP_SEAL, 252'd0});
    send({OP_NOP, 252'd0});
    send({4'd9, 252'd0});
    for (i = 0; i < 40; i = i + 1)
      lookup({$random, $random}, i[15:0]);

    // Both records leave, then every result is in
    while (records < 2 && edges < LIMIT_EDGES)
      @(negedge clk);
    wait_quiet(40);
    if (records < 2) begin
      $display("XCHECK FAIL: %0d of 2 page records seen", records);
      failures = failures + 1;
    end
    if (results != lookups_taken) begin
      $display("XCHECK FAIL: %0d results for %0d lookups", results, lookups_taken);
      failures = failures + 1;
    end

    // Reset in mid-traffic, then a little more
    for (i = 0; i < 20; i = i + 1)
      insert({$random, $random}, 1000 + i);
    apply_reset;
    for (i = 0; i < 12; i = i + 1) begin
      insert({$random, $random}, 2000 + i);
      lookup({$random, $random}, i[15:0]);
    end
    send({OP_SEAL, 252'd0});
    wait_quiet(2500);
    if (records != 3) begin
      $display("XCHECK FAIL: %0d of 3 page records seen", records);
      failures = failures + 1;
    end

    if (failures == 0)
      $display("XCHECK PASS: control outputs known at every edge after reset (%0d edges, %0d results, %0d records)",
               edges, results, records);
    else
      $display("XCHECK FAIL: %0d unknown or missing control values", failures);
    $finish;
  end

endmodule
