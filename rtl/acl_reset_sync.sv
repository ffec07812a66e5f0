// Reset synchronizer: asserts at once, releases two edges after the pin rises.
// In test mode the pin drives the reset directly so that scan controls it.
module acl_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
