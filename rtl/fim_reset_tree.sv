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
  (* keep *)
  logic [COPIES-1:0] reset_copy;

  always_ff @(posedge clk) begin
    reset_copy <= {COPIES{reset_middle}};
  end

  // The request port also watches stage two, so that req_ready falls one
  // edge before the logic behind it enters reset.
  assign reset_early = reset_middle;
  assign reset       = reset_copy;

endmodule
