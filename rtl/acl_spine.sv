// Spine transport between the search region and the slices.
// The T10 stage sends the lookup, the maintenance bus and the pipelined core reset east to the
// slice pins, and a slice LOAD beat joins the bus there straight from the op flops. Tag, valid
// and the top's error bit travel beside the slices in the top's own flops, and the T17 stage
// registers the slice results and the return bus merged across slices.
module acl_spine
  import acl_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // lookup at T9
  input  logic                                       valid_t9,
  input  logic                                       error_t9,
  input  logic [TAG_BITS-1:0]                        tag_t9,
  input  logic [FIELDS*INTERVAL_BITS-1:0]            interval_t9,
  input  logic [SLICES*WORDS_PER_SLICE-1:0]          word_enable_t9,

  // maintenance bus at T9
  input  logic                                       bus_valid_t9,
  input  logic [3:0]                                 bus_op_t9,
  input  logic [SLICES-1:0]                          bus_select_t9,
  input  logic [MACRO_SEL_BITS-1:0]                  bus_macro_t9,
  input  logic [7:0]                                 bus_address_t9,
  input  logic                                       bus_bist_value_t9,
  input  logic [1:0]                                 bus_beat_t9,

  // slice LOAD beat from the op flops
  input  logic                                       load_valid,
  input  logic [SLICES-1:0]                          load_select,
  input  logic [31:0]                                load_data,
  input  logic [1:0]                                 load_beat,

  // slice pins, T10 out and T16 in
  output logic                                       slice_rst_n,
  output logic                                       lk_valid,
  output logic [FIELDS*INTERVAL_BITS-1:0]            lk_interval,
  output logic [SLICES-1:0][WORDS_PER_SLICE-1:0]     lk_word_en,
  output logic                                       mt_valid,
  output logic [3:0]                                 mt_op,
  output logic [SLICES-1:0]                          mt_select,
  output logic [MACRO_SEL_BITS-1:0]                  mt_macro,
  output logic [7:0]                                 mt_addr,
  output logic [31:0]                                mt_data,
  output logic [1:0]                                 mt_beat,
  input  logic [SLICES-1:0]                          rs_valid,
  input  logic [SLICES-1:0]                          rs_hit,
  input  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]    rs_index,
  input  logic [SLICES-1:0]                          rs_error,
  input  logic [SLICES-1:0]                          mt_rvalid,
  input  logic [SLICES-1:0][31:0]                    mt_rdata,
  input  logic [SLICES-1:0]                          mt_rce,
  input  logic [SLICES-1:0]                          mt_rue,

  // T17 to the result merge
  output logic                                       valid_t17,
  output logic                                       error_t17,
  output logic [TAG_BITS-1:0]                        tag_t17,
  output logic [SLICES-1:0]                          hit_t17,
  output logic [SLICES-1:0][SLICE_INDEX_BITS-1:0]    index_t17,
  output logic [SLICES-1:0]                          slice_error_t17,

  // T17 returns, westward
  output logic [31:0]                                return_data_t17,
  output logic [SLICES-1:0]                          return_ce_t17,
  output logic [SLICES-1:0]                          return_ue_t17
);

  // pipelined core reset
  logic reset_west_n;
  logic reset_east_n;

  always_ff @(posedge clk) begin
    reset_west_n <= rst_n;
    reset_east_n <= reset_west_n;
  end

  assign slice_rst_n = reset_east_n;

  // T10 east stage; an operation from the pipeline wins over a LOAD beat
  logic load_only;

  assign load_only = load_valid & ~bus_valid_t9;

  always_ff @(posedge clk) begin
    if (!reset_east_n) begin
      lk_valid <= 1'b0;
      mt_valid <= 1'b0;
    end else begin
      lk_valid <= valid_t9;
      mt_valid <= bus_valid_t9 | load_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk_interval <= interval_t9;
    lk_word_en <= word_enable_t9;
    mt_op <= load_only ? MT_LOAD : bus_op_t9;
    mt_select <= load_only ? load_select : bus_select_t9;
    mt_macro <= bus_macro_t9;
    mt_addr <= bus_address_t9;
    mt_data <= load_only ? load_data : 32'(bus_bist_value_t9);
    mt_beat <= load_only ? load_beat : bus_beat_t9;
  end

  // The sequencer sends a LOAD only into an empty pipeline, so the two never meet here.
  always_ff @(posedge clk) begin
    if (rst_n && reset_east_n) begin
      assert (!(load_valid && bus_valid_t9));
    end
  end

  // tag, valid and error beside the slices, T10 to T17
  logic                valid [10:17];
  logic                error [10:17];
  logic [TAG_BITS-1:0] tag [10:17];

  always_ff @(posedge clk) begin
    if (!reset_east_n) begin
      for (int t = 10; t <= 17; t++) begin
        valid[t] <= 1'b0;
      end
    end else begin
      valid[10] <= valid_t9;
      for (int t = 11; t <= 17; t++) begin
        valid[t] <= valid[t-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    error[10] <= error_t9;
    tag[10] <= tag_t9;
    for (int t = 11; t <= 17; t++) begin
      error[t] <= error[t-1];
      tag[t] <= tag[t-1];
    end
  end

  assign valid_t17 = valid[17];
  assign error_t17 = error[17];
  assign tag_t17 = tag[17];

  // T17 slice results
  always_ff @(posedge clk) begin
    hit_t17 <= rs_valid & rs_hit;
    index_t17 <= rs_index;
    slice_error_t17 <= rs_valid & rs_error;
  end

  // T17 return merge, only one slice answers a data beat
  logic [31:0] merged_data;

  always_comb begin
    merged_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | ({32{mt_rvalid[s]}} & mt_rdata[s]);
    end
  end

  always_ff @(posedge clk) begin
    return_data_t17 <= merged_data;
    return_ce_t17 <= mt_rvalid & mt_rce;
    return_ue_t17 <= mt_rvalid & mt_rue;
  end

endmodule
