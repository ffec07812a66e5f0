// Search memory, one fakeram7_64x256 macro; only the low USED_BITS are wired
module acl_sram_64x256 #(
  parameter int USED_BITS = 137
) (
  input  logic                 clk,
  input  logic                 ce,
  input  logic                 we,
  input  logic [5:0]           addr,
  input  logic [USED_BITS-1:0] wdata,
  output logic [USED_BITS-1:0] rdata
);

  logic [255:0] macro_rdata;

  fakeram7_64x256 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   ({{(256 - USED_BITS){1'b0}}, wdata}),
    .clk     (clk),
    .ce_in   (ce)
  );

  assign rdata = macro_rdata[USED_BITS-1:0];

endmodule
