// ==========================================================================
// fim_pkg.sv  Opcodes, widths and field positions of Abelia-FIM
// ==========================================================================
package fim_pkg;

  // Sizes
  localparam int KEY_WIDTH     = 64;
  localparam int PAYLOAD_WIDTH = 64;
  localparam int COUNT_WIDTH   = 9;
  localparam int BANKS         = 4;
  localparam int BANK_WIDTH    = 2;
  localparam int TAG_WIDTH     = 16;
  localparam int PAGE_WIDTH    = 32;
  localparam int RESULT_WIDTH  = 128;
  localparam int BEAT_WIDTH    = 256;

  // Request fields
  localparam int OPCODE_LSB      = 252;
  localparam int TAG_LSB         = 128;
  localparam int KEY_LSB         = 64;

  // Opcodes
  localparam logic [3:0] OP_INSERT     = 4'd1;
  localparam logic [3:0] OP_LOOKUP     = 4'd2;
  localparam logic [3:0] OP_SET_LEVELS = 4'd3;
  localparam logic [3:0] OP_SET_PAGE   = 4'd4;
  localparam logic [3:0] OP_LOAD_FENCE = 4'd5;
  localparam logic [3:0] OP_SEAL       = 4'd6;

  // Filler entry
  localparam logic [KEY_WIDTH-1:0]     FILLER_KEY     = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [PAYLOAD_WIDTH-1:0] FILLER_PAYLOAD = 64'hFFFF_FFFF_FFFF_0000;

  // Bank roles
  typedef enum logic [3:0] {
    ROLE_FREE     = 4'd0,
    ROLE_RESERVED = 4'd1,
    ROLE_FILL     = 4'd2,
    ROLE_CLOSED   = 4'd3,
    ROLE_SOURCE   = 4'd4,
    ROLE_TARGET   = 4'd5,
    ROLE_SEALED   = 4'd6,
    ROLE_FROZEN   = 4'd7,
    ROLE_RETIRING = 4'd8
  } role_t;

endpackage
