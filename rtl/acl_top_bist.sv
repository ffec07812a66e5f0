// BIST compare and log of the eight search macros, one cycle after capture
module acl_top_bist
  import acl_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               clear,

  input  logic                               level3_compare,
  input  logic                               level3_expected,
  input  logic [5:0]                         level3_address,
  input  logic [FIELDS-1:0][L3_CODE_BITS-1:0] level3_word,

  input  logic                               level4_compare,
  input  logic                               level4_expected,
  input  logic [5:0]                         level4_address,
  input  logic [FIELDS-1:0][L4_CODE_BITS-1:0] level4_word,

  // macro {level 4, field}
  input  logic [2:0]                         select,
  output logic [31:0]                        result
);

  localparam int MACROS = 2 * FIELDS;

  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] compare;
  logic [5:0]        address [MACROS];
  logic [MACROS-1:0] failed;
  logic [5:0]        first_address [MACROS];

  for (genvar f = 0; f < FIELDS; f++) begin : g_field
    assign mismatch[f] = level3_expected ? ~&level3_word[f] : |level3_word[f];
    assign mismatch[FIELDS + f] = level4_expected ? ~&level4_word[f] : |level4_word[f];
    assign compare[f] = level3_compare;
    assign compare[FIELDS + f] = level4_compare;
    assign address[f] = level3_address;
    assign address[FIELDS + f] = level4_address;
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic       record;
    logic       fail;
    logic [5:0] fail_address;

    assign record = compare[m] & mismatch[m] & ~fail;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        fail <= 1'b0;
      end else if (record) begin
        fail <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (record) begin
        fail_address <= address[m];
      end
    end

    assign failed[m] = fail;
    assign first_address[m] = fail_address;
  end

  assign result = failed[select] ? {23'b0, 1'b1, 2'b00, first_address[select]} : '0;

endmodule
