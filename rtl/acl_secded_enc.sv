// Extended Hamming encoder: codeword is {parity, check[R-1:0], data}
module acl_secded_enc #(
  parameter int DATA_BITS = 120,
  parameter int CODE_BITS = DATA_BITS + acl_pkg::check_bits(DATA_BITS)
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  localparam int HAMMING_BITS = CODE_BITS - DATA_BITS - 1;

  // Hamming position of data bit j: the j-th integer above 2 that is no power of two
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

  logic [HAMMING_BITS-1:0] check;

  for (genvar i = 0; i < HAMMING_BITS; i++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(i);
    assign check[i] = ^(data & MASK);
  end

  assign code = {^{check, data}, check, data};

endmodule
