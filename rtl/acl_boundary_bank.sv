// Flop boundaries of one search field, levels 1 and 2.
// Fifteen SEC-DED codewords, each behind its own clock gate, are compared with the key's field
// value and checked for a non-zero syndrome or parity error in every cycle. A maintenance write
// is decoded at T1 and lands from the T2 operation flops at the end of T2, and the two keys
// compared before it lands take the written value instead. One register, picked by the checker's
// registered index, goes to the checker, whose repair comes back from its own flops.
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

  // maintenance write decoded at T1, for the first key after the slot
  input  logic [FLOP_BOUNDARIES-1:0] write_hit_t1,
  input  logic                       write_raw_t1,
  input  logic                       write_zero_t1,

  // maintenance write from the T2 flops, landing at the end of T2
  input  logic                       write_valid,
  input  logic [3:0]                 write_index,
  input  logic                       write_raw,
  input  logic                       write_zero,

  // staging codeword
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
  logic [CODE_BITS-1:0] encoded_code;

  acl_secded_enc #(
    .DATA_BITS (WIDTH)
  ) u_write_encoder (
    .data (staging_code[WIDTH-1:0]),
    .code (encoded_code)
  );

  // A zero codeword holds boundary 0, which every value passes; raw and encoded words share their data bits.
  logic staging_less_equal;
  logic raw_mismatch;

  assign staging_less_equal = staging_code[WIDTH-1:0] <= value;
  assign raw_mismatch = encoded_code[CODE_BITS-1:WIDTH] != staging_code[CODE_BITS-1:WIDTH];

  // register input: the write, or else the repair
  logic [CODE_BITS-1:0] write_code;
  logic [CODE_BITS-1:0] next_code;

  always_comb begin
    if (write_zero) begin
      write_code = '0;
    end else if (write_raw) begin
      write_code = staging_code;
    end else begin
      write_code = encoded_code;
    end
  end

  // The checker drops a repair in a cycle with a write to this field, so one flag selects.
  assign next_code = write_valid ? write_code : repair_code;

  // registers
  logic [CODE_BITS-1:0]       stored [FLOP_BOUNDARIES];
  logic [FLOP_BOUNDARIES-1:0] register_error;

  for (genvar i = 0; i < FLOP_BOUNDARIES; i++) begin : g_register
    logic                 write_strobe;
    logic                 enable;
    logic                 gated_clk;
    logic [CODE_BITS-1:0] code;
    logic [CODE_BITS-1:0] recoded;
    logic                 bypass;
    logic                 bypass_zero;
    logic                 bypass_raw;

    assign write_strobe = write_valid & (write_index == 4'(i));
    assign enable = write_strobe | (repair & (repair_index == 4'(i)));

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

    // written value, for the keys compared in the slot's T1 and T2 cycles
    assign bypass = write_hit_t1[i] | write_strobe;
    assign bypass_zero = write_hit_t1[i] ? write_zero_t1 : write_zero;
    assign bypass_raw = write_hit_t1[i] ? write_raw_t1 : write_raw;

    assign less_equal[i] = bypass ? (bypass_zero | staging_less_equal) : (code[WIDTH-1:0] <= value);
    assign register_error[i] = bypass ? (bypass_raw & raw_mismatch) : (recoded != code);
  end

  assign error = |register_error;

  // checker and READ selection, from the checker's flops
  always_comb begin
    read_code = '0;
    for (int i = 0; i < FLOP_BOUNDARIES; i++) begin
      read_code = read_code | (stored[i] & {CODE_BITS{read_index == 4'(i)}});
    end
  end

endmodule
