// Search unit: key flops at the west edge, the four field searches and the word enables.
// A key taken at T0 leaves at T9 with its four intervals and with the summary bits of those
// intervals ANDed across fields into one enable per slice and word. Its error bit collects the
// boundary check at T1 and the uncorrectable level-3 and level-4 words flagged at T4 and T8.
module acl_search
  import acl_pkg::*;
#(
  parameter int BOUNDARY_CODE_BITS = BOUNDARY_BITS + check_bits(BOUNDARY_BITS)
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        mbist_mode,

  // keys
  input  logic                                        key_valid,
  input  logic [KEY_BITS-1:0]                         key_data,
  input  logic [TAG_BITS-1:0]                         key_tag,
  output logic                                        slot_free,

  // boundary operation decoded at T1
  input  logic [FIELDS-1:0][FLOP_BOUNDARIES-1:0]      boundary_hit_t1,
  input  logic [FIELDS-1:0]                           boundary_write_t1,
  input  logic                                        boundary_raw_t1,
  input  logic                                        boundary_zero_t1,
  input  logic                                        boundary_read_valid,
  input  logic [1:0]                                  boundary_read_field,
  input  logic [3:0]                                  boundary_read_index,

  // boundary write from the T2 flops
  input  logic [FIELDS-1:0]                           boundary_write,
  input  logic                                        boundary_raw,
  input  logic                                        boundary_zero,
  input  logic [3:0]                                  boundary_index,
  input  logic [BOUNDARY_CODE_BITS-1:0]               boundary_staging,

  // boundary READ result at T3
  output logic                                        boundary_result_valid,
  output logic [BOUNDARY_CODE_BITS-1:0]               boundary_result_code,
  output logic                                        boundary_result_corrected,
  output logic                                        boundary_result_uncorrectable,

  // level-3 macros, maintenance at T1
  input  logic [FIELDS-1:0]                           level3_ce,
  input  logic [FIELDS-1:0]                           level3_we,
  input  logic [5:0]                                  level3_address,
  input  logic [L3_CODE_BITS-1:0]                     level3_write_data,
  output logic [FIELDS-1:0][L3_CODE_BITS-1:0]         level3_word_t3,
  output logic [FIELDS-1:0][L3_DATA_BITS-1:0]         level3_data_t4,
  output logic [FIELDS-1:0]                           level3_corrected_t4,
  output logic [FIELDS-1:0]                           level3_uncorrectable_t4,

  // level-4 macros, maintenance at T5
  input  logic [FIELDS-1:0]                           level4_ce,
  input  logic [FIELDS-1:0]                           level4_we,
  input  logic [5:0]                                  level4_address,
  input  logic [L4_CODE_BITS-1:0]                     level4_write_data,
  output logic [FIELDS-1:0][L4_CODE_BITS-1:0]         level4_word_t7,
  output logic [FIELDS-1:0][L4_DATA_BITS-1:0]         level4_data_t8,
  output logic [FIELDS-1:0]                           level4_corrected_t8,
  output logic [FIELDS-1:0]                           level4_uncorrectable_t8,

  // lookup at T9
  output logic                                        valid_t9,
  output logic                                        error_t9,
  output logic [TAG_BITS-1:0]                         tag_t9,
  output logic [FIELDS*INTERVAL_BITS-1:0]             interval_t9,
  output logic [SLICES*WORDS_PER_SLICE-1:0]           word_enable_t9,

  // boundary checker events
  output logic                                        chk_ce,
  output logic                                        chk_ue,
  output logic [1:0]                                  chk_field,
  output logic [3:0]                                  chk_index
);

  // T0 key flops
  logic                valid_t0;
  logic [KEY_BITS-1:0] key_t0;
  logic [TAG_BITS-1:0] tag_t0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_t0 <= 1'b0;
    end else begin
      valid_t0 <= key_valid & ~mbist_mode;
    end
  end

  always_ff @(posedge clk) begin
    key_t0 <= key_data;
    tag_t0 <= key_tag;
  end

  assign slot_free = ~valid_t0 | mbist_mode;

  // boundary checker and READ path
  logic [3:0]                                select_index;
  logic [FIELDS-1:0][BOUNDARY_CODE_BITS-1:0] selected_code;
  logic [FIELDS-1:0]                         repair;
  logic [3:0]                                repair_index;
  logic [BOUNDARY_CODE_BITS-1:0]             repair_code;
  logic [1:0]                                result_field;
  logic [BOUNDARY_CODE_BITS-1:0]             result_code;
  logic [FIELDS-1:0][BOUNDARY_CODE_BITS-1:0] stored_code;

  acl_boundary_checker u_checker (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .read_valid                (boundary_read_valid),
    .read_field                (boundary_read_field),
    .read_index                (boundary_read_index),
    .write_field_t1            (boundary_write_t1),
    .write_field_t2            (boundary_write),
    .write_index_t2            (boundary_index),
    .select_index              (select_index),
    .selected_code             (selected_code),
    .repair                    (repair),
    .repair_index              (repair_index),
    .repair_code               (repair_code),
    .read_result_valid         (boundary_result_valid),
    .read_result_field         (result_field),
    .read_result_code          (result_code),
    .read_result_corrected     (boundary_result_corrected),
    .read_result_uncorrectable (boundary_result_uncorrectable),
    .chk_ce                    (chk_ce),
    .chk_ue                    (chk_ue),
    .chk_field                 (chk_field),
    .chk_index                 (chk_index)
  );

  // READ returns the stored word in its own layout
  always_comb begin
    boundary_result_code = '0;
    for (int f = 0; f < FIELDS; f++) begin
      boundary_result_code = boundary_result_code | (stored_code[f] & {BOUNDARY_CODE_BITS{result_field == 2'(f)}});
    end
  end

  // fields
  logic                           valid [1:9];
  logic [FIELDS-1:0]              boundary_error;
  logic [INTERVAL_BITS-1:0]       interval [FIELDS];
  logic [SUMMARY_BITS-1:0]        summary [FIELDS];

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    localparam int WIDTH = field_width(f);
    localparam int CHECK = check_bits(WIDTH) - 1;
    localparam int CODE_BITS = WIDTH + CHECK + 1;
    localparam int WIDE_CHECK = check_bits(BOUNDARY_BITS) - 1;

    logic [CODE_BITS-1:0] read_code;

    acl_search_field #(
      .FIELD (f)
    ) u_field (
      .clk                     (clk),
      .scan_en                 (scan_en),
      .value_t0                (key_t0[field_lsb(f) +: WIDTH]),
      .valid_t1                (valid[1]),
      .valid_t5                (valid[5]),
      .boundary_hit_t1         (boundary_hit_t1[f]),
      .boundary_raw_t1         (boundary_raw_t1),
      .boundary_zero_t1        (boundary_zero_t1),
      .boundary_write          (boundary_write[f]),
      .boundary_index          (boundary_index),
      .boundary_raw            (boundary_raw),
      .boundary_zero           (boundary_zero),
      .boundary_staging        (boundary_staging[CODE_BITS-1:0]),
      .boundary_read_index     (select_index),
      .boundary_read_code      (read_code),
      .boundary_repair         (repair[f]),
      .boundary_repair_index   (repair_index),
      .boundary_repair_code    ({repair_code[BOUNDARY_CODE_BITS-1], repair_code[BOUNDARY_BITS +: CHECK],
                                 repair_code[WIDTH-1:0]}),
      .boundary_error          (boundary_error[f]),
      .level3_ce               (level3_ce[f]),
      .level3_we               (level3_we[f]),
      .level3_address          (level3_address),
      .level3_write_data       (level3_write_data),
      .level3_word_t3          (level3_word_t3[f]),
      .level3_data_t4          (level3_data_t4[f]),
      .level3_corrected_t4     (level3_corrected_t4[f]),
      .level3_uncorrectable_t4 (level3_uncorrectable_t4[f]),
      .level4_ce               (level4_ce[f]),
      .level4_we               (level4_we[f]),
      .level4_address          (level4_address),
      .level4_write_data       (level4_write_data),
      .level4_word_t7          (level4_word_t7[f]),
      .level4_data_t8          (level4_data_t8[f]),
      .level4_corrected_t8     (level4_corrected_t8[f]),
      .level4_uncorrectable_t8 (level4_uncorrectable_t8[f]),
      .interval                (interval[f]),
      .summary                 (summary[f])
    );

    // A narrow codeword is a codeword of the 32-bit layout with zero padding.
    assign selected_code[f] = {read_code[CODE_BITS-1], WIDE_CHECK'(read_code[WIDTH +: CHECK]),
                               BOUNDARY_BITS'(read_code[WIDTH-1:0])};
    assign stored_code[f] = BOUNDARY_CODE_BITS'({result_code[BOUNDARY_CODE_BITS-1], result_code[BOUNDARY_BITS +: CHECK],
                                                 result_code[WIDTH-1:0]});
  end

  // valid, error and tag, T1 to T8
  logic                error [2:8];
  logic [TAG_BITS-1:0] tag [1:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 1; t <= 9; t++) begin
        valid[t] <= 1'b0;
      end
    end else begin
      valid[1] <= valid_t0;
      for (int t = 2; t <= 9; t++) begin
        valid[t] <= valid[t-1];
      end
    end
  end

  // Data flops of a stage without a key hold undefined macro data, so error is used only
  // together with its valid.
  logic error_t1;

  always_ff @(posedge clk) begin
    error_t1 <= |boundary_error;
    error[2] <= error_t1;
    error[3] <= error[2];
    error[4] <= error[3];
    error[5] <= error[4] | (|level3_uncorrectable_t4);
    for (int t = 6; t <= 8; t++) begin
      error[t] <= error[t-1];
    end
    error_t9 <= error[8] | (|level4_uncorrectable_t8);
  end

  always_ff @(posedge clk) begin
    tag[1] <= tag_t0;
    for (int t = 2; t <= 8; t++) begin
      tag[t] <= tag[t-1];
    end
    tag_t9 <= tag[8];
  end

  // T9 interval and word enables
  logic [SUMMARY_BITS-1:0] enable;

  always_comb begin
    enable = {SUMMARY_BITS{valid[8]}};
    for (int f = 0; f < FIELDS; f++) begin
      enable = enable & summary[f];
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      interval_t9[INTERVAL_BITS*f +: INTERVAL_BITS] <= interval[f];
    end
    word_enable_t9 <= enable;
  end

  assign valid_t9 = valid[9];

endmodule
