// ==========================================================================
// fim_reset_tree.sv  Registered reset tree, three stages deep
// ==========================================================================
module fim_reset_tree #(
  parameter int COPIES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic              reset_early,
  output logic [COPIES-1:0] reset
);

  logic reset_sampled;
  logic reset_middle;

  // Stages one and two
  always_ff @(posedge clk) begin
    reset_sampled <= ~rst_n;
    reset_middle  <= reset_sampled;
  end

  // Stage three, one copy per unit
  // Synthesis would merge the equal copies, so each one is kept.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    logic reset_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy <= reset_middle;
    end

    assign reset[i] = reset_copy;
  end

  // The request port also watches stage two, so that req_ready falls one
  // edge before the logic behind it enters reset.
  assign reset_early = reset_middle;

endmodule
