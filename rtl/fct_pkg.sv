// ============================================================================
// fct_pkg.sv : shared constants of the Toucan-FCT datapath
// ============================================================================

package fct_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  // RS symbols per cycle in the syndrome and Chien arrays, legal 11 to 16
  localparam int SYMBOLS_PER_CYCLE = 12;

  // ==========================================================================
  // Line format
  // ==========================================================================

  localparam int LANES             = 4;
  localparam int LANE_WIDTH        = 32;
  localparam int SYMBOL_WIDTH      = 10;
  localparam int CODEWORD_SYMBOLS  = 528;
  localparam int MESSAGE_SYMBOLS   = 514;
  localparam int PARITY_SYMBOLS    = 14;
  localparam int MAX_ERRORS        = 7;
  localparam int LANE_CW_BITS      = 1320;
  localparam int BEAT_SYMBOLS      = 12;
  localparam int CODEWORD_BEATS    = 44;
  localparam int BLOCK_BITS        = 257;
  localparam int BLOCKS_PER_CW     = 20;
  localparam int MARKER_BLOCKS     = 5;

  // GF(2^10), x^10 + x^3 + 1
  localparam logic [10:0] GF_POLY  = 11'h409;

  // Alignment marker of each FEC lane, bit 0 first on the line; lane k is
  // LANE_MARKERS[64k +: 64], a flat vector because Icarus rejects array constants
  localparam logic [255:0] LANE_MARKERS = {
    64'h00846AB2_007B954D,
    64'h0017B4A6_00E84B59,
    64'h00718E62_008E719D,
    64'h00DE973E_002168C1
  };

  localparam int MARKER_MATCH_ERRORS = 3;

  // Lane timeout at the fourth tick without a word, 193 to 256 cycles
  localparam int TIMEOUT_TICK  = 64;
  localparam int TIMEOUT_TICKS = 4;

  // ==========================================================================
  // Control words
  // ==========================================================================

  localparam logic [7:0] TYPE_FILL  = 8'h1E;
  localparam logic [7:0] TYPE_SOF   = 8'h78;
  localparam logic [7:0] TYPE_EOF   = 8'h87;
  localparam logic [7:0] TYPE_OS    = 8'h4B;
  localparam logic [7:0] TYPE_ERROR = 8'h55;

  localparam logic [3:0] CODE_FILL  = 4'h1;
  localparam logic [3:0] CODE_SOF   = 4'h2;
  localparam logic [3:0] CODE_EOF   = 4'h3;
  localparam logic [3:0] CODE_OS    = 4'h4;
  localparam logic [3:0] CODE_ERROR = 4'h5;

  // ==========================================================================
  // Mapping and framer interface
  // ==========================================================================

  localparam logic [127:0] REPLACEMENT_WORD = {16{8'h55}};

  localparam int ODU_LATENCY     = 4;
  localparam int FRAMER_LATENCY  = 10;
  localparam int COUNT_WIDTH     = 14;
  localparam int COUNT_SAMPLE    = 144;
  localparam int SLOTS           = 100;
  localparam int STORE_ENTRIES   = 64;
  localparam int START_LEAD      = 40;
  localparam int DELETE_CEILING  = 40;
  localparam int INSERT_FLOOR    = 24;

  // ==========================================================================
  // Register reset values
  // ==========================================================================

  localparam logic [15:0] RESET_MARKER_SPACING = 16'd4096;
  localparam logic [3:0]  RESET_LOCK_GOOD      = 4'd2;
  localparam logic [3:0]  RESET_LOCK_BAD       = 4'd4;
  localparam logic [5:0]  RESET_STORE_LOW      = 6'd16;
  localparam logic [5:0]  RESET_STORE_HIGH     = 6'd48;
  localparam logic [7:0]  RESET_FB_DIV         = 8'd34;
  localparam logic [3:0]  RESET_REF_DIV        = 4'd5;

endpackage
