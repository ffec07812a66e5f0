// Maintenance operations in the top datapath.
// An operation on the op flops of acl_control stands at T1 and moves down the pipeline in place
// of the missing key. It reaches the level-3 macros at T1, the boundary registers from the T2
// operation flops and the level-4 macros at T5, and it leaves for the slices at T9. A slice LOAD
// touches no memory and goes from the op flops straight to the spine. READ takes the raw words at
// T3 and T7 and SCRUB_READ the corrected data at T4 and T8, and the top's own read status and
// return data are delayed to T17 and merged there with the slices' returns into the T18 return
// flops.
module acl_top_maint
  import acl_pkg::*;
#(
  parameter int BOUNDARY_CODE_BITS = BOUNDARY_BITS + check_bits(BOUNDARY_BITS)
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // operation at T1
  input  logic                                      op_valid,
  input  logic [3:0]                                op_code,
  input  logic [1:0]                                op_kind,
  input  logic [1:0]                                op_field,
  input  logic [SLICES-1:0]                         op_slice_sel,
  input  logic [MACRO_SEL_BITS-1:0]                 op_macro,
  input  logic [7:0]                                op_addr,
  input  logic [31:0]                               op_data,
  input  logic [2:0]                                op_beat,

  // boundary operation decoded at T1
  output logic [FIELDS-1:0][FLOP_BOUNDARIES-1:0]    boundary_hit_t1,
  output logic [FIELDS-1:0]                         boundary_write_t1,
  output logic                                      boundary_raw_t1,
  output logic                                      boundary_zero_t1,
  output logic                                      boundary_read_valid,
  output logic [1:0]                                boundary_read_field,
  output logic [3:0]                                boundary_read_index,

  // boundary write from the T2 flops
  output logic [FIELDS-1:0]                         boundary_write,
  output logic                                      boundary_raw,
  output logic                                      boundary_zero,
  output logic [3:0]                                boundary_index,
  output logic [BOUNDARY_CODE_BITS-1:0]             boundary_staging,

  // boundary READ result at T3
  input  logic                                      boundary_result_valid,
  input  logic [BOUNDARY_CODE_BITS-1:0]             boundary_result_code,
  input  logic                                      boundary_result_corrected,
  input  logic                                      boundary_result_uncorrectable,

  // level-3 macros at T1, raw words at T3, corrected data at T4
  output logic [FIELDS-1:0]                         level3_ce,
  output logic [FIELDS-1:0]                         level3_we,
  output logic [5:0]                                level3_address,
  output logic [L3_CODE_BITS-1:0]                   level3_write_data,
  input  logic [FIELDS-1:0][L3_CODE_BITS-1:0]       level3_word_t3,
  input  logic [FIELDS-1:0][L3_DATA_BITS-1:0]       level3_data_t4,
  input  logic [FIELDS-1:0]                         level3_corrected_t4,
  input  logic [FIELDS-1:0]                         level3_uncorrectable_t4,

  // level-4 macros at T5, raw words at T7, corrected data at T8
  output logic [FIELDS-1:0]                         level4_ce,
  output logic [FIELDS-1:0]                         level4_we,
  output logic [5:0]                                level4_address,
  output logic [L4_CODE_BITS-1:0]                   level4_write_data,
  input  logic [FIELDS-1:0][L4_CODE_BITS-1:0]       level4_word_t7,
  input  logic [FIELDS-1:0][L4_DATA_BITS-1:0]       level4_data_t8,
  input  logic [FIELDS-1:0]                         level4_corrected_t8,
  input  logic [FIELDS-1:0]                         level4_uncorrectable_t8,

  // slice LOAD beat at T1
  output logic                                      load_valid,
  output logic [SLICES-1:0]                         load_select,
  output logic [31:0]                               load_data,
  output logic [1:0]                                load_beat,

  // slice bus at T9
  output logic                                      bus_valid_t9,
  output logic [3:0]                                bus_op_t9,
  output logic [SLICES-1:0]                         bus_select_t9,
  output logic [MACRO_SEL_BITS-1:0]                 bus_macro_t9,
  output logic [7:0]                                bus_address_t9,
  output logic                                      bus_bist_value_t9,
  output logic [1:0]                                bus_beat_t9,

  // slice returns at T17
  input  logic [31:0]                               return_data_t17,
  input  logic [SLICES-1:0]                         return_ce_t17,
  input  logic [SLICES-1:0]                         return_ue_t17,

  // returns to acl_control
  output logic                                      ret_status_valid,
  output logic [SLICES:0]                           ret_ce,
  output logic [SLICES:0]                           ret_ue,
  output logic                                      ret_data_valid,
  output logic [31:0]                               ret_data
);

  // T1 decode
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

  assign is_load = op_valid & (op_code == MT_LOAD);
  assign is_write = op_valid & (op_code == MT_WRITE);
  assign is_write_raw = op_valid & (op_code == MT_WRITE_RAW);
  assign is_read = op_valid & (op_code == MT_READ);
  assign is_unload = op_valid & (op_code == MT_UNLOAD);
  assign is_scrub_read = op_valid & (op_code == MT_SCRUB_READ);
  assign is_scrub_write = op_valid & (op_code == MT_SCRUB_WRITE);
  assign is_clear = op_valid & (op_code == MT_CLEAR);
  assign is_bist_write = op_valid & (op_code == MT_BIST_WRITE);
  assign is_bist_read = op_valid & (op_code == MT_BIST_READ);
  assign is_bist_reset = op_valid & (op_code == MT_BIST_RESET);
  assign is_bist_unload = op_valid & (op_code == MT_BIST_UNLOAD);

  logic kind_bitmap;
  logic kind_level3;
  logic kind_level4;
  logic kind_boundary;

  assign kind_bitmap = op_kind == KIND_BITMAP;
  assign kind_level3 = op_kind == KIND_LEVEL3;
  assign kind_level4 = op_kind == KIND_LEVEL4;
  assign kind_boundary = op_kind == KIND_BOUNDARY;

  // scrub position p: level 3 of field p below 4, level 4 of field p - 4 from 4 to 7
  logic [7:0] scrub_position;
  logic       scrub_level3;
  logic       scrub_level4;
  logic [1:0] scrub_field;
  logic       bist_in_range;

  assign scrub_position = 8'(op_macro);
  assign scrub_level3 = (scrub_position < 8'd4) & (op_addr < 8'd16);
  assign scrub_level4 = (scrub_position >= 8'd4) & (scrub_position < 8'd8) & (op_addr < 8'd64);
  assign scrub_field = scrub_position[1:0];
  assign bist_in_range = op_addr < 8'd64;

  // staging register and holding register
  logic [32*STAGING_BEATS-1:0] staging;
  logic [L4_CODE_BITS-1:0]     held;
  logic                        armed;
  logic                        capture;
  logic [32*STAGING_BEATS-1:0] capture_word;
  logic                        top_load;
  logic                        hold;
  logic [L4_CODE_BITS-1:0]     hold_word;

  assign top_load = is_load & ~kind_bitmap;

  acl_top_staging u_staging (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (top_load),
    .load_beat    (op_beat),
    .load_data    (op_data),
    .capture      (capture),
    .capture_word (capture_word),
    .hold         (hold),
    .hold_word    (hold_word),
    .staging      (staging),
    .held         (held)
  );

  // boundary registers, decoded at T1
  logic boundary_write_any;

  assign boundary_write_any = kind_boundary & (is_write | is_write_raw | is_clear) & (op_addr < 8'(FLOP_BOUNDARIES));

  for (genvar f = 0; f < FIELDS; f++) begin : g_boundary
    assign boundary_write_t1[f] = boundary_write_any & (is_clear | (op_field == 2'(f)));
    for (genvar i = 0; i < FLOP_BOUNDARIES; i++) begin : g_index
      assign boundary_hit_t1[f][i] = boundary_write_t1[f] & (op_addr[3:0] == 4'(i));
    end
  end

  assign boundary_raw_t1 = is_write_raw;
  assign boundary_zero_t1 = is_clear;
  assign boundary_read_valid = kind_boundary & is_read;
  assign boundary_read_field = op_field;
  assign boundary_read_index = op_addr[3:0];
  assign boundary_staging = staging[BOUNDARY_CODE_BITS-1:0];

  // A boundary write lands from the T2 flops at the end of T2, one cycle after its slot, and the
  // banks give the written value to the two keys compared before then. Staging holds through that
  // cycle, because write data is loaded only into an empty pipeline and no capture is then due.
  always_ff @(posedge clk) begin
    boundary_write <= boundary_write_t1;
  end

  // write codewords
  logic [L3_CODE_BITS-1:0] level3_encoded;
  logic [L4_CODE_BITS-1:0] level4_encoded;

  acl_secded_enc #(
    .DATA_BITS (L3_DATA_BITS)
  ) u_level3_encoder (
    .data (staging[L3_DATA_BITS-1:0]),
    .code (level3_encoded)
  );

  acl_secded_enc #(
    .DATA_BITS (L4_DATA_BITS)
  ) u_level4_encoder (
    .data (staging[L4_DATA_BITS-1:0]),
    .code (level4_encoded)
  );

  // level-3 macros
  for (genvar f = 0; f < FIELDS; f++) begin : g_level3
    logic target;
    logic scrub_here;

    assign target = kind_level3 & (op_field == 2'(f));
    assign scrub_here = scrub_level3 & (scrub_field == 2'(f));

    assign level3_we[f] = (target & (is_write | is_write_raw))
                        | (kind_level3 & is_clear)
                        | (scrub_here & is_scrub_write & armed)
                        | (bist_in_range & is_bist_write);
    assign level3_ce[f] = level3_we[f]
                        | (target & is_read)
                        | (scrub_here & is_scrub_read)
                        | (bist_in_range & is_bist_read);
  end

  assign level3_address = op_addr[5:0];

  // A scrub write-back encodes the corrected data that its read left in staging.
  always_comb begin
    if (is_write || is_scrub_write) begin
      level3_write_data = level3_encoded;
    end else if (is_write_raw) begin
      level3_write_data = staging[L3_CODE_BITS-1:0];
    end else if (is_bist_write) begin
      level3_write_data = {L3_CODE_BITS{op_data[0]}};
    end else begin
      level3_write_data = '0;
    end
  end

  // level-4 macros, decided at T1 and applied at T5
  logic level4_access_t1;
  logic level4_write_t1;

  assign level4_write_t1 = (kind_level4 & (is_write | is_write_raw | is_clear))
                         | (scrub_level4 & is_scrub_write & armed)
                         | (bist_in_range & is_bist_write);
  assign level4_access_t1 = level4_write_t1
                          | (kind_level4 & is_read)
                          | (scrub_level4 & is_scrub_read)
                          | (bist_in_range & is_bist_read);

  // The level-4 word is taken from staging at T1, because the next command's data or the
  // next scrub read may change staging before the write reaches the macro at T5.
  assign hold = (kind_level4 & (is_write | is_write_raw)) | (scrub_level4 & is_scrub_write & armed);
  assign hold_word = is_write_raw ? staging[L4_CODE_BITS-1:0] : level4_encoded;

  // A slice LOAD goes from the op flops straight to the spine's east stage. The sequencer sends
  // one only after every earlier slot operation has left the pipeline and every return is in, so
  // the beat cannot overtake an operation that is still on its way to the slices.
  assign load_valid = is_load & kind_bitmap;
  assign load_select = op_slice_sel;
  assign load_data = op_data;
  assign load_beat = op_beat[1:0];

  // slice bus
  logic              slice_op;
  logic              all_macros;
  logic [SLICES-1:0] select_t1;

  assign slice_op = (kind_bitmap & (is_write | is_write_raw | is_read | is_unload | is_clear | is_bist_unload))
                  | is_scrub_read | is_scrub_write;
  assign all_macros = is_bist_reset | is_bist_write | is_bist_read;
  assign select_t1 = (op_slice_sel & {SLICES{slice_op}}) | {SLICES{all_macros}};

  // The target field names the bitmap macro or scrub position. UNLOAD carries its beat there
  // instead, since no UNLOAD uses a macro, and an operation on a top memory carries
  // {level 4, field}, which the top's captures, level-4 enables and returns read further down.
  localparam int TARGET_BITS = (MACRO_SEL_BITS > 3) ? MACRO_SEL_BITS : 3;

  logic [TARGET_BITS-1:0] target_t1;
  logic                   top_data_t1;

  always_comb begin
    if (is_unload) begin
      target_t1 = TARGET_BITS'(op_beat);
    end else if (kind_bitmap || is_scrub_read || is_scrub_write) begin
      target_t1 = TARGET_BITS'(op_macro);
    end else begin
      target_t1 = TARGET_BITS'({kind_level4, op_field});
    end
  end

  // the top answers this UNLOAD or BIST_UNLOAD
  assign top_data_t1 = (is_unload & ~kind_bitmap) | (is_bist_unload & (kind_level3 | kind_level4));

  // operation pipeline, T2 to T9; LOAD beats have left it
  logic                   bus_valid [2:9];
  logic [3:0]             bus_op [2:9];
  logic [SLICES-1:0]      bus_select [2:9];
  logic [TARGET_BITS-1:0] bus_target [2:9];
  logic [7:0]             bus_address [2:9];
  logic                   bus_bist_value [2:9];
  logic                   bus_top_data [2:9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 2; t <= 9; t++) begin
        bus_valid[t] <= 1'b0;
      end
    end else begin
      bus_valid[2] <= op_valid & ~is_load;
      for (int t = 3; t <= 9; t++) begin
        bus_valid[t] <= bus_valid[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_op[2] <= op_code;
    bus_select[2] <= select_t1;
    bus_target[2] <= target_t1;
    bus_address[2] <= op_addr;
    bus_bist_value[2] <= op_data[0];
    bus_top_data[2] <= top_data_t1;
    for (int t = 3; t <= 9; t++) begin
      bus_op[t] <= bus_op[t-1];
      bus_select[t] <= bus_select[t-1];
      bus_target[t] <= bus_target[t-1];
      bus_address[t] <= bus_address[t-1];
      bus_bist_value[t] <= bus_bist_value[t-1];
      bus_top_data[t] <= bus_top_data[t-1];
    end
  end

  assign bus_valid_t9 = bus_valid[9];
  assign bus_op_t9 = bus_op[9];
  assign bus_select_t9 = bus_select[9];
  assign bus_macro_t9 = MACRO_SEL_BITS'(bus_target[9]);
  assign bus_address_t9 = bus_address[9];
  assign bus_bist_value_t9 = bus_bist_value[9];
  assign bus_beat_t9 = bus_target[9][1:0];

  // boundary write operation at T2
  assign boundary_raw = bus_op[2] == MT_WRITE_RAW;
  assign boundary_zero = bus_op[2] == MT_CLEAR;
  assign boundary_index = bus_address[2][3:0];

  // level-4 access, T2 to T5; clear and BIST take all four fields, other operations the field in
  // the target
  logic level4_access [2:5];
  logic level4_write [2:5];
  logic level4_all_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 2; t <= 5; t++) begin
        level4_access[t] <= 1'b0;
        level4_write[t] <= 1'b0;
      end
    end else begin
      level4_access[2] <= level4_access_t1;
      level4_write[2] <= level4_write_t1;
      for (int t = 3; t <= 5; t++) begin
        level4_access[t] <= level4_access[t-1];
        level4_write[t] <= level4_write[t-1];
      end
    end
  end

  assign level4_all_fields = (bus_op[5] == MT_CLEAR) | (bus_op[5] == MT_BIST_WRITE) | (bus_op[5] == MT_BIST_READ);

  for (genvar f = 0; f < FIELDS; f++) begin : g_level4_enable
    logic here;

    assign here = level4_all_fields | (bus_target[5][1:0] == 2'(f));
    assign level4_ce[f] = level4_access[5] & here;
    assign level4_we[f] = level4_write[5] & here;
  end

  assign level4_address = bus_address[5][5:0];

  always_comb begin
    if (bus_op[5] == MT_BIST_WRITE) begin
      level4_write_data = {L4_CODE_BITS{bus_bist_value[5]}};
    end else if (bus_op[5] == MT_CLEAR) begin
      level4_write_data = '0;
    end else begin
      level4_write_data = held;
    end
  end

  // read captures: READ takes the raw word at T3 or T7 and SCRUB_READ the corrected data at T4
  // or T8, each with its field from the target of the same stage; the boundary result is at T3
  logic level3_capture [2:4];
  logic level4_capture [2:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 2; t <= 4; t++) begin
        level3_capture[t] <= 1'b0;
      end
      for (int t = 2; t <= 8; t++) begin
        level4_capture[t] <= 1'b0;
      end
    end else begin
      level3_capture[2] <= (kind_level3 & is_read) | (scrub_level3 & is_scrub_read);
      for (int t = 3; t <= 4; t++) begin
        level3_capture[t] <= level3_capture[t-1];
      end
      level4_capture[2] <= (kind_level4 & is_read) | (scrub_level4 & is_scrub_read);
      for (int t = 3; t <= 8; t++) begin
        level4_capture[t] <= level4_capture[t-1];
      end
    end
  end

  logic       level3_scrub_t3;
  logic       level3_scrub_t4;
  logic       level4_scrub_t7;
  logic       level4_scrub_t8;
  logic [1:0] level3_field_t3;
  logic [1:0] level3_field_t4;
  logic [1:0] level4_field_t7;
  logic [1:0] level4_field_t8;

  assign level3_scrub_t3 = bus_op[3] == MT_SCRUB_READ;
  assign level3_scrub_t4 = bus_op[4] == MT_SCRUB_READ;
  assign level4_scrub_t7 = bus_op[7] == MT_SCRUB_READ;
  assign level4_scrub_t8 = bus_op[8] == MT_SCRUB_READ;
  assign level3_field_t3 = bus_target[3][1:0];
  assign level3_field_t4 = bus_target[4][1:0];
  assign level4_field_t7 = bus_target[7][1:0];
  assign level4_field_t8 = bus_target[8][1:0];

  // one-hot source selection, so that the capture is a plain AND-OR
  logic [FIELDS-1:0] take_level3_raw;
  logic [FIELDS-1:0] take_level3_data;
  logic [FIELDS-1:0] take_level4_raw;
  logic [FIELDS-1:0] take_level4_data;
  logic [FIELDS-1:0] level3_status;
  logic [FIELDS-1:0] level4_status;

  for (genvar f = 0; f < FIELDS; f++) begin : g_take
    assign take_level3_raw[f] = level3_capture[3] & ~level3_scrub_t3 & (level3_field_t3 == 2'(f));
    assign take_level3_data[f] = level3_capture[4] & level3_scrub_t4 & (level3_field_t4 == 2'(f));
    assign take_level4_raw[f] = level4_capture[7] & ~level4_scrub_t7 & (level4_field_t7 == 2'(f));
    assign take_level4_data[f] = level4_capture[8] & level4_scrub_t8 & (level4_field_t8 == 2'(f));
    assign level3_status[f] = level3_capture[4] & (level3_field_t4 == 2'(f));
    assign level4_status[f] = level4_capture[8] & (level4_field_t8 == 2'(f));
  end

  assign capture = boundary_result_valid | (|take_level3_raw) | (|take_level3_data) | (|take_level4_raw)
                 | (|take_level4_data);

  // A scrub leaves only the corrected data in staging; its write-back encodes it again.
  always_comb begin
    capture_word = (32*STAGING_BEATS)'(boundary_result_code) & {32*STAGING_BEATS{boundary_result_valid}};
    for (int f = 0; f < FIELDS; f++) begin
      capture_word = capture_word
                   | ((32*STAGING_BEATS)'(level3_word_t3[f]) & {32*STAGING_BEATS{take_level3_raw[f]}})
                   | ((32*STAGING_BEATS)'(level3_data_t4[f]) & {32*STAGING_BEATS{take_level3_data[f]}})
                   | ((32*STAGING_BEATS)'(level4_word_t7[f]) & {32*STAGING_BEATS{take_level4_raw[f]}})
                   | ((32*STAGING_BEATS)'(level4_data_t8[f]) & {32*STAGING_BEATS{take_level4_data[f]}});
    end
  end

  // A scrub write-back writes only what the scrub read just before it armed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (level3_capture[4]) begin
      armed <= level3_scrub_t4 & (|(level3_status & level3_corrected_t4));
    end else if (level4_capture[8]) begin
      armed <= level4_scrub_t8 & (|(level4_status & level4_corrected_t8));
    end else if (is_scrub_read || is_scrub_write || top_load || boundary_read_valid) begin
      armed <= 1'b0;
    end
  end

  // BIST compare, one cycle after capture
  logic [31:0] bist_result;
  logic [2:0]  return_select [10:17];

  acl_top_bist u_bist (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (is_bist_reset),
    .level3_compare  (bus_valid[3] & (bus_op[3] == MT_BIST_READ) & (bus_address[3] < 8'd64)),
    .level3_expected (bus_bist_value[3]),
    .level3_address  (bus_address[3][5:0]),
    .level3_word     (level3_word_t3),
    .level4_compare  (bus_valid[7] & (bus_op[7] == MT_BIST_READ) & (bus_address[7] < 8'd64)),
    .level4_expected (bus_bist_value[7]),
    .level4_address  (bus_address[7][5:0]),
    .level4_word     (level4_word_t7),
    .select          (return_select[17]),
    .result          (bist_result)
  );

  // return information, taken from the operation pipeline at T9 and carried to T17
  logic return_status [10:17];
  logic return_data [10:17];
  logic return_unload [10:17];
  logic return_bist [10:17];
  logic return_ce [4:17];
  logic return_ue [4:17];
  logic status_t9;
  logic data_t9;

  assign status_t9 = (bus_op[9] == MT_READ) | (bus_op[9] == MT_SCRUB_READ);
  assign data_t9 = (bus_op[9] == MT_UNLOAD) | (bus_op[9] == MT_BIST_UNLOAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 10; t <= 17; t++) begin
        return_status[t] <= 1'b0;
        return_data[t] <= 1'b0;
        return_unload[t] <= 1'b0;
        return_bist[t] <= 1'b0;
      end
    end else begin
      return_status[10] <= bus_valid[9] & status_t9;
      return_data[10] <= bus_valid[9] & data_t9;
      return_unload[10] <= bus_valid[9] & bus_top_data[9] & (bus_op[9] == MT_UNLOAD);
      return_bist[10] <= bus_valid[9] & bus_top_data[9] & (bus_op[9] == MT_BIST_UNLOAD);
      for (int t = 11; t <= 17; t++) begin
        return_status[t] <= return_status[t-1];
        return_data[t] <= return_data[t-1];
        return_unload[t] <= return_unload[t-1];
        return_bist[t] <= return_bist[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_select[10] <= 3'(bus_target[9]);
    for (int t = 11; t <= 17; t++) begin
      return_select[t] <= return_select[t-1];
    end
  end

  // read status joins one stage after the word is decoded: boundary at T4, level 3 at T5, level 4 at T9
  logic return_ce_in [5:17];
  logic return_ue_in [5:17];

  always_comb begin
    for (int t = 5; t <= 17; t++) begin
      return_ce_in[t] = 1'b0;
      return_ue_in[t] = 1'b0;
    end
    return_ce_in[5] = |(level3_status & level3_corrected_t4);
    return_ue_in[5] = |(level3_status & level3_uncorrectable_t4);
    return_ce_in[9] = |(level4_status & level4_corrected_t8);
    return_ue_in[9] = |(level4_status & level4_uncorrectable_t8);
  end

  always_ff @(posedge clk) begin
    return_ce[4] <= boundary_result_valid & boundary_result_corrected;
    return_ue[4] <= boundary_result_valid & boundary_result_uncorrectable;
    for (int t = 5; t <= 17; t++) begin
      return_ce[t] <= return_ce[t-1] | return_ce_in[t];
      return_ue[t] <= return_ue[t-1] | return_ue_in[t];
    end
  end

  // T18 return flops
  logic [31:0] unload_word;
  logic [31:0] top_word;

  always_comb begin
    unload_word = '0;
    for (int b = 0; b < STAGING_BEATS; b++) begin
      if (return_select[17] == 3'(b)) begin
        unload_word = staging[32*b +: 32];
      end
    end
  end

  assign top_word = ({32{return_unload[17]}} & unload_word) | ({32{return_bist[17]}} & bist_result);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_status_valid <= 1'b0;
      ret_data_valid <= 1'b0;
    end else begin
      ret_status_valid <= return_status[17];
      ret_data_valid <= return_data[17];
    end
  end

  always_ff @(posedge clk) begin
    ret_ce <= {SLICES+1{return_status[17]}} & {return_ce[17], return_ce_t17};
    ret_ue <= {SLICES+1{return_status[17]}} & {return_ue[17], return_ue_t17};
    ret_data <= {32{return_data[17]}} & (return_data_t17 | top_word);
  end

endmodule
