// Scan shift and capture of the slice netlist in test mode. The functional inputs hold fixed
// values, rst_n included, which the pin flops take at the capture edge.
module acl_slice_scan_tb;

  logic clk;
  logic scan_en;
  logic shift_done;
  logic [7:0] shift_scan_in;
  logic [7:0] capture_scan_in;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  acl_slice u_slice (
    .clk         (clk),
    .rst_n       (1'b0),
    .lk_valid    (1'b0),
    .lk_interval (32'h6c93_a5f0),
    .lk_word_en  (2'b10),
    .rs_valid    (),
    .rs_hit      (),
    .rs_index    (),
    .rs_error    (),
    .mt_valid    (1'b0),
    .mt_op       (4'b1110),
    .mt_select   (1'b0),
    .mt_macro    (3'd6),
    .mt_addr     (8'h9a),
    .mt_data     (32'hc5a3_0f69),
    .mt_beat     (2'b01),
    .mt_rvalid   (),
    .mt_rdata    (),
    .mt_rce      (),
    .mt_rue      (),
    .test_mode   (1'b1),
    .mbist_mode  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the shift check first, then the capture check
  assign scan_in = shift_done ? capture_scan_in : shift_scan_in;

  scan_shift_checker #(.CHAINS(8)) u_shift (
    .clk      (clk),
    .scan_in  (shift_scan_in),
    .scan_out (scan_out),
    .done     (shift_done)
  );

  scan_capture_checker #(.CHAINS(8)) u_capture (
    .clk      (clk),
    .start    (shift_done),
    .scan_en  (scan_en),
    .scan_in  (capture_scan_in),
    .scan_out (scan_out)
  );

endmodule
