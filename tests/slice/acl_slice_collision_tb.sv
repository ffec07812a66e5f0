// Slice bench: lookups, maintenance operations, and lookups that meet a slot operation at the pins
module acl_slice_collision_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RULE_BITS = 120;
  localparam int BEATS = 4;

  // A lookup or operation sampled at pin edge n returns at edge n + 5.
  localparam int LATENCY = 5;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        lk_valid;
  logic [31:0] lk_interval;
  logic [1:0]  lk_word_en;
  logic        rs_valid;
  logic        rs_hit;
  logic [7:0]  rs_index;
  logic        rs_error;
  logic        mt_valid;
  logic [3:0]  mt_op;
  logic        mt_select;
  logic [2:0]  mt_macro;
  logic [7:0]  mt_addr;
  logic [31:0] mt_data;
  logic [1:0]  mt_beat;
  logic        mt_rvalid;
  logic [31:0] mt_rdata;
  logic        mt_rce;
  logic        mt_rue;
  logic        test_mode;
  logic        mbist_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  acl_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lk_valid    (lk_valid),
    .lk_interval (lk_interval),
    .lk_word_en  (lk_word_en),
    .rs_valid    (rs_valid),
    .rs_hit      (rs_hit),
    .rs_index    (rs_index),
    .rs_error    (rs_error),
    .mt_valid    (mt_valid),
    .mt_op       (mt_op),
    .mt_select   (mt_select),
    .mt_macro    (mt_macro),
    .mt_addr     (mt_addr),
    .mt_data     (mt_data),
    .mt_beat     (mt_beat),
    .mt_rvalid   (mt_rvalid),
    .mt_rdata    (mt_rdata),
    .mt_rce      (mt_rce),
    .mt_rue      (mt_rue),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // what is due at the pins at one edge
  typedef struct {
    bit         error;
    bit         hit;
    logic [7:0] index;
    bit         judge_hit;
    string      what;
  } result_t;

  typedef struct {
    bit          status;
    bit          ce;
    bit          ue;
    logic [31:0] data;
    string       what;
  } return_t;

  result_t result_due [longint];
  return_t return_due [longint];

  string   test_name;
  real     period_ns;
  longint  edges;
  bit      checking;
  int      failures;
  int      lookups;
  int      collisions;
  int      returns;

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // failures, watchdog
  function automatic void fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, edges, message);
  endfunction

  initial begin
    #20000.0;
    fail("watchdog: the run did not finish within 20 us");
    $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    $finish;
  end

  // result and return pins, judged after every edge
  always @(negedge clk) begin
    if (checking) begin
      check_result();
      check_return();
    end
  end

  function automatic void check_result();
    result_t wanted;
    if (!result_due.exists(edges)) begin
      if (rs_valid !== 1'b0) begin
        fail("rs_valid without a lookup");
      end
      return;
    end
    wanted = result_due[edges];
    result_due.delete(edges);
    if (rs_valid !== 1'b1) begin
      fail($sformatf("%s: no rs_valid", wanted.what));
      return;
    end
    if (rs_error !== wanted.error) begin
      fail($sformatf("%s: rs_error %b, wanted %b", wanted.what, rs_error, wanted.error));
    end
    if (wanted.judge_hit && rs_hit !== wanted.hit) begin
      fail($sformatf("%s: rs_hit %b, wanted %b", wanted.what, rs_hit, wanted.hit));
    end
    if (wanted.judge_hit && wanted.hit && rs_index !== wanted.index) begin
      fail($sformatf("%s: rs_index %0d, wanted %0d", wanted.what, rs_index, wanted.index));
    end
  endfunction

  function automatic void check_return();
    return_t wanted;
    if (!return_due.exists(edges)) begin
      if (mt_rvalid !== 1'b0) begin
        fail("mt_rvalid without an operation that returns");
      end
      return;
    end
    wanted = return_due[edges];
    return_due.delete(edges);
    if (mt_rvalid !== 1'b1) begin
      fail($sformatf("%s: no mt_rvalid", wanted.what));
      return;
    end
    if (wanted.status && (mt_rce !== wanted.ce || mt_rue !== wanted.ue)) begin
      fail($sformatf("%s: mt_rce %b mt_rue %b, wanted %b %b", wanted.what, mt_rce, mt_rue, wanted.ce,
                     wanted.ue));
    end
    if (!wanted.status && mt_rdata !== wanted.data) begin
      fail($sformatf("%s: mt_rdata %h, wanted %h", wanted.what, mt_rdata, wanted.data));
    end
  endfunction

  // pin drivers: each cycle starts at the falling edge, and its inputs are sampled at the next rising edge

  task automatic begin_cycle();
    @(negedge clk);
    lk_valid = 1'b0;
    mt_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      begin_cycle();
    end
  endtask

  function automatic void put_lookup(input logic [31:0] interval, input logic [1:0] word_enable,
                                     input bit error, input bit hit, input int index, input bit judge_hit,
                                     input string what);
    result_t wanted;
    lk_valid = 1'b1;
    lk_interval = interval;
    lk_word_en = word_enable;
    wanted.error = error;
    wanted.hit = hit;
    wanted.index = 8'(index);
    wanted.judge_hit = judge_hit;
    wanted.what = what;
    result_due[edges + 1 + LATENCY] = wanted;
    lookups = lookups + 1;
  endfunction

  function automatic void put_hit(input logic [31:0] interval, input logic [1:0] word_enable, input int index,
                                  input string what);
    put_lookup(interval, word_enable, 1'b0, 1'b1, index, 1'b1, what);
  endfunction

  function automatic void put_miss(input logic [31:0] interval, input logic [1:0] word_enable, input string what);
    put_lookup(interval, word_enable, 1'b0, 1'b0, 0, 1'b1, what);
  endfunction

  // the outcome that the interface gives a lookup which meets a slot operation
  function automatic void put_colliding(input logic [31:0] interval, input string what);
    put_lookup(interval, 2'b11, 1'b1, 1'b0, 0, 1'b1, what);
    collisions = collisions + 1;
  endfunction

  function automatic void put_op(input logic [3:0] op, input bit select, input int macro, input int address,
                                 input logic [31:0] data, input int beat);
    mt_valid = 1'b1;
    mt_op = op;
    mt_select = select;
    mt_macro = 3'(macro);
    mt_addr = 8'(address);
    mt_data = data;
    mt_beat = 2'(beat);
  endfunction

  function automatic void expect_status(input bit ce, input bit ue, input string what);
    return_t wanted;
    wanted.status = 1'b1;
    wanted.ce = ce;
    wanted.ue = ue;
    wanted.data = '0;
    wanted.what = what;
    return_due[edges + 1 + LATENCY] = wanted;
    returns = returns + 1;
  endfunction

  function automatic void expect_data(input logic [31:0] data, input string what);
    return_t wanted;
    wanted.status = 1'b0;
    wanted.ce = 1'b0;
    wanted.ue = 1'b0;
    wanted.data = data;
    wanted.what = what;
    return_due[edges + 1 + LATENCY] = wanted;
    returns = returns + 1;
  endfunction

  // maintenance sequences

  function automatic logic [127:0] codeword(input logic [RULE_BITS-1:0] data);
    logic [159:0] code;
    code = acl_tb_pkg::ecc_encode(160'(data), RULE_BITS);
    return code[127:0];
  endfunction

  function automatic logic [RULE_BITS-1:0] rules(input int first, input int second = -1, input int third = -1);
    logic [RULE_BITS-1:0] word;
    word = '0;
    if (first >= 0) word[first] = 1'b1;
    if (second >= 0) word[second] = 1'b1;
    if (third >= 0) word[third] = 1'b1;
    return word;
  endfunction

  function automatic int macro_of(input int field, input int word);
    return 2 * field + word;
  endfunction

  task automatic load(input logic [127:0] staging);
    for (int beat = 0; beat < BEATS; beat++) begin
      begin_cycle();
      put_op(acl_pkg::MT_LOAD, 1'b1, 0, 0, staging[32*beat +: 32], beat);
    end
  endtask

  task automatic write_word(input int field, input int word, input int address, input logic [RULE_BITS-1:0] data);
    load(128'(data));
    begin_cycle();
    put_op(acl_pkg::MT_WRITE, 1'b1, macro_of(field, word), address, '0, 0);
  endtask

  // The staging register is shared, so nothing loads it before the last beat has returned.
  task automatic unload(input logic [127:0] staging, input string what);
    for (int beat = 0; beat < BEATS; beat++) begin
      begin_cycle();
      put_op(acl_pkg::MT_UNLOAD, 1'b1, 0, 0, '0, beat);
      expect_data(staging[32*beat +: 32], $sformatf("%s, beat %0d", what, beat));
    end
    idle(LATENCY + 1);
  endtask

  task automatic read_word(input int field, input int word, input int address, input bit ce, input bit ue,
                           input logic [127:0] stored, input string what);
    begin_cycle();
    put_op(acl_pkg::MT_READ, 1'b1, macro_of(field, word), address, '0, 0);
    expect_status(ce, ue, what);
    idle(LATENCY + 1);
    unload(stored, what);
  endtask

  // The tables below give each interval of fields 0 to 3 its rule words:
  //   A = (0x11, 0x22, 0x33, 0x44): word 0 matches rules 40 and 119, word 1 rules 123 and 210
  //   B = (0x11, 0x22, 0x33, 0x45): word 0 matches rule 119 alone, word 1 nothing
  //   C = (0x80, 0x80, 0x80, 0x80): word 0 matches rule 77 alone, word 1 nothing
  //   D = (0x81, 0x80, 0x80, 0x80): as C, with a double error in word 1 of field 0
  //   E = (0x90, 0x90, 0x90, 0x90): word 0 matches rule 9 alone, word 1 nothing
  localparam logic [31:0] A = 32'h4433_2211;
  localparam logic [31:0] B = 32'h4533_2211;
  localparam logic [31:0] C = 32'h8080_8080;
  localparam logic [31:0] D = 32'h8080_8081;
  localparam logic [31:0] E = 32'h9090_9090;

  task automatic load_tables();
    write_word(0, 0, 8'h11, rules(5, 40, 119));
    write_word(1, 0, 8'h22, rules(7, 40, 119));
    write_word(2, 0, 8'h33, rules(40, 119));
    write_word(3, 0, 8'h44, rules(5, 40, 119));
    write_word(3, 0, 8'h45, rules(5, 119));
    for (int field = 0; field < 4; field++) begin
      write_word(field, 1, 8'h11 * (field + 1), rules(3, 90));
      write_word(field, 0, 8'h80, rules(77));
      write_word(field, 1, 8'h80, '0);
      write_word(field, 0, 8'h90, rules(9));
      write_word(field, 1, 8'h90, '0);
    end
    write_word(3, 1, 8'h45, '0);
    write_word(0, 0, 8'h81, rules(77));
    load(codeword(rules(77)) ^ 128'h3);
    begin_cycle();
    put_op(acl_pkg::MT_WRITE_RAW, 1'b1, macro_of(0, 1), 8'h81, '0, 0);
    idle(2);
  endtask

  // ordinary lookups and reads
  task automatic test_lookups();
    begin_cycle();
    put_hit(A, 2'b11, 40, "A, both words");
    begin_cycle();
    put_hit(A, 2'b10, 123, "A, word 1 alone");
    begin_cycle();
    put_hit(A, 2'b01, 40, "A, word 0 alone");
    begin_cycle();
    put_miss(A, 2'b00, "A, no word read");
    begin_cycle();
    put_hit(B, 2'b11, 119, "B");
    begin_cycle();
    put_hit(C, 2'b11, 77, "C");
    begin_cycle();
    put_hit(D, 2'b01, 77, "D, word 0 alone");
    begin_cycle();
    put_lookup(D, 2'b11, 1'b1, 1'b0, 0, 1'b0, "D, double error in a word read");
    begin_cycle();
    put_hit(E, 2'b11, 9, "E");
    idle(LATENCY + 1);
    read_word(1, 0, 8'h22, 1'b0, 1'b0, codeword(rules(7, 40, 119)), "READ of field 1, word 0 at 0x22");
    read_word(0, 1, 8'h81, 1'b0, 1'b1, codeword(rules(77)) ^ 128'h3, "READ of the double error");
  endtask

  // lookups with operations that need no slot, or that address another slice
  task automatic test_no_slot();
    begin_cycle();
    put_op(acl_pkg::MT_NOP, 1'b1, 0, 8'h11, '0, 0);
    put_hit(A, 2'b11, 40, "A with a NOP");
    begin_cycle();
    put_op(acl_pkg::MT_BIST_RESET, 1'b1, 0, 8'h11, '0, 0);
    put_hit(A, 2'b11, 40, "A with a BIST_RESET");
    begin_cycle();
    put_op(acl_pkg::MT_BIST_UNLOAD, 1'b1, 5, 8'h11, '0, 0);
    put_hit(A, 2'b11, 40, "A with a BIST_UNLOAD");
    expect_data('0, "BIST_UNLOAD of macro 5 after BIST_RESET");
    begin_cycle();
    put_op(acl_pkg::MT_UNLOAD, 1'b1, 0, 8'h11, '0, 0);
    put_hit(A, 2'b10, 123, "A with an UNLOAD");
    expect_data(codeword(rules(77))[31:0] ^ 32'h3, "UNLOAD beat 0 with a lookup");
    idle(LATENCY + 1);

    // zero staging, so that a write that should not happen would clear rules 40 and 119
    load('0);
    begin_cycle();
    put_op(acl_pkg::MT_WRITE, 1'b0, macro_of(0, 0), 8'h11, '0, 0);
    put_hit(A, 2'b11, 40, "A with a WRITE to another slice");
    begin_cycle();
    put_op(acl_pkg::MT_CLEAR, 1'b0, 0, 8'h11, '0, 0);
    put_hit(A, 2'b11, 40, "A with a CLEAR of another slice");
    begin_cycle();
    mt_valid = 1'b0;
    mt_op = acl_pkg::MT_WRITE;
    mt_select = 1'b1;
    mt_macro = 3'(macro_of(0, 0));
    mt_addr = 8'h11;
    put_hit(A, 2'b11, 40, "A with a WRITE that is not valid");
    begin_cycle();
    put_hit(A, 2'b11, 40, "A after the operations that did not address the slice");
    idle(LATENCY + 1);
  endtask

  // A lookup that arrives with a slot operation returns rs_valid with rs_error and no hit, and the
  // operation goes ahead. Every such lookup is on A, which would otherwise hit.
  task automatic test_collisions();
    logic [127:0] fixed;
    logic [127:0] flipped;

    // WRITE: the lookup before the slot sees the old word, the one after it the new word
    load(128'(rules(5, 119)));
    put_hit(A, 2'b01, 40, "A with the last LOAD beat, before the WRITE slot");
    begin_cycle();
    put_op(acl_pkg::MT_WRITE, 1'b1, macro_of(0, 0), 8'h11, '0, 0);
    put_colliding(A, "A with a WRITE");
    begin_cycle();
    put_hit(A, 2'b01, 119, "A after the WRITE slot");

    // READ
    begin_cycle();
    put_op(acl_pkg::MT_READ, 1'b1, macro_of(0, 0), 8'h11, '0, 0);
    put_colliding(A, "A with a READ");
    expect_status(1'b0, 1'b0, "READ with a lookup");
    idle(LATENCY + 1);
    unload(codeword(rules(5, 119)), "READ with a lookup");

    // WRITE_RAW of a single error in rule 119, which a lookup must correct
    flipped = codeword(rules(40, 119));
    flipped[119] = ~flipped[119];
    load(flipped);
    begin_cycle();
    put_op(acl_pkg::MT_WRITE_RAW, 1'b1, macro_of(2, 0), 8'h33, '0, 0);
    put_colliding(A, "A with a WRITE_RAW");
    begin_cycle();
    put_hit(A, 2'b01, 119, "A after the WRITE_RAW, corrected");
    idle(LATENCY + 1);

    // SCRUB_READ finds the single error and SCRUB_WRITE puts the corrected word back
    begin_cycle();
    put_op(acl_pkg::MT_SCRUB_READ, 1'b1, macro_of(2, 0), 8'h33, '0, 0);
    put_colliding(A, "A with a SCRUB_READ");
    expect_status(1'b1, 1'b0, "SCRUB_READ with a lookup");
    idle(LATENCY + 1);
    begin_cycle();
    put_op(acl_pkg::MT_SCRUB_WRITE, 1'b1, macro_of(2, 0), 8'h33, '0, 0);
    put_colliding(A, "A with a SCRUB_WRITE");
    idle(1);
    fixed = codeword(rules(40, 119));
    read_word(2, 0, 8'h33, 1'b0, 1'b0, fixed, "READ after the SCRUB_WRITE");

    // CLEAR of C
    begin_cycle();
    put_op(acl_pkg::MT_CLEAR, 1'b1, 0, 8'h80, '0, 0);
    put_colliding(A, "A with a CLEAR");
    begin_cycle();
    put_miss(C, 2'b11, "C after the CLEAR");

    // BIST_WRITE of zeros into E, then a BIST_READ that expects ones and fails in every macro
    begin_cycle();
    put_op(acl_pkg::MT_BIST_WRITE, 1'b1, 0, 8'h90, 32'h0, 0);
    put_colliding(A, "A with a BIST_WRITE");
    begin_cycle();
    put_miss(E, 2'b11, "E after the BIST_WRITE");
    begin_cycle();
    put_op(acl_pkg::MT_BIST_READ, 1'b1, 0, 8'h90, 32'h1, 0);
    put_colliding(A, "A with a BIST_READ");
    idle(LATENCY + 1);
    begin_cycle();
    put_op(acl_pkg::MT_BIST_UNLOAD, 1'b1, 5, 0, '0, 0);
    expect_data(32'h190, "BIST_UNLOAD of macro 5 after the BIST_READ");

    // the slice is still intact
    begin_cycle();
    put_hit(A, 2'b11, 119, "A after the collisions");
    begin_cycle();
    put_hit(A, 2'b10, 123, "A, word 1, after the collisions");
    idle(LATENCY + 1);
  endtask

  // run
  initial begin
    edges = 0;
    checking = 1'b0;
    failures = 0;
    lookups = 0;
    collisions = 0;
    returns = 0;
    rst_n = 1'b0;
    lk_valid = 1'b0;
    lk_interval = '0;
    lk_word_en = '0;
    mt_valid = 1'b0;
    mt_op = '0;
    mt_select = 1'b0;
    mt_macro = '0;
    mt_addr = '0;
    mt_data = '0;
    mt_beat = '0;
    test_mode = 1'b0;
    mbist_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "collision";
    end
    $display("run %s, clk period %0.4f ns", test_name, period_ns);

    // The pin flop delays rst_n by one edge, and the first edge after it is sampled high is ignored.
    idle(4);
    rst_n = 1'b1;
    checking = 1'b1;
    idle(3);

    case (test_name)
      "collision": begin
        load_tables();
        test_lookups();
        test_no_slot();
        test_collisions();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    idle(LATENCY + 2);
    if (result_due.num() != 0 || return_due.num() != 0) begin
      fail($sformatf("%0d results and %0d returns never came", result_due.num(), return_due.num()));
    end
    $display("run %s: %0d lookups, %0d of them with a slot operation, %0d returns, %0d clk edges", test_name,
             lookups, collisions, returns, edges);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    end
    $finish;
  end

endmodule
