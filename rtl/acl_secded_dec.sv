// Extended Hamming decoder with single-bit correction.
// A single error anywhere in the codeword is corrected in both data and code_fixed.
// A double error, or a syndrome that names no codeword bit, is flagged uncorrectable.
module acl_secded_dec #(
  parameter int DATA_BITS = 120,
  parameter int CODE_BITS = DATA_BITS + acl_pkg::check_bits(DATA_BITS)
) (
  input  logic [CODE_BITS-1:0] code,
  output logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code_fixed,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int HAMMING_BITS = CODE_BITS - DATA_BITS - 1;

  function automatic int position(input int bit_index);
    int candidate;
    int found;
    candidate = 2;
    found = -1;
    while (found < bit_index) begin
      candidate = candidate + 1;
      if ((candidate & (candidate - 1)) != 0) begin
        found = found + 1;
      end
    end
    return candidate;
  endfunction

  function automatic logic [DATA_BITS-1:0] check_mask(input int check_index);
    logic [DATA_BITS-1:0] mask;
    int place;
    for (int j = 0; j < DATA_BITS; j++) begin
      place = position(j);
      mask[j] = place[check_index];
    end
    return mask;
  endfunction

  logic [DATA_BITS-1:0]    stored_data;
  logic [HAMMING_BITS-1:0] stored_check;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;
  logic [CODE_BITS-1:0]    flip;

  assign stored_data = code[DATA_BITS-1:0];
  assign stored_check = code[CODE_BITS-2:DATA_BITS];
  assign parity_error = ^code;

  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_syndrome
    localparam logic [DATA_BITS-1:0] MASK = check_mask(i);
    assign syndrome[i] = stored_check[i] ^ (^(stored_data & MASK));
  end

  // bit to flip, one-hot, only for a single error
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_flip_data
    localparam int POSITION = position(j);
    assign flip[j] = parity_error & (syndrome == POSITION[HAMMING_BITS-1:0]);
  end

  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_flip_check
    assign flip[DATA_BITS+i] = parity_error & (syndrome == HAMMING_BITS'(1 << i));
  end

  assign flip[CODE_BITS-1] = parity_error & (syndrome == '0);

  assign code_fixed = code ^ flip;
  assign data = code_fixed[DATA_BITS-1:0];
  assign corrected = |flip;
  assign uncorrectable = (syndrome != '0) & ~(|flip);

endmodule
