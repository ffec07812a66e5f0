// Four-state run of acl_top: after both resets no control output may be x or z
module acl_four_state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam realtime CLK_PERIOD = 0.8888;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 120.0;
  localparam int SETTLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 50;

  // pclk is offset so that no edge of the two clocks meets another within the run
  localparam realtime PCLK_PHASE = 1.3;

  // Checking starts once both reset synchronizers have seen a clock edge, because the outputs are
  // defined during the reset as well.
  localparam realtime CHECK_START = 20.0;

  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;
  localparam logic [31:0] STATUS_READY = 32'h0000_0002;

  logic         clk;
  logic         rst_n;
  logic         key_valid;
  logic [103:0] key_data;
  logic [11:0]  key_tag;
  logic         res_valid;
  logic         res_hit;
  logic [10:0]  res_index;
  logic [11:0]  res_tag;
  logic         res_error;
  logic         pclk;
  logic         presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         test_mode;
  logic         mbist_mode;
  logic         scan_en;
  logic [43:0]  scan_in;
  logic [43:0]  scan_out;

  acl_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .key_valid   (key_valid),
    .key_data    (key_data),
    .key_tag     (key_tag),
    .res_valid   (res_valid),
    .res_hit     (res_hit),
    .res_index   (res_index),
    .res_tag     (res_tag),
    .res_error   (res_error),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #PCLK_PHASE;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // With no key and no APB write, every result bit is zero (a cycle without a result), apb_pready is
  // high, apb_pslverr is low and irq stays low because IRQ_ENABLE keeps its reset value.
  localparam int OUTPUTS = 8;

  string       output_name [OUTPUTS];
  logic [11:0] output_value [OUTPUTS];
  int          unknown_edges [OUTPUTS];
  int          wrong_edges [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int          checked_edges;
  bit          checking;
  string       failed;

  initial begin
    output_name[0] = "res_valid";
    output_name[1] = "res_hit";
    output_name[2] = "res_index";
    output_name[3] = "res_tag";
    output_name[4] = "res_error";
    output_name[5] = "apb_pready";
    output_name[6] = "apb_pslverr";
    output_name[7] = "irq";
    for (int i = 0; i < OUTPUTS; i++) begin
      output_value[i] = '0;
      unknown_edges[i] = 0;
      wrong_edges[i] = 0;
    end
    output_value[5] = 12'd1;
  end

  task automatic sample(input int index, input logic [11:0] value);
    if ($isunknown(value)) begin
      if (unknown_edges[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_edges[index]++;
    end else if (value != output_value[index]) begin
      wrong_edges[index]++;
    end
  endtask

  // every clk edge
  always @(posedge clk) begin
    if (checking) begin
      checked_edges++;
      sample(0, 12'(res_valid));
      sample(1, 12'(res_hit));
      sample(2, 12'(res_index));
      sample(3, 12'(res_tag));
      sample(4, 12'(res_error));
      sample(5, 12'(apb_pready));
      sample(6, 12'(apb_pslverr));
      sample(7, 12'(irq));
    end
  end

  task automatic report_output(input int index);
    if (unknown_edges[index] > 0) begin
      $display("%-12s unknown at %0d of %0d clk edges from %0.1f ns, first at %0.1f ns", output_name[index],
               unknown_edges[index], checked_edges, CHECK_START, first_unknown[index]);
      failed = {failed, " ", output_name[index]};
    end else if (wrong_edges[index] > 0) begin
      $display("%-12s known, but not %0d at %0d of %0d clk edges from %0.1f ns", output_name[index],
               output_value[index], wrong_edges[index], checked_edges, CHECK_START);
      failed = {failed, " ", output_name[index]};
    end else begin
      $display("%-12s known and %0d at all %0d clk edges from %0.1f ns", output_name[index],
               output_value[index], checked_edges, CHECK_START);
    end
  endtask

  // APB read, driven at falling pclk edges; read data is sampled in the access phase
  task automatic apb_read(input string register_name, input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    if ($isunknown(data)) begin
      $display("%-12s %s read %h, unknown bits", "apb_prdata", register_name, data);
      failed = {failed, " apb_prdata"};
    end else if (data != wanted) begin
      $display("%-12s %s read %h, expected %h", "apb_prdata", register_name, data, wanted);
      failed = {failed, " apb_prdata"};
    end else begin
      $display("%-12s %s read %h as expected", "apb_prdata", register_name, data);
    end
  endtask

  initial begin
    key_valid = 1'b0;
    key_data = '0;
    key_tag = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    test_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    checked_edges = 0;
    checking = 1'b0;
    failed = "";

    // both resets at the minimum length
    rst_n = 1'b0;
    presetn = 1'b0;
    #CHECK_START;
    checking = 1'b1;
    #(RESET_LENGTH - CHECK_START);
    rst_n = 1'b1;
    presetn = 1'b1;

    // READY rises once the core has reported idle
    repeat (SETTLE_CYCLES) @(posedge clk);
    apb_read("STATUS", REG_STATUS, STATUS_READY);
    apb_read("IRQ_STATUS", REG_IRQ_STATUS, '0);
    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;

    for (int i = 0; i < OUTPUTS; i++) begin
      report_output(i);
    end
    if (failed.len() == 0) begin
      $display("four-state: PASS");
      $finish;
    end
    $display("four-state: FAIL%s", failed);
    $fatal(1);
  end

endmodule
