// ==========================================================================
// scan_shift_tb.sv  Pattern shifted through every scan chain
// ==========================================================================
// Plusarg +chains=FILE names the chain file of scripts/scan_chains.py, one
// line per chain: length, inversion parity, 1 if traced whole. Each chain
// takes its own pseudo-random pattern of 128 bits, which passes through
// every flop, so a chain of another length, order or parity shows at its
// far end.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS       = 8;
  localparam PATTERN_BITS = 128;
  localparam MAX_LENGTH   = 4096;
  localparam HALF         = 5;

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

  // ========================================================================
  // Chain file
  // ========================================================================
  integer                length         [0:CHAINS-1];
  integer                inverts        [0:CHAINS-1];
  integer                traced         [0:CHAINS-1];
  reg [PATTERN_BITS-1:0] pattern        [0:CHAINS-1];
  integer                wrong          [0:CHAINS-1];
  integer                first          [0:CHAINS-1];
  reg                    first_saw      [0:CHAINS-1];
  reg                    first_expected [0:CHAINS-1];

  reg [1023:0] chain_file;
  integer      file;
  integer      fields;
  integer      k;
  integer      index;
  integer      edge_count;
  integer      last_edge;
  integer      failed;
  reg [15:0]   lfsr;
  reg          expected;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %0s", chain_file);
      $finish;
    end
    for (k = 0; k < CHAINS; k = k + 1) begin
      fields = $fscanf(file, "%d %d %d\n", length[k], inverts[k], traced[k]);
      if (fields != 3) begin
        $display("SCAN FAIL chain file line %0d unreadable", k + 1);
        $finish;
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d out of range", k, length[k]);
        $finish;
      end
    end
    $fclose(file);

    // Patterns, 16-bit Fibonacci LFSR seeded per chain
    for (k = 0; k < CHAINS; k = k + 1) begin
      lfsr = 16'hACE1 ^ (16'h1F35 * (k + 1));
      for (index = 0; index < PATTERN_BITS; index = index + 1) begin
        pattern[k][index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      wrong[k] = 0;
      first[k] = -1;
    end

    // ======================================================================
    // Shift
    // ======================================================================
    // Reset stays off: in shift mode SE selects SI and every clock gate is
    // open through its SE pin.
    clk         = 1'b0;
    rst_n       = 1'b1;
    req_valid   = 1'b0;
    req_data    = 256'd0;
    flush_ready = 1'b0;
    scan_en     = 1'b1;
    scan_in     = 8'd0;

    last_edge = 0;
    for (k = 0; k < CHAINS; k = k + 1)
      if (length[k] + PATTERN_BITS > last_edge)
        last_edge = length[k] + PATTERN_BITS;

    // Outputs are compared half a period after each edge, then the inputs
    // change for the next edge. Zeros follow the pattern: a chain that only
    // carries the pattern window keeps the rest of the netlist quiet, and
    // the run short.
    #HALF;
    for (edge_count = 0; edge_count < last_edge; edge_count = edge_count + 1) begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (edge_count >= length[k] && edge_count < length[k] + PATTERN_BITS) begin
          expected = pattern[k][edge_count - length[k]] ^ (inverts[k] != 0);
          if (scan_out[k] !== expected) begin
            if (wrong[k] == 0) begin
              first[k]          = edge_count;
              first_saw[k]      = scan_out[k];
              first_expected[k] = expected;
            end
            wrong[k] = wrong[k] + 1;
          end
        end
        scan_in[k] = edge_count < PATTERN_BITS ? pattern[k][edge_count] : 1'b0;
      end
      #HALF clk = 1'b1;
      #HALF clk = 1'b0;
    end

    // ======================================================================
    // Verdict per chain
    // ======================================================================
    failed = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (traced[k] == 0) begin
        failed = failed + 1;
        $display("SCAN chain %0d: trace broken, shifted as %0d flops, %0d of %0d bits wrong (first saw %b), FAIL",
                 k, length[k], wrong[k], PATTERN_BITS, first_saw[k]);
      end else if (wrong[k] != 0) begin
        failed = failed + 1;
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d (saw %b, expected %b), FAIL",
                 k, length[k], wrong[k], PATTERN_BITS, first[k], first_saw[k], first_expected[k]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %0s, %0d bits, PASS",
                 k, length[k], inverts[k] ? "inverting" : "non-inverting", PATTERN_BITS);
      end
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains, %0d edges", CHAINS, last_edge);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
