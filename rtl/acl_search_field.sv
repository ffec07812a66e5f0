// Four-level search of one key field, T1 to T9.
// Levels 1 and 2 compare the key with the flop boundaries at T1 and give the level-3 node. The
// level-3 and level-4 macros are read at T2 and T6, captured straight from their pins at T3 and T7
// and corrected at T4 and T8, and their three boundaries give the next child number at T5 and T9.
// Maintenance reaches both macros through multiplexers in front of their pins, and takes the raw
// words at T3 and T7 and the corrected data with its error flags at T4 and T8.
module acl_search_field
  import acl_pkg::*;
#(
  parameter int FIELD = 0,
  parameter int WIDTH = field_width(FIELD),
  parameter int BOUNDARY_CODE_BITS = WIDTH + check_bits(WIDTH)
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [WIDTH-1:0]              value_t0,
  input  logic                          valid_t1,
  input  logic                          valid_t5,

  // boundary registers
  input  logic [FLOP_BOUNDARIES-1:0]    boundary_hit_t1,
  input  logic                          boundary_raw_t1,
  input  logic                          boundary_zero_t1,
  input  logic                          boundary_write,
  input  logic [3:0]                    boundary_index,
  input  logic                          boundary_raw,
  input  logic                          boundary_zero,
  input  logic [BOUNDARY_CODE_BITS-1:0] boundary_staging,
  input  logic [3:0]                    boundary_read_index,
  output logic [BOUNDARY_CODE_BITS-1:0] boundary_read_code,
  input  logic                          boundary_repair,
  input  logic [3:0]                    boundary_repair_index,
  input  logic [BOUNDARY_CODE_BITS-1:0] boundary_repair_code,
  output logic                          boundary_error,

  // level-3 macro, maintenance at T1, raw word at T3, corrected data at T4
  input  logic                          level3_ce,
  input  logic                          level3_we,
  input  logic [5:0]                    level3_address,
  input  logic [L3_CODE_BITS-1:0]       level3_write_data,
  output logic [L3_CODE_BITS-1:0]       level3_word_t3,
  output logic [L3_DATA_BITS-1:0]       level3_data_t4,
  output logic                          level3_corrected_t4,
  output logic                          level3_uncorrectable_t4,

  // level-4 macro, maintenance at T5, raw word at T7, corrected data at T8
  input  logic                          level4_ce,
  input  logic                          level4_we,
  input  logic [5:0]                    level4_address,
  input  logic [L4_CODE_BITS-1:0]       level4_write_data,
  output logic [L4_CODE_BITS-1:0]       level4_word_t7,
  output logic [L4_DATA_BITS-1:0]       level4_data_t8,
  output logic                          level4_corrected_t8,
  output logic                          level4_uncorrectable_t8,

  // interval and its summary bits, for the T9 flops
  output logic [INTERVAL_BITS-1:0]      interval,
  output logic [SUMMARY_BITS-1:0]       summary
);

  function automatic logic [1:0] child(input logic [2:0] less_equal);
    return 2'(less_equal[0]) + 2'(less_equal[1]) + 2'(less_equal[2]);
  endfunction

  // field value T1 to T8
  logic [WIDTH-1:0] value [1:8];

  always_ff @(posedge clk) begin
    value[1] <= value_t0;
    for (int t = 2; t <= 8; t++) begin
      value[t] <= value[t-1];
    end
  end

  // T1 levels 1 and 2
  logic [FLOP_BOUNDARIES-1:0] less_equal;
  logic [1:0]                 child1;
  logic [1:0]                 node_child [4];

  acl_boundary_bank #(
    .WIDTH (WIDTH)
  ) u_boundary (
    .clk           (clk),
    .scan_en       (scan_en),
    .value         (value_t0),
    .write_hit_t1  (boundary_hit_t1),
    .write_raw_t1  (boundary_raw_t1),
    .write_zero_t1 (boundary_zero_t1),
    .write_valid   (boundary_write),
    .write_index   (boundary_index),
    .write_raw     (boundary_raw),
    .write_zero    (boundary_zero),
    .staging_code  (boundary_staging),
    .read_index    (boundary_read_index),
    .read_code     (boundary_read_code),
    .repair        (boundary_repair),
    .repair_index  (boundary_repair_index),
    .repair_code   (boundary_repair_code),
    .less_equal    (less_equal),
    .error         (boundary_error)
  );

  assign child1 = child(less_equal[2:0]);

  for (genvar m = 0; m < 4; m++) begin : g_level2
    assign node_child[m] = child(less_equal[3 + 3*m +: 3]);
  end

  // level-3 node {c1, c2}, T1 to T4
  logic [L3_ADDR_BITS-1:0] path [1:4];

  always_ff @(posedge clk) begin
    path[1] <= {child1, node_child[child1]};
    for (int t = 2; t <= 4; t++) begin
      path[t] <= path[t-1];
    end
  end

  // T2 level-3 macro
  logic [L3_CODE_BITS-1:0] level3_read;

  acl_sram_64x256 #(
    .USED_BITS (L3_CODE_BITS)
  ) u_level3 (
    .clk   (clk),
    .ce    (level3_ce | valid_t1),
    .we    (level3_we),
    .addr  (level3_ce ? level3_address : 6'(path[1])),
    .wdata (level3_write_data),
    .rdata (level3_read)
  );

  // T3 capture
  always_ff @(posedge clk) begin
    level3_word_t3 <= level3_read;
  end

  // T4 correction
  logic [L3_DATA_BITS-1:0] level3_data;
  logic                    level3_corrected;
  logic                    level3_uncorrectable;

  /* verilator lint_off PINCONNECTEMPTY */
  acl_secded_dec #(
    .DATA_BITS (L3_DATA_BITS)
  ) u_level3_decoder (
    .code          (level3_word_t3),
    .data          (level3_data),
    .code_fixed    (),
    .corrected     (level3_corrected),
    .uncorrectable (level3_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    level3_data_t4 <= level3_data;
    level3_corrected_t4 <= level3_corrected;
    level3_uncorrectable_t4 <= level3_uncorrectable;
  end

  // T5 level 3, level-4 node {c1, c2, c3}, T5 to T8
  logic [2:0] level3_less_equal;
  logic [L4_ADDR_BITS-1:0] node [5:8];

  for (genvar k = 0; k < 3; k++) begin : g_level3
    assign level3_less_equal[k] = level3_data_t4[BOUNDARY_BITS*k +: WIDTH] <= value[4];
  end

  always_ff @(posedge clk) begin
    node[5] <= {path[4], child(level3_less_equal)};
    for (int t = 6; t <= 8; t++) begin
      node[t] <= node[t-1];
    end
  end

  // T6 level-4 macro
  logic [L4_CODE_BITS-1:0] level4_read;

  acl_sram_64x256 #(
    .USED_BITS (L4_CODE_BITS)
  ) u_level4 (
    .clk   (clk),
    .ce    (level4_ce | valid_t5),
    .we    (level4_we),
    .addr  (level4_ce ? level4_address : node[5]),
    .wdata (level4_write_data),
    .rdata (level4_read)
  );

  // T7 capture
  always_ff @(posedge clk) begin
    level4_word_t7 <= level4_read;
  end

  // T8 correction
  logic [L4_DATA_BITS-1:0] level4_data;
  logic                    level4_corrected;
  logic                    level4_uncorrectable;

  /* verilator lint_off PINCONNECTEMPTY */
  acl_secded_dec #(
    .DATA_BITS (L4_DATA_BITS)
  ) u_level4_decoder (
    .code          (level4_word_t7),
    .data          (level4_data),
    .code_fixed    (),
    .corrected     (level4_corrected),
    .uncorrectable (level4_uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk) begin
    level4_data_t8 <= level4_data;
    level4_corrected_t8 <= level4_corrected;
    level4_uncorrectable_t8 <= level4_uncorrectable;
  end

  // level 4 and the interval's summary bits
  logic [2:0] level4_less_equal;
  logic [1:0] child4;

  for (genvar k = 0; k < 3; k++) begin : g_level4
    assign level4_less_equal[k] = level4_data_t8[BOUNDARY_BITS*k +: WIDTH] <= value[8];
  end

  assign child4 = child(level4_less_equal);
  assign interval = {node[8], child4};
  assign summary = level4_data_t8[3*BOUNDARY_BITS + SUMMARY_BITS*child4 +: SUMMARY_BITS];

endmodule
