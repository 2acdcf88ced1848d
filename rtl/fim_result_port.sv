// ==========================================================================
// fim_result_port.sv  East lookup result register
// ==========================================================================
module fim_result_port
  import fim_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    result_load,
  input  logic [RESULT_WIDTH-1:0] result_word,
  output logic                    result_valid,
  output logic [RESULT_WIDTH-1:0] result_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_data  <= '0;
    end else begin
      result_valid <= result_load;
      if (result_load) begin
        result_data <= result_word;
      end
    end
  end

endmodule
