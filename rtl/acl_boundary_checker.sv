// Boundary checker and boundary READ path.
// The checker visits the 60 flop boundaries in turn, one a cycle, and a boundary READ at T1 takes
// the same path. The selected register arrives in the layout of a 32-bit field, where a narrow
// codeword is still a codeword, and is registered and decoded in the next cycle by one shared
// decoder. A single error is then written back, unless a boundary write is at T1 in that cycle.
module acl_boundary_checker
  import acl_pkg::*;
#(
  parameter int CODE_BITS = BOUNDARY_BITS + check_bits(BOUNDARY_BITS)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // boundary operation at T1
  input  logic                             read_valid,
  input  logic [1:0]                       read_field,
  input  logic [3:0]                       read_index,
  input  logic                             write_valid,

  // bank selection, codewords in the 32-bit layout
  output logic [3:0]                       select_index,
  input  logic [FIELDS-1:0][CODE_BITS-1:0] selected_code,

  // repair, codeword in the 32-bit layout
  output logic [FIELDS-1:0]                repair,
  output logic [3:0]                       repair_index,
  output logic [CODE_BITS-1:0]             repair_code,

  // READ result at T2, for the T3 flops
  output logic                             read_result_valid,
  output logic [1:0]                       read_result_field,
  output logic [CODE_BITS-1:0]             read_result_code,
  output logic                             read_result_corrected,
  output logic                             read_result_uncorrectable,

  // checker events
  output logic                             chk_ce,
  output logic                             chk_ue,
  output logic [1:0]                       chk_field,
  output logic [3:0]                       chk_index
);

  // visit order: index, then field
  logic [1:0] field;
  logic [3:0] index;
  logic       visit;

  assign visit = ~read_valid & ~write_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field <= '0;
      index <= '0;
    end else if (visit) begin
      if (index == 4'(FLOP_BOUNDARIES - 1)) begin
        index <= '0;
        field <= field + 2'd1;
      end else begin
        index <= index + 4'd1;
      end
    end
  end

  assign select_index = read_valid ? read_index : index;

  // first cycle: the selected register in the 32-bit layout
  // bits of the 32-bit layout that a narrow field does not have
  function automatic logic [CODE_BITS-1:0] padding_mask(input int width);
    logic [CODE_BITS-1:0] mask;
    mask = '0;
    for (int b = width; b < BOUNDARY_BITS; b++) begin
      mask[b] = 1'b1;
    end
    for (int b = BOUNDARY_BITS + check_bits(width) - 1; b < CODE_BITS - 1; b++) begin
      mask[b] = 1'b1;
    end
    return mask;
  endfunction

  logic [1:0]           select_field;
  logic [CODE_BITS-1:0] padding [FIELDS];

  assign select_field = read_valid ? read_field : field;

  for (genvar f = 0; f < FIELDS; f++) begin : g_padding
    assign padding[f] = padding_mask(field_width(f));
  end

  logic                 visit_q;
  logic                 read_q;
  logic [1:0]           field_q;
  logic [3:0]           index_q;
  logic [CODE_BITS-1:0] code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      visit_q <= visit;
      read_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    field_q <= select_field;
    index_q <= select_index;
    code_q <= selected_code[select_field];
  end

  // second cycle: decode and repair
  logic [CODE_BITS-1:0] fixed;
  logic                 corrected;
  logic                 uncorrectable;
  logic                 single;
  logic                 double;

  /* verilator lint_off PINCONNECTEMPTY */
  acl_secded_dec #(
    .DATA_BITS (BOUNDARY_BITS)
  ) u_decoder (
    .code          (code_q),
    .data          (),
    .code_fixed    (fixed),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A syndrome that names a bit outside a narrow field's own codeword is no single error there.
  assign single = corrected & ~(|((fixed ^ code_q) & padding[field_q]));
  assign double = uncorrectable | (corrected & ~single);

  for (genvar f = 0; f < FIELDS; f++) begin : g_repair
    assign repair[f] = visit_q & single & ~write_valid & (field_q == 2'(f));
  end

  assign repair_index = index_q;
  assign repair_code = fixed;

  assign read_result_valid = read_q;
  assign read_result_field = field_q;
  assign read_result_code = code_q;
  assign read_result_corrected = single;
  assign read_result_uncorrectable = double;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chk_ce <= 1'b0;
      chk_ue <= 1'b0;
    end else begin
      chk_ce <= visit_q & single & ~write_valid;
      chk_ue <= visit_q & double;
    end
  end

  always_ff @(posedge clk) begin
    chk_field <= field_q;
    chk_index <= index_q;
  end

endmodule
