// ==========================================================================
// fim_config.sv  Level enables, page address and fence write staging
// ==========================================================================
module fim_config
  import fim_pkg::*;
#(
  parameter int LEVELS = 3
) (
  input  logic                  clk,
  input  logic                  reset,

  // Decoded request
  input  logic                  set_levels_valid,
  input  logic                  set_page_valid,
  input  logic                  load_fence_valid,
  input  logic                  run_close,
  input  logic [PAGE_WIDTH-1:0] request_page,
  input  logic [9:0]            request_fence,
  input  logic [KEY_WIDTH-1:0]  request_key,

  // Level enables and page address
  output logic [LEVELS-1:0]     level_enable,
  output logic [PAGE_WIDTH-1:0] page_address,

  // Fence write, two edges after acceptance
  output logic [LEVELS-1:0]     fence_write,
  output logic [7:0]            fence_index,
  output logic [KEY_WIDTH-1:0]  fence_key
);

  // Level enable mask
  always_ff @(posedge clk) begin
    if (reset) begin
      level_enable <= '0;
    end else if (set_levels_valid) begin
      level_enable <= request_page[LEVELS-1:0];
    end
  end

  // Page address, bound at run close and then advanced
  always_ff @(posedge clk) begin
    if (reset) begin
      page_address <= '0;
    end else if (set_page_valid) begin
      page_address <= request_page;
    end else if (run_close) begin
      page_address <= page_address + 32'd1;
    end
  end

  // Fence write staging
  logic [1:0] fence_level;

  assign fence_level = request_fence[9:8];

  always_ff @(posedge clk) begin
    for (int l = 0; l < LEVELS; l++) begin
      if (reset) begin
        fence_write[l] <= 1'b0;
      end else begin
        fence_write[l] <= load_fence_valid & (fence_level == 2'(l));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_fence_valid) begin
      fence_index <= request_fence[7:0];
      fence_key   <= request_key;
    end
  end

endmodule
