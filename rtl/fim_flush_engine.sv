// ==========================================================================
// fim_flush_engine.sv  Reads the frozen run and forms page beats
// ==========================================================================
module fim_flush_engine
  import fim_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  // Frozen run
  input  logic                     flush_start,
  input  logic [BANK_WIDTH-1:0]    frozen_bank,

  // Fingerprint reads in free slots
  output logic                     key_read_request,
  output logic [7:0]               key_read_address,
  input  logic                     key_read_grant,
  input  logic [KEY_WIDTH-1:0]     key_words [BANKS],

  // Payload reads in free slots
  output logic                     payload_read_request,
  output logic [7:0]               payload_read_address,
  input  logic                     payload_read_grant,
  input  logic [PAYLOAD_WIDTH-1:0] payload_words [BANKS],

  // Page beats
  output logic                     beat_valid,
  output logic [BEAT_WIDTH-1:0]    beat_data,
  output logic                     beat_last,
  input  logic                     beat_accept
);

  // Read and beat positions
  logic       active;
  logic [8:0] key_index;
  logic [8:0] payload_index;
  logic [6:0] beat_count;
  logic [8:0] out_index;
  logic [8:0] key_ahead;
  logic [8:0] payload_ahead;

  assign out_index     = {1'b0, beat_count, 1'b0};
  assign key_ahead     = key_index - out_index;
  assign payload_ahead = payload_index - out_index;

  // Four entries of join buffer, two beats
  assign key_read_request     = active & ~key_index[8] & (key_ahead < 9'd4);
  assign key_read_address     = key_index[7:0];
  assign payload_read_request = active & ~payload_index[8] & (payload_ahead < 9'd4);
  assign payload_read_address = payload_index[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (flush_start) begin
      active <= 1'b1;
    end else if (beat_accept & beat_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | flush_start) begin
      key_index     <= 9'd0;
      payload_index <= 9'd0;
      beat_count    <= 7'd0;
    end else begin
      if (key_read_request & key_read_grant) begin
        key_index <= key_index + 9'd1;
      end
      if (payload_read_request & payload_read_grant) begin
        payload_index <= payload_index + 9'd1;
      end
      if (beat_accept) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  // Reads in flight, data on the macro outputs one cycle later
  logic       key_pending;
  logic [1:0] key_pending_slot;
  logic       payload_pending;
  logic [1:0] payload_pending_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      key_pending     <= 1'b0;
      payload_pending <= 1'b0;
    end else begin
      key_pending     <= key_read_request & key_read_grant;
      payload_pending <= payload_read_request & payload_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    key_pending_slot     <= key_index[1:0];
    payload_pending_slot <= payload_index[1:0];
  end

  // Join buffer
  logic [KEY_WIDTH-1:0]     buffer_key     [4];
  logic [PAYLOAD_WIDTH-1:0] buffer_payload [4];
  logic [3:0]               key_full;
  logic [3:0]               payload_full;
  logic                     key_clk;
  logic                     payload_clk;

  fim_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  fim_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (payload_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge key_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (key_pending & (key_pending_slot == 2'(k))) begin
        buffer_key[k] <= key_words[frozen_bank];
      end
    end
  end

  always_ff @(posedge payload_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (payload_pending & (payload_pending_slot == 2'(k))) begin
        buffer_payload[k] <= payload_words[frozen_bank];
      end
    end
  end

  // Beat k takes slots 2(k mod 2) and 2(k mod 2) + 1
  logic [1:0] low_slot;
  logic [1:0] high_slot;
  logic [3:0] beat_slots;

  assign low_slot   = {beat_count[0], 1'b0};
  assign high_slot  = {beat_count[0], 1'b1};
  assign beat_slots = beat_count[0] ? 4'b1100 : 4'b0011;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (reset | flush_start) begin
        key_full[k]     <= 1'b0;
        payload_full[k] <= 1'b0;
      end else begin
        if (key_pending & (key_pending_slot == 2'(k))) begin
          key_full[k] <= 1'b1;
        end else if (beat_accept & beat_slots[k]) begin
          key_full[k] <= 1'b0;
        end
        if (payload_pending & (payload_pending_slot == 2'(k))) begin
          payload_full[k] <= 1'b1;
        end else if (beat_accept & beat_slots[k]) begin
          payload_full[k] <= 1'b0;
        end
      end
    end
  end

  assign beat_valid = active & (&(key_full | ~beat_slots)) & (&(payload_full | ~beat_slots));
  assign beat_last  = (beat_count == 7'd127);
  assign beat_data  = {buffer_key[high_slot], buffer_payload[high_slot],
                       buffer_key[low_slot],  buffer_payload[low_slot]};

endmodule
