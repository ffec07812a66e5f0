// BIST compare and per-macro log: sticky fail flag and first failing address
module acl_slice_bist_log #(
  parameter int MACROS = 8,
  parameter int CODE_BITS = 128
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             compare,
  input  logic                             clear,
  input  logic                             expected,
  input  logic [7:0]                       address,
  input  logic [MACROS-1:0][CODE_BITS-1:0] read_word,
  output logic [MACROS-1:0]                 fail,
  output logic [MACROS-1:0][7:0]            first_address
);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic       mismatch;
    logic       record;
    logic       log_clk;
    logic       failed;
    logic [7:0] failing_address;

    assign mismatch = |(read_word[m] ^ {CODE_BITS{expected}});
    assign record = compare & mismatch & ~failed;

    // the gate also opens in reset so that the synchronous reset reaches the flag
    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | clear | record),
      .test_enable (scan_en),
      .gated_clk   (log_clk)
    );

    // the address is not cleared, because it is read only together with a set flag
    always_ff @(posedge log_clk) begin
      if (!rst_n || clear) begin
        failed <= 1'b0;
      end else begin
        failed <= 1'b1;
      end
      failing_address <= address;
    end

    assign fail[m] = failed;
    assign first_address[m] = failing_address;
  end

endmodule
