// Flop boundaries of one search field, levels 1 and 2.
// Fifteen SEC-DED codewords, each behind its own clock gate, are compared with the key's field
// value and checked for a non-zero syndrome or parity error in every cycle. One register, picked
// by read_index, goes to the boundary checker, which may write it back corrected.
module acl_boundary_bank
  import acl_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int CODE_BITS = WIDTH + check_bits(WIDTH)
) (
  input  logic                       clk,
  input  logic                       scan_en,

  // key field at T0
  input  logic [WIDTH-1:0]           value,

  // maintenance write at T1
  input  logic                       write_valid,
  input  logic [7:0]                 write_index,
  input  logic                       write_raw,
  input  logic                       write_zero,
  input  logic [CODE_BITS-1:0]       staging_code,

  // checker and READ
  input  logic [3:0]                 read_index,
  output logic [CODE_BITS-1:0]       read_code,
  input  logic                       repair,
  input  logic [3:0]                 repair_index,
  input  logic [CODE_BITS-1:0]       repair_code,

  // comparison and check
  output logic [FLOP_BOUNDARIES-1:0] less_equal,
  output logic                       error
);

  // write codeword
  logic [CODE_BITS-1:0] encoded;
  logic [CODE_BITS-1:0] write_code;
  logic                 write_code_error;
  logic                 write_less_equal;

  acl_secded_enc #(
    .DATA_BITS (WIDTH)
  ) u_write_encoder (
    .data (staging_code[WIDTH-1:0]),
    .code (encoded)
  );

  always_comb begin
    if (write_zero) begin
      write_code = '0;
    end else if (write_raw) begin
      write_code = staging_code;
    end else begin
      write_code = encoded;
    end
  end

  assign write_code_error = write_raw & (encoded != staging_code);
  assign write_less_equal = write_code[WIDTH-1:0] <= value;

  // checker and READ selection
  logic [CODE_BITS-1:0] stored [FLOP_BOUNDARIES];
  logic [CODE_BITS-1:0] next_code;

  always_comb begin
    read_code = '0;
    for (int i = 0; i < FLOP_BOUNDARIES; i++) begin
      read_code = read_code | (stored[i] & {CODE_BITS{read_index == 4'(i)}});
    end
  end

  // The checker repairs nothing in a cycle with a boundary write, so the two never meet.
  assign next_code = write_valid ? write_code : repair_code;

  // registers
  logic [FLOP_BOUNDARIES-1:0] register_error;

  for (genvar i = 0; i < FLOP_BOUNDARIES; i++) begin : g_register
    logic                 write_hit;
    logic                 enable;
    logic                 gated_clk;
    logic [CODE_BITS-1:0] code;
    logic [CODE_BITS-1:0] recoded;

    assign write_hit = write_valid & (write_index == 8'(i));
    assign enable = write_hit | (repair & (repair_index == 4'(i)));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      code <= next_code;
    end

    assign stored[i] = code;

    acl_secded_enc #(
      .DATA_BITS (WIDTH)
    ) u_check (
      .data (code[WIDTH-1:0]),
      .code (recoded)
    );

    // A write lands at the edge that ends its T1 cycle, too late for the key compared in that
    // cycle, which is the first key after the slot. That key takes the written value instead.
    assign less_equal[i] = write_hit ? write_less_equal : (code[WIDTH-1:0] <= value);
    assign register_error[i] = write_hit ? write_code_error : (recoded != code);
  end

  assign error = |register_error;

endmodule
