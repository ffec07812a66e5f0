// Tannate-ACL top level: search region, control, spine, four slices and the result merge
module acl_top
  import acl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // keys
  input  logic                         key_valid,
  input  logic [KEY_BITS-1:0]          key_data,
  input  logic [TAG_BITS-1:0]          key_tag,

  // results
  output logic                         res_valid,
  output logic                         res_hit,
  output logic [RESULT_INDEX_BITS-1:0] res_index,
  output logic [TAG_BITS-1:0]          res_tag,
  output logic                         res_error,

  // APB3
  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [11:0]                  apb_paddr,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,
  output logic                         irq,

  // test
  input  logic                         test_mode,
  input  logic                         mbist_mode,
  input  logic                         scan_en,
  // The top's own chains are stitched by the flow, which drives scan_out[TOP_CHAINS-1:0].
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0]        scan_out
);

  localparam int BOUNDARY_CODE_BITS = BOUNDARY_BITS + check_bits(BOUNDARY_BITS);

  // clocks and resets
  logic apb_clk;
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_core_in_apb_n;
  logic rst_apb_in_core_n;

  acl_clock_mux u_apb_clock_mux (
    .functional_clk (pclk),
    .test_clk       (clk),
    .test_mode      (test_mode),
    .clk_out        (apb_clk)
  );

  acl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  acl_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  acl_reset_sync u_core_reset_in_apb (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_in_apb_n)
  );

  acl_reset_sync u_apb_reset_in_core (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_in_core_n)
  );

  // control
  logic                      slot_free;
  logic                      op_valid;
  logic [3:0]                op_code;
  logic [1:0]                op_kind;
  logic [1:0]                op_field;
  logic [SLICES-1:0]         op_slice_sel;
  logic [MACRO_SEL_BITS-1:0] op_macro;
  logic [7:0]                op_addr;
  logic [31:0]               op_data;
  logic [2:0]                op_beat;
  logic                      ret_status_valid;
  logic [SLICES:0]           ret_ce;
  logic [SLICES:0]           ret_ue;
  logic                      ret_data_valid;
  logic [31:0]               ret_data;
  logic                      chk_ce;
  logic                      chk_ue;
  logic [1:0]                chk_field;
  logic [3:0]                chk_index;

  acl_control u_control (
    .clk               (clk),
    .apb_clk           (apb_clk),
    .rst_core_n        (rst_core_n),
    .rst_apb_n         (rst_apb_n),
    .rst_core_in_apb_n (rst_core_in_apb_n),
    .rst_apb_in_core_n (rst_apb_in_core_n),
    .test_mode         (test_mode),
    .mbist_mode        (mbist_mode),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .irq               (irq),
    .slot_free         (slot_free),
    .op_valid          (op_valid),
    .op_code           (op_code),
    .op_kind           (op_kind),
    .op_field          (op_field),
    .op_slice_sel      (op_slice_sel),
    .op_macro          (op_macro),
    .op_addr           (op_addr),
    .op_data           (op_data),
    .op_beat           (op_beat),
    .ret_status_valid  (ret_status_valid),
    .ret_ce            (ret_ce),
    .ret_ue            (ret_ue),
    .ret_data_valid    (ret_data_valid),
    .ret_data          (ret_data),
    .chk_ce            (chk_ce),
    .chk_ue            (chk_ue),
    .chk_field         (chk_field),
    .chk_index         (chk_index)
  );

  // search
  logic [FIELDS-1:0][FLOP_BOUNDARIES-1:0]    boundary_hit_t1;
  logic [FIELDS-1:0]                         boundary_write_t1;
  logic                                      boundary_raw_t1;
  logic                                      boundary_zero_t1;
  logic                                      boundary_read_valid;
  logic [1:0]                                boundary_read_field;
  logic [3:0]                                boundary_read_index;
  logic [FIELDS-1:0]                         boundary_write;
  logic                                      boundary_raw;
  logic                                      boundary_zero;
  logic [3:0]                                boundary_index;
  logic [BOUNDARY_CODE_BITS-1:0]             boundary_staging;
  logic                                      boundary_result_valid;
  logic [BOUNDARY_CODE_BITS-1:0]             boundary_result_code;
  logic                                      boundary_result_corrected;
  logic                                      boundary_result_uncorrectable;
  logic [FIELDS-1:0]                         level3_ce;
  logic [FIELDS-1:0]                         level3_we;
  logic [5:0]                                level3_address;
  logic [L3_CODE_BITS-1:0]                   level3_write_data;
  logic [FIELDS-1:0][L3_CODE_BITS-1:0]       level3_word_t3;
  logic [FIELDS-1:0][L3_DATA_BITS-1:0]       level3_data_t4;
  logic [FIELDS-1:0]                         level3_corrected_t4;
  logic [FIELDS-1:0]                         level3_uncorrectable_t4;
  logic [FIELDS-1:0]                         level4_ce;
  logic [FIELDS-1:0]                         level4_we;
  logic [5:0]                                level4_address;
  logic [L4_CODE_BITS-1:0]                   level4_write_data;
  logic [FIELDS-1:0][L4_CODE_BITS-1:0]       level4_word_t7;
  logic [FIELDS-1:0][L4_DATA_BITS-1:0]       level4_data_t8;
  logic [FIELDS-1:0]                         level4_corrected_t8;
  logic [FIELDS-1:0]                         level4_uncorrectable_t8;
  logic                                      valid_t9;
  logic                                      error_t9;
  logic [TAG_BITS-1:0]                       tag_t9;
  logic [FIELDS*INTERVAL_BITS-1:0]           interval_t9;
  logic [SLICES*WORDS_PER_SLICE-1:0]         word_enable_t9;

  acl_search u_search (
    .clk                           (clk),
    .rst_n                         (rst_core_n),
    .scan_en                       (scan_en),
    .mbist_mode                    (mbist_mode),
    .key_valid                     (key_valid),
    .key_data                      (key_data),
    .key_tag                       (key_tag),
    .slot_free                     (slot_free),
    .boundary_hit_t1               (boundary_hit_t1),
    .boundary_write_t1             (boundary_write_t1),
    .boundary_raw_t1               (boundary_raw_t1),
    .boundary_zero_t1              (boundary_zero_t1),
    .boundary_read_valid           (boundary_read_valid),
    .boundary_read_field           (boundary_read_field),
    .boundary_read_index           (boundary_read_index),
    .boundary_write                (boundary_write),
    .boundary_raw                  (boundary_raw),
    .boundary_zero                 (boundary_zero),
    .boundary_index                (boundary_index),
    .boundary_staging              (boundary_staging),
    .boundary_result_valid         (boundary_result_valid),
    .boundary_result_code          (boundary_result_code),
    .boundary_result_corrected     (boundary_result_corrected),
    .boundary_result_uncorrectable (boundary_result_uncorrectable),
    .level3_ce                     (level3_ce),
    .level3_we                     (level3_we),
    .level3_address                (level3_address),
    .level3_write_data             (level3_write_data),
    .level3_word_t3                (level3_word_t3),
    .level3_data_t4                (level3_data_t4),
    .level3_corrected_t4           (level3_corrected_t4),
    .level3_uncorrectable_t4       (level3_uncorrectable_t4),
    .level4_ce                     (level4_ce),
    .level4_we                     (level4_we),
    .level4_address                (level4_address),
    .level4_write_data             (level4_write_data),
    .level4_word_t7                (level4_word_t7),
    .level4_data_t8                (level4_data_t8),
    .level4_corrected_t8           (level4_corrected_t8),
    .level4_uncorrectable_t8       (level4_uncorrectable_t8),
    .valid_t9                      (valid_t9),
    .error_t9                      (error_t9),
    .tag_t9                        (tag_t9),
    .interval_t9                   (interval_t9),
    .word_enable_t9                (word_enable_t9),
    .chk_ce                        (chk_ce),
    .chk_ue                        (chk_ue),
    .chk_field                     (chk_field),
    .chk_index                     (chk_index)
  );

  // top maintenance
  logic                      load_valid;
  logic [SLICES-1:0]         load_select;
  logic [31:0]               load_data;
  logic [1:0]                load_beat;
  logic                      bus_valid_t9;
  logic [3:0]                bus_op_t9;
  logic [SLICES-1:0]         bus_select_t9;
  logic [MACRO_SEL_BITS-1:0] bus_macro_t9;
  logic [7:0]                bus_address_t9;
  logic                      bus_bist_value_t9;
  logic [1:0]                bus_beat_t9;
  logic [31:0]               return_data_t17;
  logic [SLICES-1:0]         return_ce_t17;
  logic [SLICES-1:0]         return_ue_t17;

  acl_top_maint u_maint (
    .clk                           (clk),
    .rst_n                         (rst_core_n),
    .scan_en                       (scan_en),
    .op_valid                      (op_valid),
    .op_code                       (op_code),
    .op_kind                       (op_kind),
    .op_field                      (op_field),
    .op_slice_sel                  (op_slice_sel),
    .op_macro                      (op_macro),
    .op_addr                       (op_addr),
    .op_data                       (op_data),
    .op_beat                       (op_beat),
    .boundary_hit_t1               (boundary_hit_t1),
    .boundary_write_t1             (boundary_write_t1),
    .boundary_raw_t1               (boundary_raw_t1),
    .boundary_zero_t1              (boundary_zero_t1),
    .boundary_read_valid           (boundary_read_valid),
    .boundary_read_field           (boundary_read_field),
    .boundary_read_index           (boundary_read_index),
    .boundary_write                (boundary_write),
    .boundary_raw                  (boundary_raw),
    .boundary_zero                 (boundary_zero),
    .boundary_index                (boundary_index),
    .boundary_staging              (boundary_staging),
    .boundary_result_valid         (boundary_result_valid),
    .boundary_result_code          (boundary_result_code),
    .boundary_result_corrected     (boundary_result_corrected),
    .boundary_result_uncorrectable (boundary_result_uncorrectable),
    .level3_ce                     (level3_ce),
    .level3_we                     (level3_we),
    .level3_address                (level3_address),
    .level3_write_data             (level3_write_data),
    .level3_word_t3                (level3_word_t3),
    .level3_data_t4                (level3_data_t4),
    .level3_corrected_t4           (level3_corrected_t4),
    .level3_uncorrectable_t4       (level3_uncorrectable_t4),
    .level4_ce                     (level4_ce),
    .level4_we                     (level4_we),
    .level4_address                (level4_address),
    .level4_write_data             (level4_write_data),
    .level4_word_t7                (level4_word_t7),
    .level4_data_t8                (level4_data_t8),
    .level4_corrected_t8           (level4_corrected_t8),
    .level4_uncorrectable_t8       (level4_uncorrectable_t8),
    .load_valid                    (load_valid),
    .load_select                   (load_select),
    .load_data                     (load_data),
    .load_beat                     (load_beat),
    .bus_valid_t9                  (bus_valid_t9),
    .bus_op_t9                     (bus_op_t9),
    .bus_select_t9                 (bus_select_t9),
    .bus_macro_t9                  (bus_macro_t9),
    .bus_address_t9                (bus_address_t9),
    .bus_bist_value_t9             (bus_bist_value_t9),
    .bus_beat_t9                   (bus_beat_t9),
    .return_data_t17               (return_data_t17),
    .return_ce_t17                 (return_ce_t17),
    .return_ue_t17                 (return_ue_t17),
    .ret_status_valid              (ret_status_valid),
    .ret_ce                        (ret_ce),
    .ret_ue                        (ret_ue),
    .ret_data_valid                (ret_data_valid),
    .ret_data                      (ret_data)
  );

  // spine
  logic                                    slice_rst_n;
  logic                                    lk_valid;
  logic [FIELDS*INTERVAL_BITS-1:0]         lk_interval;
  logic [SLICES-1:0][WORDS_PER_SLICE-1:0]  lk_word_en;
  logic                                    mt_valid;
  logic [3:0]                              mt_op;
  logic [SLICES-1:0]                       mt_select;
  logic [MACRO_SEL_BITS-1:0]               mt_macro;
  logic [7:0]                              mt_addr;
  logic [31:0]                             mt_data;
  logic [1:0]                              mt_beat;
  logic [SLICES-1:0]                       rs_valid;
  logic [SLICES-1:0]                       rs_hit;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] rs_index;
  logic [SLICES-1:0]                       rs_error;
  logic [SLICES-1:0]                       mt_rvalid;
  logic [SLICES-1:0][31:0]                 mt_rdata;
  logic [SLICES-1:0]                       mt_rce;
  logic [SLICES-1:0]                       mt_rue;
  logic                                    valid_t17;
  logic                                    error_t17;
  logic [TAG_BITS-1:0]                     tag_t17;
  logic [SLICES-1:0]                       hit_t17;
  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] index_t17;
  logic [SLICES-1:0]                       slice_error_t17;

  acl_spine u_spine (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .valid_t9          (valid_t9),
    .error_t9          (error_t9),
    .tag_t9            (tag_t9),
    .interval_t9       (interval_t9),
    .word_enable_t9    (word_enable_t9),
    .bus_valid_t9      (bus_valid_t9),
    .bus_op_t9         (bus_op_t9),
    .bus_select_t9     (bus_select_t9),
    .bus_macro_t9      (bus_macro_t9),
    .bus_address_t9    (bus_address_t9),
    .bus_bist_value_t9 (bus_bist_value_t9),
    .bus_beat_t9       (bus_beat_t9),
    .load_valid        (load_valid),
    .load_select       (load_select),
    .load_data         (load_data),
    .load_beat         (load_beat),
    .slice_rst_n       (slice_rst_n),
    .lk_valid          (lk_valid),
    .lk_interval       (lk_interval),
    .lk_word_en        (lk_word_en),
    .mt_valid          (mt_valid),
    .mt_op             (mt_op),
    .mt_select         (mt_select),
    .mt_macro          (mt_macro),
    .mt_addr           (mt_addr),
    .mt_data           (mt_data),
    .mt_beat           (mt_beat),
    .rs_valid          (rs_valid),
    .rs_hit            (rs_hit),
    .rs_index          (rs_index),
    .rs_error          (rs_error),
    .mt_rvalid         (mt_rvalid),
    .mt_rdata          (mt_rdata),
    .mt_rce            (mt_rce),
    .mt_rue            (mt_rue),
    .valid_t17         (valid_t17),
    .error_t17         (error_t17),
    .tag_t17           (tag_t17),
    .hit_t17           (hit_t17),
    .index_t17         (index_t17),
    .slice_error_t17   (slice_error_t17),
    .return_data_t17   (return_data_t17),
    .return_ce_t17     (return_ce_t17),
    .return_ue_t17     (return_ue_t17)
  );

  // slices
  acl_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .lk_valid    (lk_valid),
    .lk_interval (lk_interval),
    .lk_word_en  (lk_word_en[0]),
    .rs_valid    (rs_valid[0]),
    .rs_hit      (rs_hit[0]),
    .rs_index    (rs_index[0]),
    .rs_error    (rs_error[0]),
    .mt_valid    (mt_valid),
    .mt_op       (mt_op),
    .mt_select   (mt_select[0]),
    .mt_macro    (mt_macro),
    .mt_addr     (mt_addr),
    .mt_data     (mt_data),
    .mt_beat     (mt_beat),
    .mt_rvalid   (mt_rvalid[0]),
    .mt_rdata    (mt_rdata[0]),
    .mt_rce      (mt_rce[0]),
    .mt_rue      (mt_rue[0]),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .lk_valid    (lk_valid),
    .lk_interval (lk_interval),
    .lk_word_en  (lk_word_en[1]),
    .rs_valid    (rs_valid[1]),
    .rs_hit      (rs_hit[1]),
    .rs_index    (rs_index[1]),
    .rs_error    (rs_error[1]),
    .mt_valid    (mt_valid),
    .mt_op       (mt_op),
    .mt_select   (mt_select[1]),
    .mt_macro    (mt_macro),
    .mt_addr     (mt_addr),
    .mt_data     (mt_data),
    .mt_beat     (mt_beat),
    .mt_rvalid   (mt_rvalid[1]),
    .mt_rdata    (mt_rdata[1]),
    .mt_rce      (mt_rce[1]),
    .mt_rue      (mt_rue[1]),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .lk_valid    (lk_valid),
    .lk_interval (lk_interval),
    .lk_word_en  (lk_word_en[2]),
    .rs_valid    (rs_valid[2]),
    .rs_hit      (rs_hit[2]),
    .rs_index    (rs_index[2]),
    .rs_error    (rs_error[2]),
    .mt_valid    (mt_valid),
    .mt_op       (mt_op),
    .mt_select   (mt_select[2]),
    .mt_macro    (mt_macro),
    .mt_addr     (mt_addr),
    .mt_data     (mt_data),
    .mt_beat     (mt_beat),
    .mt_rvalid   (mt_rvalid[2]),
    .mt_rdata    (mt_rdata[2]),
    .mt_rce      (mt_rce[2]),
    .mt_rue      (mt_rue[2]),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  acl_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .lk_valid    (lk_valid),
    .lk_interval (lk_interval),
    .lk_word_en  (lk_word_en[3]),
    .rs_valid    (rs_valid[3]),
    .rs_hit      (rs_hit[3]),
    .rs_index    (rs_index[3]),
    .rs_error    (rs_error[3]),
    .mt_valid    (mt_valid),
    .mt_op       (mt_op),
    .mt_select   (mt_select[3]),
    .mt_macro    (mt_macro),
    .mt_addr     (mt_addr),
    .mt_data     (mt_data),
    .mt_beat     (mt_beat),
    .mt_rvalid   (mt_rvalid[3]),
    .mt_rdata    (mt_rdata[3]),
    .mt_rce      (mt_rce[3]),
    .mt_rue      (mt_rue[3]),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  assign scan_out[TOP_CHAINS-1:0] = '0;

  // result
  acl_result u_result (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .valid_t17       (valid_t17),
    .error_t17       (error_t17),
    .tag_t17         (tag_t17),
    .hit_t17         (hit_t17),
    .index_t17       (index_t17),
    .slice_error_t17 (slice_error_t17),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_index       (res_index),
    .res_tag         (res_tag),
    .res_error       (res_error)
  );

endmodule
