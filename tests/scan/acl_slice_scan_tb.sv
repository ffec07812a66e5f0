// Scan shift of the slice netlist: test mode, shift enabled, functional inputs held low
module acl_slice_scan_tb;

  logic clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  acl_slice u_slice (
    .clk         (clk),
    .rst_n       (1'b1),
    .lk_valid    (1'b0),
    .lk_interval (32'd0),
    .lk_word_en  (2'd0),
    .rs_valid    (),
    .rs_hit      (),
    .rs_index    (),
    .rs_error    (),
    .mt_valid    (1'b0),
    .mt_op       (4'd0),
    .mt_select   (1'b0),
    .mt_macro    (3'd0),
    .mt_addr     (8'd0),
    .mt_data     (32'd0),
    .mt_beat     (2'd0),
    .mt_rvalid   (),
    .mt_rdata    (),
    .mt_rce      (),
    .mt_rue      (),
    .test_mode   (1'b1),
    .mbist_mode  (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shift_checker #(.CHAINS(8)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
