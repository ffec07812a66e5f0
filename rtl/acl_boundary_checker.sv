// Boundary checker and boundary READ path.
// The checker visits the 60 flop boundaries in turn, one a cycle, and a boundary READ at T1 takes
// the same path in its place. The selected field and index are registered, the register is read in
// the next cycle in the layout of a 32-bit field, where a narrow codeword is still a codeword, and
// one shared decoder checks it a cycle later. A single error is written back from flops one cycle
// after that, unless a maintenance write to the same register lands in between or a write to the
// same field lands in that cycle, so that a write always wins.
module acl_boundary_checker
  import acl_pkg::*;
#(
  parameter int CODE_BITS = BOUNDARY_BITS + check_bits(BOUNDARY_BITS)
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // boundary READ at T1
  input  logic                             read_valid,
  input  logic [1:0]                       read_field,
  input  logic [3:0]                       read_index,

  // boundary writes: decoded at T1, and from the T2 flops landing at the end of T2
  input  logic [FIELDS-1:0]                write_field_t1,
  input  logic [FIELDS-1:0]                write_field_t2,
  input  logic [3:0]                       write_index_t2,

  // bank selection, codewords in the 32-bit layout
  output logic [3:0]                       select_index,
  input  logic [FIELDS-1:0][CODE_BITS-1:0] selected_code,

  // repair, codeword in the 32-bit layout
  output logic [FIELDS-1:0]                repair,
  output logic [3:0]                       repair_index,
  output logic [CODE_BITS-1:0]             repair_code,

  // READ result at T3, for the T4 flops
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field <= '0;
      index <= '0;
    end else if (!read_valid) begin
      if (index == 4'(FLOP_BOUNDARIES - 1)) begin
        index <= '0;
        field <= field + 2'd1;
      end else begin
        index <= index + 4'd1;
      end
    end
  end

  // selection flops
  logic       select_visit;
  logic       select_read;
  logic [1:0] select_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_visit <= 1'b0;
      select_read <= 1'b0;
    end else begin
      select_visit <= ~read_valid;
      select_read <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_field <= read_valid ? read_field : field;
    select_index <= read_valid ? read_index : index;
  end

  // read cycle: the selected register in the 32-bit layout
  logic                 visit_q;
  logic                 read_q;
  logic                 overwritten_q;
  logic [1:0]           field_q;
  logic [3:0]           index_q;
  logic [CODE_BITS-1:0] code_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      visit_q <= select_visit;
      read_q <= select_read;
    end
  end

  always_ff @(posedge clk) begin
    field_q <= select_field;
    index_q <= select_index;
    code_q <= selected_code[select_field];
    overwritten_q <= write_field_t2[select_field] & (write_index_t2 == select_index);
  end

  // decode cycle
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

  logic [CODE_BITS-1:0] padding [FIELDS];

  for (genvar f = 0; f < FIELDS; f++) begin : g_padding
    assign padding[f] = padding_mask(field_width(f));
  end

  logic [CODE_BITS-1:0] fixed;
  logic                 corrected;
  logic                 uncorrectable;
  logic                 single;
  logic                 double;
  logic                 overwritten;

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

  // The repair is dropped when a write to this register lands at the end of the read or decode
  // cycle, or when a write to any register of the field lands with it, since both share one input.
  assign overwritten = overwritten_q
                     | (write_field_t2[field_q] & (write_index_t2 == index_q))
                     | write_field_t1[field_q];

  assign read_result_valid = read_q;
  assign read_result_field = field_q;
  assign read_result_code = code_q;
  assign read_result_corrected = single;
  assign read_result_uncorrectable = double;

  // repair flops
  logic       repair_valid;
  logic [1:0] repair_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_valid <= 1'b0;
      chk_ue <= 1'b0;
    end else begin
      repair_valid <= visit_q & single & ~overwritten;
      chk_ue <= visit_q & double;
    end
  end

  always_ff @(posedge clk) begin
    repair_field <= field_q;
    repair_index <= index_q;
    repair_code <= fixed;
  end

  for (genvar f = 0; f < FIELDS; f++) begin : g_repair
    assign repair[f] = repair_valid & (repair_field == 2'(f));
  end

  assign chk_ce = repair_valid;
  assign chk_field = repair_field;
  assign chk_index = repair_index;

endmodule
