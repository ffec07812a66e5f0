// Bitmap slice: one 256x128 macro per field and word, read by the interval index of each field.
// A lookup is registered at the pins (T11), the macros sample at T12 and their words are captured
// at T13, corrected at T14, ANDed across fields with the first encoder step at T15 and leave as
// hit and local rule index at T16. Maintenance and BIST operations use the same pipeline through
// multiplexers in front of the macro pins, so every return beat also leaves the pins at T16.
module acl_slice
  import acl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // lookup
  input  logic                        lk_valid,
  input  logic [31:0]                 lk_interval,
  input  logic [WORDS_PER_SLICE-1:0]  lk_word_en,

  // result
  output logic                        rs_valid,
  output logic                        rs_hit,
  output logic [SLICE_INDEX_BITS-1:0] rs_index,
  output logic                        rs_error,

  // maintenance
  input  logic                        mt_valid,
  input  logic [3:0]                  mt_op,
  input  logic                        mt_select,
  input  logic [MACRO_SEL_BITS-1:0]   mt_macro,
  input  logic [7:0]                  mt_addr,
  input  logic [31:0]                 mt_data,
  input  logic [1:0]                  mt_beat,
  output logic                        mt_rvalid,
  output logic [31:0]                 mt_rdata,
  output logic                        mt_rce,
  output logic                        mt_rue,

  // test
  input  logic                        test_mode,
  input  logic                        mbist_mode,
  input  logic                        scan_en,
  input  logic [SLICE_CHAINS-1:0]     scan_in,
  output logic [SLICE_CHAINS-1:0]     scan_out
);

  localparam int W = WORDS_PER_SLICE;
  localparam int MACROS = BITMAP_MACROS;
  localparam int CODE_BITS = BITMAP_CODE_BITS;
  localparam int RULES = RULES_PER_SLICE;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // T11 pin flops

  logic                      rst_n_t11;
  logic                      lookup_valid_t11;
  logic [31:0]               interval_t11;
  logic [W-1:0]              word_enable_t11;
  logic                      op_valid_t11;
  logic [3:0]                op_code_t11;
  logic                      op_select_t11;
  logic [MACRO_SEL_BITS-1:0] op_macro_t11;
  logic [7:0]                op_address_t11;
  logic [31:0]               op_data_t11;
  logic [1:0]                op_beat_t11;
  logic                      bist_mode_t11;

  always_ff @(posedge clk) begin
    rst_n_t11 <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      lookup_valid_t11 <= 1'b0;
      op_valid_t11 <= 1'b0;
    end else begin
      lookup_valid_t11 <= lk_valid;
      op_valid_t11 <= mt_valid;
    end
  end

  always_ff @(posedge clk) begin
    interval_t11 <= lk_interval;
    word_enable_t11 <= lk_word_en;
    op_code_t11 <= mt_op;
    op_select_t11 <= mt_select;
    op_macro_t11 <= mt_macro;
    op_address_t11 <= mt_addr;
    op_data_t11 <= mt_data;
    op_beat_t11 <= mt_beat;
    bist_mode_t11 <= mbist_mode;
  end

  // operation decode
  logic op_here;
  logic is_load;
  logic is_write;
  logic is_write_raw;
  logic is_read;
  logic is_unload;
  logic is_scrub_read;
  logic is_scrub_write;
  logic is_clear;
  logic is_bist_write;
  logic is_bist_read;
  logic is_bist_reset;
  logic is_bist_unload;
  logic slot_op;

  assign op_here = op_valid_t11 & op_select_t11;
  assign is_load = op_here & (op_code_t11 == MT_LOAD);
  assign is_write = op_here & (op_code_t11 == MT_WRITE);
  assign is_write_raw = op_here & (op_code_t11 == MT_WRITE_RAW);
  assign is_read = op_here & (op_code_t11 == MT_READ);
  assign is_unload = op_here & (op_code_t11 == MT_UNLOAD);
  assign is_scrub_read = op_here & (op_code_t11 == MT_SCRUB_READ);
  assign is_scrub_write = op_here & (op_code_t11 == MT_SCRUB_WRITE);
  assign is_clear = op_here & (op_code_t11 == MT_CLEAR);
  assign is_bist_write = op_here & (op_code_t11 == MT_BIST_WRITE);
  assign is_bist_read = op_here & (op_code_t11 == MT_BIST_READ);
  assign is_bist_reset = op_here & (op_code_t11 == MT_BIST_RESET);
  assign is_bist_unload = op_here & (op_code_t11 == MT_BIST_UNLOAD);

  assign slot_op = is_write | is_write_raw | is_read | is_scrub_read | is_scrub_write | is_clear
                 | is_bist_write | is_bist_read;

  // A slot operation takes every macro of the slice. A lookup in the same cycle reads nothing
  // and returns with rs_error set, although the top never sends both.
  logic lookup;
  logic lookup_read;
  logic collision;

  assign lookup = lookup_valid_t11 & ~bist_mode_t11;
  assign lookup_read = lookup & ~slot_op;
  assign collision = lookup & slot_op;

  // T12 macro pins

  logic [CODE_BITS-1:0] staging;
  logic                 armed;
  logic [CODE_BITS-1:0] encoded;
  logic                 bist_value;
  logic [CODE_BITS-1:0] write_data;

  acl_secded_enc #(
    .DATA_BITS (RULE_BITS)
  ) u_encoder (
    .data (staging[RULE_BITS-1:0]),
    .code (encoded)
  );

  assign bist_value = op_data_t11[0];

  // write data follows the op code alone, and the write enables qualify it
  always_comb begin
    case (op_code_t11)
      MT_WRITE: write_data = encoded;
      MT_CLEAR: write_data = '0;
      MT_BIST_WRITE: write_data = {CODE_BITS{bist_value}};
      default: write_data = staging;
    endcase
  end

  logic [MACROS-1:0]                macro_ce;
  logic [MACROS-1:0]                macro_we;
  logic [FIELDS-1:0][7:0]           macro_address;
  logic [MACROS-1:0][CODE_BITS-1:0] macro_read;

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign macro_address[f] = slot_op ? op_address_t11
                                      : interval_t11[INTERVAL_BITS*f +: INTERVAL_BITS];

    for (genvar w = 0; w < W; w++) begin : g_word
      localparam int M = f * W + w;

      logic targeted;
      logic single_write;
      logic single_read;

      assign targeted = (op_macro_t11 == MACRO_SEL_BITS'(M));
      assign single_write = targeted & (is_write | is_write_raw | (is_scrub_write & armed));
      assign single_read = targeted & (is_read | is_scrub_read);

      assign macro_we[M] = single_write | is_clear | is_bist_write;
      assign macro_ce[M] = macro_we[M] | single_read | is_bist_read
                         | (lookup_read & word_enable_t11[w]);

      acl_sram_256x128 u_bitmap (
        .clk   (clk),
        .ce    (macro_ce[M]),
        .we    (macro_we[M]),
        .addr  (macro_address[f]),
        .wdata (write_data),
        .rdata (macro_read[M])
      );
    end
  end

  // T12 flops

  logic                      lookup_valid_t12;
  logic                      collision_t12;
  logic [W-1:0]              word_read_t12;
  logic                      status_t12;
  logic                      scrub_t12;
  logic                      unload_t12;
  logic                      bist_unload_t12;
  logic                      bist_read_t12;
  logic                      bist_reset_t12;
  logic [MACRO_SEL_BITS-1:0] op_macro_t12;
  logic [7:0]                op_address_t12;
  logic [1:0]                op_beat_t12;
  logic                      expected_t12;

  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      lookup_valid_t12 <= 1'b0;
      collision_t12 <= 1'b0;
      word_read_t12 <= '0;
      status_t12 <= 1'b0;
      scrub_t12 <= 1'b0;
      unload_t12 <= 1'b0;
      bist_unload_t12 <= 1'b0;
      bist_read_t12 <= 1'b0;
      bist_reset_t12 <= 1'b0;
    end else begin
      lookup_valid_t12 <= lookup;
      collision_t12 <= collision;
      word_read_t12 <= word_enable_t11 & {W{lookup_read}};
      status_t12 <= is_read | is_scrub_read;
      scrub_t12 <= is_scrub_read;
      unload_t12 <= is_unload;
      bist_unload_t12 <= is_bist_unload;
      bist_read_t12 <= is_bist_read;
      bist_reset_t12 <= is_bist_reset;
    end
  end

  always_ff @(posedge clk) begin
    op_macro_t12 <= op_macro_t11;
    op_address_t12 <= op_address_t11;
    op_beat_t12 <= op_beat_t11;
    expected_t12 <= bist_value;
  end

  // T13 capture, straight from the macro pins

  logic [MACROS-1:0][CODE_BITS-1:0] read_word_t13;
  logic                             lookup_valid_t13;
  logic                             collision_t13;
  logic [W-1:0]                     word_read_t13;
  logic                             status_t13;
  logic                             scrub_t13;
  logic                             unload_t13;
  logic                             bist_unload_t13;
  logic                             bist_read_t13;
  logic                             bist_reset_t13;
  logic [MACRO_SEL_BITS-1:0]        op_macro_t13;
  logic [7:0]                       op_address_t13;
  logic [1:0]                       op_beat_t13;
  logic                             expected_t13;

  always_ff @(posedge clk) begin
    read_word_t13 <= macro_read;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      lookup_valid_t13 <= 1'b0;
      collision_t13 <= 1'b0;
      word_read_t13 <= '0;
      status_t13 <= 1'b0;
      scrub_t13 <= 1'b0;
      unload_t13 <= 1'b0;
      bist_unload_t13 <= 1'b0;
      bist_read_t13 <= 1'b0;
      bist_reset_t13 <= 1'b0;
    end else begin
      lookup_valid_t13 <= lookup_valid_t12;
      collision_t13 <= collision_t12;
      word_read_t13 <= word_read_t12;
      status_t13 <= status_t12;
      scrub_t13 <= scrub_t12;
      unload_t13 <= unload_t12;
      bist_unload_t13 <= bist_unload_t12;
      bist_read_t13 <= bist_read_t12;
      bist_reset_t13 <= bist_reset_t12;
    end
  end

  always_ff @(posedge clk) begin
    op_macro_t13 <= op_macro_t12;
    op_address_t13 <= op_address_t12;
    op_beat_t13 <= op_beat_t12;
    expected_t13 <= expected_t12;
  end

  // T14 correction

  // Words that were not read hold undefined macro data, so each is forced to zero here by
  // its registered word enable before it can reach a result.
  logic [MACROS-1:0][RULE_BITS-1:0] rule_word;
  logic [MACROS-1:0]                word_uncorrectable;

  for (genvar m = 0; m < MACROS; m++) begin : g_decode
    logic [RULE_BITS-1:0] data;
    logic                 uncorrectable;

    acl_secded_dec #(
      .DATA_BITS (RULE_BITS)
    ) u_decoder (
      .code          (read_word_t13[m]),
      .data          (data),
      .code_fixed    (),
      .corrected     (),
      .uncorrectable (uncorrectable)
    );

    assign rule_word[m] = data & {RULE_BITS{word_read_t13[m % W]}};
    assign word_uncorrectable[m] = uncorrectable & word_read_t13[m % W];
  end

  // T14 flops

  logic [MACROS-1:0][RULE_BITS-1:0] rule_word_t14;
  logic                             uncorrectable_t14;
  logic                             lookup_valid_t14;
  logic                             collision_t14;
  logic                             return_valid_t14;
  logic                             status_t14;
  logic                             scrub_t14;
  logic                             unload_t14;
  logic                             bist_unload_t14;
  logic [MACRO_SEL_BITS-1:0]        op_macro_t14;
  logic [1:0]                       op_beat_t14;

  always_ff @(posedge clk) begin
    rule_word_t14 <= rule_word;
    uncorrectable_t14 <= |word_uncorrectable;
    op_macro_t14 <= op_macro_t13;
    op_beat_t14 <= op_beat_t13;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      lookup_valid_t14 <= 1'b0;
      collision_t14 <= 1'b0;
      return_valid_t14 <= 1'b0;
      status_t14 <= 1'b0;
      scrub_t14 <= 1'b0;
      unload_t14 <= 1'b0;
      bist_unload_t14 <= 1'b0;
    end else begin
      lookup_valid_t14 <= lookup_valid_t13;
      collision_t14 <= collision_t13;
      return_valid_t14 <= status_t13 | unload_t13 | bist_unload_t13;
      status_t14 <= status_t13;
      scrub_t14 <= scrub_t13;
      unload_t14 <= unload_t13;
      bist_unload_t14 <= bist_unload_t13;
    end
  end

  // maintenance staging

  // Staging takes the raw word of the addressed macro at T14 and is checked a cycle later, so
  // that no select multiplexer sits in front of this decoder. A scrub read then corrects
  // staging in place at T15.
  logic [CODE_BITS-1:0] selected_word;
  logic [CODE_BITS-1:0] staging_fixed;
  logic                 staging_corrected;
  logic                 staging_uncorrectable;

  always_comb begin
    selected_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (op_macro_t13 == MACRO_SEL_BITS'(m)) begin
        selected_word = read_word_t13[m];
      end
    end
  end

  acl_slice_staging #(
    .BEATS (CODE_BITS / 32)
  ) u_staging (
    .clk            (clk),
    .scan_en        (scan_en),
    .load           (is_load),
    .load_beat      (op_beat_t11),
    .load_data      (op_data_t11),
    .capture        (status_t13),
    .capture_word   (selected_word),
    .correct        (scrub_t14),
    .corrected_word (staging_fixed),
    .staging        (staging)
  );

  acl_secded_dec #(
    .DATA_BITS (RULE_BITS)
  ) u_staging_decoder (
    .code          (staging),
    .data          (),
    .code_fixed    (staging_fixed),
    .corrected     (staging_corrected),
    .uncorrectable (staging_uncorrectable)
  );

  // scrub write-back
  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      armed <= 1'b0;
    end else if (scrub_t14) begin
      armed <= staging_corrected;
    end else if (is_scrub_write) begin
      armed <= 1'b0;
    end
  end

  // BIST compare, one cycle after capture
  logic [MACROS-1:0]      bist_fail;
  logic [MACROS-1:0][7:0] bist_first_address;

  acl_slice_bist_log #(
    .MACROS    (MACROS),
    .CODE_BITS (CODE_BITS)
  ) u_bist_log (
    .clk           (clk),
    .rst_n         (rst_n_t11),
    .scan_en       (scan_en),
    .compare       (bist_read_t13),
    .clear         (bist_reset_t13),
    .expected      (expected_t13),
    .address       (op_address_t13),
    .read_word     (read_word_t13),
    .fail          (bist_fail),
    .first_address (bist_first_address)
  );

  // T15 four-field AND and first encoder step

  logic [RULES-1:0] match;

  for (genvar w = 0; w < W; w++) begin : g_match
    assign match[RULE_BITS*w +: RULE_BITS] = rule_word_t14[w] & rule_word_t14[W + w]
                                           & rule_word_t14[2*W + w] & rule_word_t14[3*W + w];
  end

  logic                        hit;
  logic [SLICE_INDEX_BITS-1:0] index;

  acl_slice_encoder #(
    .WIDTH      (RULES),
    .INDEX_BITS (SLICE_INDEX_BITS)
  ) u_encoder_tree (
    .clk   (clk),
    .match (match),
    .hit   (hit),
    .index (index)
  );

  // return beat
  logic [31:0] unload_word;
  logic [31:0] bist_word;

  assign unload_word = staging[32*op_beat_t14 +: 32];

  always_comb begin
    bist_word = '0;
    for (int m = 0; m < MACROS; m++) begin
      if (op_macro_t14 == MACRO_SEL_BITS'(m) && bist_fail[m]) begin
        bist_word = {23'b0, 1'b1, bist_first_address[m]};
      end
    end
  end

  logic        lookup_valid_t15;
  logic        error_t15;
  logic        return_valid_t15;
  logic        return_ce_t15;
  logic        return_ue_t15;
  logic [31:0] return_data_t15;

  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      lookup_valid_t15 <= 1'b0;
      return_valid_t15 <= 1'b0;
    end else begin
      lookup_valid_t15 <= lookup_valid_t14;
      return_valid_t15 <= return_valid_t14;
    end
  end

  always_ff @(posedge clk) begin
    error_t15 <= uncorrectable_t14 | collision_t14;
    return_ce_t15 <= status_t14 & staging_corrected;
    return_ue_t15 <= status_t14 & staging_uncorrectable;
    return_data_t15 <= ({32{unload_t14}} & unload_word) | ({32{bist_unload_t14}} & bist_word);
  end

  // T16 pin flops

  // every output is reset, so that none carries a result in flight while rst_n is low
  always_ff @(posedge clk) begin
    if (!rst_n_t11) begin
      rs_valid <= 1'b0;
      rs_hit <= 1'b0;
      rs_index <= '0;
      rs_error <= 1'b0;
      mt_rvalid <= 1'b0;
      mt_rdata <= '0;
      mt_rce <= 1'b0;
      mt_rue <= 1'b0;
    end else begin
      rs_valid <= lookup_valid_t15;
      rs_hit <= hit;
      rs_index <= index;
      rs_error <= error_t15;
      mt_rvalid <= return_valid_t15;
      mt_rdata <= return_data_t15;
      mt_rce <= return_ce_t15;
      mt_rue <= return_ue_t15;
    end
  end

endmodule
