// Core reset against a CMD write at its setup and access edges, on the gate netlist of the pclk side
module acl_reset_race_tb;

  timeunit 1ps;
  timeprecision 100fs;

  import acl_pkg::*;
  import acl_control_pkg::*;

  localparam realtime PCLK_PERIOD = 10000.0;
  localparam realtime CLK_PERIOD = 888.8;
  localparam realtime DRIVE_DELAY = 2000.0;
  localparam realtime RESET_LOW = 200000.0;
  localparam int SETTLE_CYCLES = 10;
  localparam int POLL_LIMIT = 40;

  // d is how many ps rst_n falls before the edge under test, negative after it. The refusal's path
  // from rst_n took up to 190 ps in the random sets, so the sweep at S reaches further.
  localparam int FIRST_OFFSET = -60;
  localparam int LAST_OFFSET_SETUP = 400;
  localparam int LAST_OFFSET_ACCESS = 200;

  localparam int EDGE_SETUP = 0;
  localparam int EDGE_ACCESS = 1;
  localparam int COMMANDS = 3;

  localparam logic [7:0] FIRST_ADDRESS = 8'd1;
  localparam logic [7:0] TRIAL_ADDRESS = 8'd2;
  localparam logic [31:0] IRQ_ALL = 32'h7;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_READY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_FAIL = 3;

  logic                 pclk;
  logic                 clk;
  logic                 presetn;
  logic                 rst_n;
  logic                 mbist_mode;
  logic                 apb_psel;
  logic                 apb_penable;
  logic                 apb_pwrite;
  logic [11:0]          apb_paddr;
  logic [31:0]          apb_pwdata;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 irq;
  logic                 scrub_enable;
  logic                 request_toggle;
  logic [20:0]          command;
  logic [DATA_BITS-1:0] write_data;
  logic                 acknowledge_toggle;
  logic                 core_idle;
  logic [DATA_BITS-1:0] result_data;
  logic [1:0]           result_status;
  logic                 result_bist_fail;

  int set;
  int failed;
  int unjudged;
  int trials;
  int refused_count [2][COMMANDS];
  int accepted_count [2][COMMANDS];
  int failed_count [2][COMMANDS];
  int failed_first [2][COMMANDS];
  int failed_last [2][COMMANDS];

  acl_apb_pclk u_apb (
    .pclk               (pclk),
    .presetn            (presetn),
    .rst_n              (rst_n),
    .mbist_mode         (mbist_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .scrub_enable       (scrub_enable),
    .request_toggle     (request_toggle),
    .command            (command),
    .write_data         (write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_idle          (core_idle),
    .result_data        (result_data),
    .result_status      (result_status),
    .result_bist_fail   (result_bist_fail),
    .ue_toggle          (1'b0),
    .ce_toggle          (1'b0)
  );

  acl_core_model u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .request_toggle     (request_toggle),
    .command            (command_t'(command)),
    .acknowledge_toggle (acknowledge_toggle),
    .core_idle          (core_idle),
    .result_data        (result_data),
    .result_status      (result_status),
    .result_bist_fail   (result_bist_fail)
  );

  // clocks, clk starting at a phase that depends on the delay set
  initial begin
    pclk = 1'b0;
    forever begin
      #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end
  end

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("delay_set=%d", set)) begin
      set = 0;
    end
    #(123.4 + 97.3 * set);
    forever begin
      #(CLK_PERIOD / 2.0) clk = ~clk;
    end
  end

  function automatic cmd_op_e command_op(input int index);
    case (index)
      0: return CMD_READ;
      1: return CMD_WRITE;
      default: return CMD_BIST_START;
    endcase
  endfunction

  function automatic string command_name(input int index);
    case (index)
      0: return "READ";
      1: return "WRITE";
      default: return "BIST_START";
    endcase
  endfunction

  function automatic logic [31:0] command_word(input cmd_op_e op, input logic [7:0] address);
    return 32'({1'b0, address, 2'd0, 2'd0, 2'd0, 2'(KIND_LEVEL4), 4'(op)});
  endfunction

  // APB master: signals change DRIVE_DELAY after an edge, read data and pslverr are taken at the
  // access edge
  task automatic apb_access(input logic write, input logic [9:0] index, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = {index, 2'b00};
    apb_pwdata = data;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    @(posedge pclk);
    read_data = apb_prdata;
    error = apb_pslverr;
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [9:0] index, output logic [31:0] value);
    logic error;
    apb_access(1'b0, index, '0, value, error);
  endtask

  task automatic apb_write(input logic [9:0] index, input logic [31:0] value, output logic error);
    logic [31:0] unused_value;
    apb_access(1'b1, index, value, unused_value, error);
  endtask

  // poll STATUS until a bit reads the given value
  task automatic wait_status(input int bit_index, input logic value, output logic reached);
    logic [31:0] status;
    reached = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT && !reached; poll++) begin
      apb_read(REG_STATUS, status);
      reached = status[bit_index] === value;
    end
  endtask

  // one command that must be taken and finish, with the results that it must leave
  task automatic first_command(input cmd_op_e op, output string problem);
    logic        error;
    logic        reached;
    logic [31:0] status;
    logic [31:0] read_status;
    logic [31:0] read_data;
    logic [31:0] irq_status;

    problem = "";
    apb_write(REG_CMD, command_word(op, FIRST_ADDRESS), error);
    if (error !== 1'b0) begin
      problem = "the first command was refused";
      return;
    end
    wait_status(STATUS_BUSY, 1'b0, reached);
    if (!reached) begin
      problem = "time-out waiting for the first command";
      return;
    end
    apb_read(REG_IRQ_STATUS, irq_status);
    apb_read(REG_RSTATUS, read_status);
    apb_read(REG_RDATA, read_data);
    apb_read(REG_STATUS, status);
    if (irq_status[IRQ_DONE] !== 1'b1) begin
      problem = "the first command did not set DONE";
    end else if ((op == CMD_READ) &&
                 ((read_status !== 32'h1) || (read_data === '0) || (read_data !== result_data[31:0]))) begin
      problem = $sformatf("the first READ left RSTATUS %h RDATA0 %h", read_status, read_data);
    end else if ((op == CMD_BIST_START) &&
                 ((status[STATUS_BIST_DONE] !== 1'b1) || (status[STATUS_BIST_FAIL] !== 1'b1))) begin
      problem = $sformatf("the first BIST_START left STATUS %h", status);
    end
  endtask

  task automatic report_unjudged(input int edge_index, input int command_index, input int offset,
                                 input string problem);
    unjudged++;
    $display("NOT JUDGED set %0d edge %s command %s d %0d: %s", set, edge_index == EDGE_SETUP ? "S" : "E",
             command_name(command_index), offset, problem);
  endtask

  task automatic run_trial(input int edge_index, input int command_index, input int offset);
    cmd_op_e     op;
    logic        error;
    logic        reached;
    logic        pslverr;
    string       problem;
    realtime     edge_time;
    realtime     access_end;
    logic [31:0] unused_value;
    logic [31:0] irq_before;
    logic [31:0] read_status_before;
    logic [31:0] status_before;
    logic [31:0] read_data_before;
    logic [31:0] irq_after;
    logic [31:0] read_status_after;
    logic [31:0] status_after;
    logic [31:0] read_data_after;
    logic        accepted;
    logic        good;

    op = command_op(command_index);
    trials++;

    // start state: both resets long high, READY and not BUSY, IRQ_STATUS clear
    mbist_mode = op == CMD_BIST_START;
    repeat (SETTLE_CYCLES) @(posedge pclk);
    wait_status(STATUS_READY, 1'b1, reached);
    if (!reached) begin
      report_unjudged(edge_index, command_index, offset, "time-out waiting for READY before the trial");
      return;
    end
    apb_write(REG_IRQ_STATUS, IRQ_ALL, error);

    // A READ first leaves RSTATUS 01 and a nonzero RDATA0, and for the BIST case a BIST_START then
    // leaves BIST_DONE and BIST_FAIL at 1.
    first_command(CMD_READ, problem);
    if ((problem == "") && (op == CMD_BIST_START)) begin
      first_command(CMD_BIST_START, problem);
    end
    if (problem != "") begin
      report_unjudged(edge_index, command_index, offset, problem);
      return;
    end
    apb_write(REG_IRQ_STATUS, IRQ_ALL, error);
    apb_read(REG_IRQ_STATUS, irq_before);
    apb_read(REG_RSTATUS, read_status_before);
    apb_read(REG_STATUS, status_before);
    apb_read(REG_RDATA, read_data_before);
    if ((irq_before !== '0) || (status_before[STATUS_BUSY] !== 1'b0) || (status_before[STATUS_READY] !== 1'b1)) begin
      report_unjudged(edge_index, command_index, offset,
                      $sformatf("start state IRQ_STATUS %h STATUS %h", irq_before, status_before));
      return;
    end

    // The setup phase is taken at the second edge from here and the access phase at the third.
    @(posedge pclk);
    edge_time = $realtime + PCLK_PERIOD * (2 + edge_index);
    access_end = $realtime + PCLK_PERIOD * 3 + DRIVE_DELAY;
    fork
      begin
        #(edge_time - offset - $realtime);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
      end
    join_none
    apb_access(1'b1, REG_CMD, command_word(op, TRIAL_ADDRESS), unused_value, pslverr);
    if ($realtime != access_end) begin
      $display("ERROR the trial write ended at %0t, not at %0t", $realtime, access_end);
      $finish;
    end

    wait (rst_n === 1'b1);
    wait_status(STATUS_READY, 1'b1, reached);
    if (!reached) begin
      report_unjudged(edge_index, command_index, offset, "time-out waiting for READY after the reset");
      return;
    end
    apb_read(REG_IRQ_STATUS, irq_after);
    apb_read(REG_RSTATUS, read_status_after);
    apb_read(REG_STATUS, status_after);
    apb_read(REG_RDATA, read_data_after);
    // Icarus gives $isunknown of a concatenation of automatic variables as 1, so the XOR is tested.
    if ((^{pslverr, irq_after, read_status_after, status_after, read_data_after}) === 1'bx) begin
      report_unjudged(edge_index, command_index, offset,
                      $sformatf("unknown value, pslverr %b IRQ_STATUS %h RSTATUS %h STATUS %h RDATA0 %h",
                                pslverr, irq_after, read_status_after, status_after, read_data_after));
      return;
    end

    // Both endings leave BUSY and DONE low and RSTATUS and RDATA0 as they were. A refused write keeps
    // the BIST flags, and an accepted BIST_START clears them.
    accepted = pslverr == 1'b0;
    good = (status_after[STATUS_BUSY] == 1'b0) && (irq_after[IRQ_DONE] == 1'b0) &&
           (read_status_after == read_status_before) && (read_data_after == read_data_before);
    if (accepted && (op == CMD_BIST_START)) begin
      good = good && (status_after[STATUS_BIST_DONE] == 1'b0) && (status_after[STATUS_BIST_FAIL] == 1'b0);
    end else begin
      good = good && (status_after[STATUS_BIST_DONE] == status_before[STATUS_BIST_DONE]) &&
             (status_after[STATUS_BIST_FAIL] == status_before[STATUS_BIST_FAIL]);
    end

    if (accepted) begin
      accepted_count[edge_index][command_index]++;
    end else begin
      refused_count[edge_index][command_index]++;
    end
    if (!good) begin
      failed++;
      if (failed_count[edge_index][command_index] == 0) begin
        failed_first[edge_index][command_index] = offset;
      end
      failed_last[edge_index][command_index] = offset;
      failed_count[edge_index][command_index]++;
      $display("FAIL set %0d edge %s command %s d %0d pslverr %b IRQ_STATUS %h RSTATUS %h STATUS %h RDATA0 %h",
               set, edge_index == EDGE_SETUP ? "S" : "E", command_name(command_index), offset, pslverr,
               irq_after, read_status_after, status_after, read_data_after);
    end
  endtask

  initial begin
    logic missing_ending;
    string window;

    presetn = 1'b0;
    rst_n = 1'b0;
    mbist_mode = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #(RESET_LOW);
    presetn = 1'b1;
    rst_n = 1'b1;

    for (int edge_index = EDGE_SETUP; edge_index <= EDGE_ACCESS; edge_index++) begin
      for (int command_index = 0; command_index < COMMANDS; command_index++) begin
        for (int offset = FIRST_OFFSET;
             offset <= ((edge_index == EDGE_SETUP) ? LAST_OFFSET_SETUP : LAST_OFFSET_ACCESS); offset++) begin
          run_trial(edge_index, command_index, offset);
        end
      end
    end

    // A sweep around S must end both ways, or it has not crossed the refusal. Around E the refusal
    // was already taken at S, so every write there may be accepted.
    missing_ending = 1'b0;
    for (int edge_index = EDGE_SETUP; edge_index <= EDGE_ACCESS; edge_index++) begin
      for (int command_index = 0; command_index < COMMANDS; command_index++) begin
        window = "";
        if (failed_count[edge_index][command_index] != 0) begin
          window = $sformatf(", failing d %0d to %0d", failed_first[edge_index][command_index],
                             failed_last[edge_index][command_index]);
        end
        $display("reset-race: set %0d edge %s %s: %0d refused, %0d accepted, %0d failed%s", set,
                 edge_index == EDGE_SETUP ? "S" : "E", command_name(command_index),
                 refused_count[edge_index][command_index], accepted_count[edge_index][command_index],
                 failed_count[edge_index][command_index], window);
        if ((edge_index == EDGE_SETUP) && ((refused_count[edge_index][command_index] == 0) ||
                                           (accepted_count[edge_index][command_index] == 0))) begin
          $display("ERROR set %0d edge S %s never ended both ways", set, command_name(command_index));
          missing_ending = 1'b1;
        end
      end
    end

    $display("reset-race: set %0d %s, %0d trials, %0d failed, %0d not judged", set,
             ((failed == 0) && (unjudged == 0) && !missing_ending) ? "PASS" : "FAIL", trials, failed, unjudged);
    $finish;
  end

endmodule
