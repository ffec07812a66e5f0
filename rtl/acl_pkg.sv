// Tannate-ACL sizes, field layout and maintenance operation codes
package acl_pkg;

  // field f occupies key_data[FIELD_LSB[f] +: FIELD_WIDTH[f]]
  function automatic int field_width(input int field);
    case (field)
      0: return 32;
      1: return 32;
      2: return 16;
      default: return 24;
    endcase
  endfunction

  function automatic int field_lsb(input int field);
    case (field)
      0: return 72;
      1: return 40;
      2: return 24;
      default: return 0;
    endcase
  endfunction

  // SEC-DED check bits for k data bits: Hamming bits plus overall parity
  function automatic int check_bits(input int data_bits);
    int hamming;
    hamming = 1;
    while ((1 << hamming) < data_bits + hamming + 1) begin
      hamming = hamming + 1;
    end
    return hamming + 1;
  endfunction

  // sizing
  localparam int WORDS_PER_SLICE = 2;
  localparam int SLICES = 4;
  localparam int FIELDS = 4;
  localparam int RULE_BITS = 120;
  localparam int RULES_PER_SLICE = RULE_BITS * WORDS_PER_SLICE;
  localparam int SLICE_INDEX_BITS = $clog2(RULES_PER_SLICE);
  localparam int RESULT_INDEX_BITS = 11;
  localparam int BITMAP_MACROS = FIELDS * WORDS_PER_SLICE;
  localparam int MACRO_SEL_BITS = $clog2(BITMAP_MACROS);

  // key and tag
  localparam int KEY_BITS = 104;
  localparam int TAG_BITS = 12;
  localparam int INTERVAL_BITS = 8;

  // search tree
  localparam int BOUNDARY_BITS = 32;
  localparam int FLOP_BOUNDARIES = 15;
  localparam int L3_ADDR_BITS = 4;
  localparam int L4_ADDR_BITS = 6;
  localparam int SUMMARY_BITS = SLICES * WORDS_PER_SLICE;

  // codeword widths
  localparam int BITMAP_CODE_BITS = RULE_BITS + check_bits(RULE_BITS);
  localparam int L3_DATA_BITS = 3 * BOUNDARY_BITS;
  localparam int L3_CODE_BITS = L3_DATA_BITS + check_bits(L3_DATA_BITS);
  localparam int L4_DATA_BITS = 3 * BOUNDARY_BITS + 4 * SUMMARY_BITS;
  localparam int L4_CODE_BITS = L4_DATA_BITS + check_bits(L4_DATA_BITS);
  localparam int STAGING_BEATS = (L4_CODE_BITS + 31) / 32;

  // scan
  localparam int SLICE_CHAINS = 8;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_PORTS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // pipeline
  localparam int LATENCY = 18;

  // maintenance operations, carried down the lookup pipeline
  typedef enum logic [3:0] {
    MT_NOP         = 4'd0,
    MT_LOAD        = 4'd1,
    MT_WRITE       = 4'd2,
    MT_WRITE_RAW   = 4'd3,
    MT_READ        = 4'd4,
    MT_UNLOAD      = 4'd5,
    MT_SCRUB_READ  = 4'd6,
    MT_SCRUB_WRITE = 4'd7,
    MT_CLEAR       = 4'd8,
    MT_BIST_WRITE  = 4'd9,
    MT_BIST_READ   = 4'd10,
    MT_BIST_RESET  = 4'd11,
    MT_BIST_UNLOAD = 4'd12
  } mt_op_e;

  // memory kinds of a command or an operation
  typedef enum logic [1:0] {
    KIND_BITMAP   = 2'd0,
    KIND_LEVEL3   = 2'd1,
    KIND_LEVEL4   = 2'd2,
    KIND_BOUNDARY = 2'd3
  } mem_kind_e;

  // APB command opcodes
  typedef enum logic [3:0] {
    CMD_WRITE       = 4'd1,
    CMD_WRITE_RAW   = 4'd2,
    CMD_READ        = 4'd3,
    CMD_CLEAR       = 4'd4,
    CMD_BIST_START  = 4'd5,
    CMD_BIST_RESULT = 4'd6,
    CMD_ERROR_READ  = 4'd7
  } cmd_op_e;

endpackage
