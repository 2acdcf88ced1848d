// ==========================================================================
// fim_flush_port.sv  East page record registers, valid/ready
// ==========================================================================
module fim_flush_port
  import fim_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Beats from the flush engine
  input  logic                  beat_valid,
  input  logic [BEAT_WIDTH-1:0] beat_data,
  input  logic                  beat_last,
  input  logic [PAGE_WIDTH-1:0] beat_address,
  output logic                  beat_accept,

  // East flush stream
  output logic                  flush_valid,
  input  logic                  flush_ready,
  output logic [BEAT_WIDTH-1:0] flush_data,
  output logic                  flush_last,
  output logic [PAGE_WIDTH-1:0] flush_address,

  // Last beat of a record taken
  output logic                  record_done
);

  assign beat_accept = beat_valid & (~flush_valid | flush_ready);
  assign record_done = flush_valid & flush_ready & flush_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
    end else if (beat_accept) begin
      flush_valid <= 1'b1;
    end else if (flush_ready) begin
      flush_valid <= 1'b0;
    end
  end

  // Data is cleared in reset because it is visible while not valid.
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_data    <= '0;
      flush_last    <= 1'b0;
      flush_address <= '0;
    end else if (beat_accept) begin
      flush_data    <= beat_data;
      flush_last    <= beat_last;
      flush_address <= beat_address;
    end
  end

endmodule
