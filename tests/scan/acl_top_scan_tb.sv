// Scan shift and capture of the flat top, its own netlist with the four slice netlists. pclk
// runs at its own rate, so an APB register that missed the test clock mux would break its chain.
module acl_top_scan_tb;

  logic clk;
  logic pclk;
  logic scan_en;
  logic shift_done;
  logic [43:0] shift_scan_in;
  logic [43:0] capture_scan_in;
  logic [43:0] scan_in;
  logic [43:0] scan_out;

  // 100 MHz shift clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #6.5 pclk = ~pclk;
  end

  acl_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .key_valid   (1'b0),
    .key_data    (104'd0),
    .key_tag     (12'd0),
    .res_valid   (),
    .res_hit     (),
    .res_index   (),
    .res_tag     (),
    .res_error   (),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .test_mode   (1'b1),
    .mbist_mode  (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // the shift check first, then the capture check
  assign scan_in = shift_done ? capture_scan_in : shift_scan_in;

  scan_shift_checker #(.CHAINS(44)) u_shift (
    .clk      (clk),
    .scan_in  (shift_scan_in),
    .scan_out (scan_out),
    .done     (shift_done)
  );

  scan_capture_checker #(.CHAINS(44)) u_capture (
    .clk      (clk),
    .start    (shift_done),
    .scan_en  (scan_en),
    .scan_in  (capture_scan_in),
    .scan_out (scan_out)
  );

endmodule
