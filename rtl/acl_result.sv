// Result merge at the east edge, T18: the lowest slice that hit gives the rule number
module acl_result
  import acl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    valid_t17,
  input  logic                                    error_t17,
  input  logic [TAG_BITS-1:0]                     tag_t17,
  input  logic [SLICES-1:0]                       hit_t17,
  input  logic [SLICES-1:0][SLICE_INDEX_BITS-1:0] index_t17,
  input  logic [SLICES-1:0]                       slice_error_t17,
  output logic                                    res_valid,
  output logic                                    res_hit,
  output logic [RESULT_INDEX_BITS-1:0]            res_index,
  output logic [TAG_BITS-1:0]                     res_tag,
  output logic                                    res_error
);

  // upper index bits that no rule reaches are constant zero
  localparam int INDEX_BITS = $clog2(SLICES * RULES_PER_SLICE);

  logic                  hit;
  logic [INDEX_BITS-1:0] index;

  always_comb begin
    hit = 1'b0;
    index = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (hit_t17[s]) begin
        hit = 1'b1;
        index = INDEX_BITS'(s * RULES_PER_SLICE) + INDEX_BITS'(index_t17[s]);
      end
    end
  end

  // The core reset asserts at any phase of clk, so the result flops take it from one flop here
  // at the east edge, and all of them see it fall at the same edge. The flop holds the reset
  // active high, because as a plain copy synthesis merged it with the control unit's copy at
  // the west edge (run 066).
  logic                  result_reset;
  logic                  present;
  logic [INDEX_BITS-1:0] index_q;

  always_ff @(posedge clk) begin
    result_reset <= ~rst_n;
  end

  assign present = ~result_reset & valid_t17;

  always_ff @(posedge clk) begin
    if (result_reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= valid_t17;
    end
  end

  always_ff @(posedge clk) begin
    res_hit <= present & hit;
    index_q <= present ? index : '0;
    res_tag <= present ? tag_t17 : '0;
    res_error <= present & (error_t17 | (|slice_error_t17));
  end

  assign res_index = RESULT_INDEX_BITS'(index_q);

endmodule
