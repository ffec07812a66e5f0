// Self-checking top-level testbench of acl_top. The reference model in acl_tb_pkg follows the interface
// specification and predicts every result; each key's result is judged at exactly 18 edges after the key.
// Every run starts with both resets and a CLEAR, loads its tables over APB and drives keys and resets at
// edges it chooses. The run is picked with +test=NAME, and its last line is BENCH PASS or BENCH FAIL.
module acl_tb;
  import acl_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // design ports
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

  acl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .res_valid(res_valid),
    .res_hit(res_hit),
    .res_index(res_index),
    .res_tag(res_tag),
    .res_error(res_error),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .test_mode(test_mode),
    .mbist_mode(mbist_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // traffic patterns
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_31 = 2;
  localparam int TRAFFIC_RANDOM = 3;

  // how a result is judged
  localparam int JUDGE_EXACT = 0;
  localparam int JUDGE_ORDERED = 1;
  localparam int JUDGE_CLEAR = 2;
  localparam int JUDGE_TRANSIENT = 3;

  localparam real PCLK_PERIOD = 10.0;

  // A command that needs no slot crosses to clk and back in under 10 pclk cycles.
  localparam int COMMAND_PCLK_LIMIT = 30;

  // clk cycles between two error events that cross to pclk
  localparam int EVENT_SPACING = 48;

  // WDATA bits above a raw codeword, which the design must ignore
  localparam logic [159:0] RAW_FILLER = {5{32'hA5C3_5A3C}};

  // The checker visits each boundary register once in 60 cycles; 3 more cover its read-to-repair delay.
  localparam int REPAIR_WINDOW = 63;

  // After rst_n the checker starts again at register 0 of field 0: keys from edge 4 on are classified, and a
  // single error there is repaired within the read-to-repair delay after that.
  localparam int FIRST_REPAIR_EDGE = 4 + REPAIR_WINDOW - 60;

  // rst_n reaches the result flops through the spine's two reset flops, so results still leave at the first
  // two rising edges of clk after it falls.
  localparam int RESULT_EDGES_AFTER_RESET = 1;

  typedef struct {
    longint      due;
    logic [11:0] tag;
    result_t     a;
    result_t     b;
    int          mode;
    int          group;
    bit          optional;
    int          key_index;
  } expectation_t;

  // run control
  string       test_name;
  int          seed;
  int          failures;
  realtime     watchdog_limit;
  real         period_ns;
  real         function_period;
  bit          pclk_from_clk;
  realtime     clk_low_time;
  realtime     clk_high_time;
  realtime     pclk_phase;
  realtime     last_rise;
  longint      clk_edges;
  bit          check_on;

  // key traffic
  int          traffic;
  int          traffic_percent;
  longint      slot_edge;
  longint      slot_from;
  longint      slot_to;
  longint      forced_first;
  longint      forced_last;
  int          forced_key;
  int          tag_counter;
  longint      tag_edge [4096];
  longint      keys_sent;
  longint      results_seen;
  longint      hits_seen;
  longint      errors_seen;
  longint      misses_seen;
  longint      max_latency;
  longint      core_ignore_until;
  longint      core_optional_edge;
  longint      core_reset_edge;
  longint      keys_dropped_at_reset;
  longint      keys_finished_at_reset;
  longint      window_start;
  longint      window_end;
  longint      window_results;
  longint      first_error_edge;
  expectation_t expected [$];

  // outcome bookkeeping for ordered, clear and transient judging
  int          switched_group;
  bit          clear_pending;
  int          clear_id;
  int          key_cleared [$];
  longint      clear_old_hits;
  longint      clear_misses;
  bit          transient;
  int          transient_state;
  longint      transient_first;
  longint      transient_last;
  int          transient_count;
  longint      split_edge;

  // reference model, wanted tables and keys
  acl_model     model;

  // APB side
  realtime      apb_idle_at;
  longint       apb_edge;
  logic [31:0]  wdata_shadow [5];
  logic [31:0]  rdata0_shadow;
  logic [31:0]  last_status;
  longint       command_edge;
  bit           reset_done;
  int           sweep_landed;
  int           sweep_cancelled;
  int           sweep_completed;
  int           sweep_dropped;

  // clocks
  initial begin
    clk = 1'b0;
    last_rise = 0.0;
    pclk_from_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    function_period = period_ns;
    clk_high_time = period_ns / 2.0;
    clk_low_time = period_ns - clk_high_time;
    forever begin
      #(clk_low_time);
      last_rise = $realtime;
      clk = 1'b1;
      #(clk_high_time);
      clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    pclk_phase = 3.217 + 0.731 * real'(phase_seed % 7);
    #(pclk_phase);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (!pclk_from_clk) begin
        pclk = !pclk;
      end
    end
  end

  // in test_mode the APB registers run on clk, so the bench's APB master follows clk
  always @(clk) begin
    if (pclk_from_clk) begin
      pclk = clk;
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  always @(negedge clk) begin
    if (check_on) begin
      check_result();
    end
    drive_key();
  end

  // failures, watchdog
  function automatic void fail(input string message);
    failures = failures + 1;
    $display("BENCH FAIL at %0.3f ns, clk edge %0d: %s", $realtime, clk_edges, message);
    if (failures >= 10) begin
      $display("BENCH FAIL: too many failures in run %s", test_name);
      $finish;
    end
  endfunction

  initial begin
    wait (failures > 0);
    #2000.0;
    $display("BENCH FAIL: run %s stopped 2 us after its first failure", test_name);
    $finish;
  end

  initial begin
    watchdog_limit = 1.0e6;
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_limit));
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Keys and results
  // ---------------------------------------------------------------------------------------------

  function automatic void drive_key();
    longint edge_number;
    bit send;
    int index;
    logic [103:0] key;
    expectation_t entry;
    edge_number = clk_edges + 1;
    if (model == null) begin
      return;
    end
    case (traffic)
      TRAFFIC_FULL: send = (edge_number != slot_edge) && !(edge_number >= slot_from && edge_number <= slot_to);
      TRAFFIC_31: send = (edge_number % 32) != 31;
      TRAFFIC_RANDOM: send = (model.random_word() % 100) < traffic_percent;
      default: send = 1'b0;
    endcase
    if (model.keys.size() == 0) begin
      send = 1'b0;
    end
    if (!send) begin
      key_valid = 1'b0;
      key_data = {model.random_word(), model.random_word(), model.random_word(), model.random_word()};
      key_tag = 12'(model.random_word());
      return;
    end
    index = int'(model.random_word() % model.keys.size());
    if (edge_number >= forced_first && edge_number <= forced_last) begin
      index = forced_key;
    end
    key = model.keys[index];
    tag_counter = tag_counter + 1;
    key_valid = 1'b1;
    key_data = key;
    key_tag = 12'(tag_counter * 2533);
    tag_edge[key_tag] = edge_number;
    keys_sent = keys_sent + 1;
    if (!rst_n || mbist_mode || edge_number <= core_ignore_until) begin
      return;
    end
    entry.optional = (edge_number == core_optional_edge);
    entry.due = edge_number + LATENCY;
    entry.tag = key_tag;
    entry.key_index = index;
    entry.group = model.pending_group;
    entry.a = model.lookup(key, 1'b0);
    entry.b = entry.a;
    entry.mode = JUDGE_EXACT;
    if (clear_pending) begin
      entry.mode = JUDGE_CLEAR;
    end else if (model.pending_valid) begin
      entry.b = model.lookup(key, 1'b1);
      if (split_edge != 0) begin
        if (edge_number > split_edge) begin
          entry.a = entry.b;
        end
      end else begin
        entry.mode = transient ? JUDGE_TRANSIENT : JUDGE_ORDERED;
      end
    end
    expected.push_back(entry);
  endfunction

  function automatic void judge(input expectation_t entry, input result_t seen);
    bit match_a;
    bit match_b;
    result_t miss;
    string context_text;
    miss = '0;
    context_text = $sformatf("key taken at edge %0d, tag %03h", entry.due - LATENCY, entry.tag);
    if (res_tag != entry.tag) begin
      fail($sformatf("%s: res_tag %03h", context_text, res_tag));
    end
    match_a = same_result(seen, entry.a);
    match_b = same_result(seen, entry.b);
    case (entry.mode)
      JUDGE_ORDERED: begin
        if (!match_a && !match_b) begin
          fail($sformatf("%s: expected %s (old table) or %s (new), seen %s", context_text, result_text(entry.a),
                         result_text(entry.b), result_text(seen)));
        end else if (match_b && !match_a) begin
          switched_group = entry.group;
        end else if (match_a && !match_b && switched_group == entry.group) begin
          fail($sformatf("%s: old table's result %s after a later key already saw the new table", context_text,
                         result_text(seen)));
        end
      end
      JUDGE_CLEAR: begin
        match_b = same_result(seen, miss);
        if (!match_a && !match_b) begin
          fail($sformatf("%s: during CLEAR expected %s (old table) or a miss, seen %s", context_text,
                         result_text(entry.a), result_text(seen)));
        end else if (match_b && !match_a) begin
          if (entry.key_index < key_cleared.size()) begin
            key_cleared[entry.key_index] = clear_id;
          end
          clear_misses = clear_misses + 1;
        end else if (match_a && !match_b) begin
          clear_old_hits = clear_old_hits + 1;
          if (entry.key_index < key_cleared.size() && key_cleared[entry.key_index] == clear_id) begin
            fail($sformatf("%s: during CLEAR the old result %s came back after this key had missed", context_text,
                           result_text(seen)));
          end
        end
      end
      JUDGE_TRANSIENT: begin
        if (!match_a && !match_b) begin
          fail($sformatf("%s: expected %s or %s, seen %s", context_text, result_text(entry.a), result_text(entry.b),
                         result_text(seen)));
        end else if (match_b && !match_a) begin
          if (transient_state == 2) begin
            fail($sformatf("%s: error result again after the boundary register had been repaired", context_text));
          end
          if (transient_state == 0) begin
            transient_first = entry.due - LATENCY;
          end
          transient_state = 1;
          transient_last = entry.due - LATENCY;
          transient_count = transient_count + 1;
        end else if (match_a && !match_b && transient_state == 1) begin
          transient_state = 2;
        end
      end
      default: begin
        if (!match_a) begin
          fail($sformatf("%s: expected %s, seen %s (hit %0d, index %0d, error %0d)", context_text,
                         result_text(entry.a), result_text(seen), seen.hit, seen.index, seen.err));
        end
      end
    endcase
  endfunction

  function automatic void check_result();
    result_t seen;
    longint latency;
    while (expected.size() > 0 && expected[0].due < clk_edges) begin
      if (!expected[0].optional) begin
        fail($sformatf("no result for the key taken at edge %0d (tag %03h)", expected[0].due - LATENCY, expected[0].tag));
      end
      void'(expected.pop_front());
    end
    if (res_valid && !rst_n && clk_edges > core_reset_edge + RESULT_EDGES_AFTER_RESET) begin
      fail($sformatf("res_valid high with tag %03h at rising edge %0d of clk after rst_n fell", res_tag,
                     clk_edges - core_reset_edge));
      if (expected.size() > 0 && expected[0].due == clk_edges) begin
        void'(expected.pop_front());
      end
    end else if (res_valid) begin
      seen.err = res_error;
      seen.hit = res_hit;
      seen.index = res_index;
      latency = clk_edges - tag_edge[res_tag];
      if (latency > max_latency && latency < 4000) begin
        max_latency = latency;
      end
      results_seen = results_seen + 1;
      if (res_error) begin
        errors_seen = errors_seen + 1;
        if (first_error_edge == 0) begin
          first_error_edge = clk_edges - LATENCY;
        end
      end else if (res_hit) begin
        hits_seen = hits_seen + 1;
      end else begin
        misses_seen = misses_seen + 1;
      end
      if (clk_edges >= window_start + LATENCY && clk_edges < window_end + LATENCY) begin
        window_results = window_results + 1;
      end
      if (expected.size() == 0 || expected[0].due != clk_edges) begin
        fail($sformatf("unexpected result with tag %03h (%s); the tag was offered %0d edges ago", res_tag,
                       result_text(seen), latency));
      end else begin
        judge(expected[0], seen);
        void'(expected.pop_front());
      end
    end else begin
      if (res_hit !== 1'b0 || res_index !== '0 || res_tag !== '0 || res_error !== 1'b0) begin
        fail($sformatf("result outputs not zero without res_valid: hit %0b index %0d tag %03h error %0b", res_hit,
                       res_index, res_tag, res_error));
      end
      if (expected.size() > 0 && expected[0].due == clk_edges) begin
        if (!expected[0].optional) begin
          fail($sformatf("no result for the key taken at edge %0d (tag %03h)", expected[0].due - LATENCY, expected[0].tag));
        end
        void'(expected.pop_front());
      end
    end
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain();
    traffic = TRAFFIC_OFF;
    wait_clk(LATENCY + 4);
    if (expected.size() != 0) begin
      fail($sformatf("%0d results still missing after the traffic stopped", expected.size()));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------------------------

  // Keep asynchronous reset edges away from clk's rising edge, so that the edge counts stay exact.
  task automatic avoid_clk_edge();
    realtime since;
    realtime remaining;
    since = $realtime - last_rise;
    remaining = last_rise + period_ns - $realtime;
    if (since < 0.05 || remaining < 0.05) begin
      #0.1;
    end
  endtask

  // A result due at the first rising edge of clk after rst_n falls leaves whole and is judged as usual. From
  // the second edge res_valid is low, and every other key in flight is dropped.
  function automatic void core_reset_assert();
    expectation_t kept [$];
    longint last_due;
    rst_n = 1'b0;
    core_reset_edge = clk_edges;
    last_due = clk_edges + RESULT_EDGES_AFTER_RESET;
    foreach (expected[i]) begin
      if (expected[i].due == last_due + 1) begin
        keys_dropped_at_reset = keys_dropped_at_reset + 1;
      end
      if (expected[i].due > clk_edges && expected[i].due <= last_due) begin
        keys_finished_at_reset = keys_finished_at_reset + 1;
      end
      if (expected[i].due <= last_due) begin
        kept.push_back(expected[i]);
      end
    end
    expected = kept;
  endfunction

  function automatic void core_reset_release();
    rst_n = 1'b1;
    core_ignore_until = clk_edges + 2;
    core_optional_edge = clk_edges + 3;
  endfunction

  function automatic void apb_reset_assert();
    presetn = 1'b0;
    for (int i = 0; i < 5; i++) begin
      wdata_shadow[i] = '0;
    end
    rdata0_shadow = '0;
  endfunction

  task automatic pulse_resets(input bit core, input bit apb, input realtime length);
    avoid_clk_edge();
    if (core) begin
      core_reset_assert();
    end
    if (apb) begin
      apb_reset_assert();
    end
    #(length);
    avoid_clk_edge();
    if (core) begin
      core_reset_release();
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------------------------------------

  task automatic apb_align();
    if ($realtime != apb_idle_at) begin
      @(negedge pclk);
      apb_idle_at = $realtime;
    end
  endtask

  task automatic apb_access_body(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    if ($realtime != apb_idle_at) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 2.0 - 1.0);
    rdata = apb_prdata;
    err = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("apb_pready low in the access phase at %03h", addr));
    end
    @(posedge pclk);
    apb_edge = clk_edges;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = model.random_word() % 2 == 1;
    apb_paddr = 12'(model.random_word());
    apb_pwdata = model.random_word();
    apb_idle_at = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, model.random_word(), data, err);
    if (err) begin
      fail($sformatf("apb_pslverr on a read of %03h", addr));
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit err;
    apb_access(1'b1, addr, data, unused, err);
    if (err) begin
      fail($sformatf("write of %08h to %03h refused", data, addr));
    end
  endtask

  task automatic apb_write_refused(input logic [11:0] addr, input logic [31:0] data, input string why);
    logic [31:0] unused;
    bit err;
    apb_access(1'b1, addr, data, unused, err);
    if (!err) begin
      fail($sformatf("write of %08h to %03h was not refused (%s)", data, addr, why));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] wanted, input string name);
    logic [31:0] value;
    apb_read(addr, value);
    if (value !== wanted) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, addr, value, wanted));
    end
  endtask

  task automatic set_wdata(input int index, input logic [31:0] value);
    if (wdata_shadow[index] == value) begin
      return;
    end
    apb_write(REG_WDATA0 + 12'(4 * index), value);
    wdata_shadow[index] = value;
  endtask

  task automatic wait_ready(input int poll_limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > poll_limit) begin
        fail("READY did not rise");
        return;
      end
    end while (!status[ST_READY]);
    if (status[ST_BUSY]) begin
      fail("BUSY high when READY rose");
    end
  endtask

  task automatic command_body(input logic [31:0] word, input int poll_limit);
    logic [31:0] unused;
    bit err;
    int polls;
    apb_access_body(1'b1, REG_CMD, word, unused, err);
    command_edge = apb_edge;
    if (err) begin
      fail($sformatf("command %08h refused", word));
      return;
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, last_status);
      polls = polls + 1;
      if (polls == 1 && !last_status[ST_BUSY] && word[3:0] >= 4'd1 && word[3:0] <= 4'd4) begin
        fail($sformatf("BUSY low right after command %08h was accepted", word));
      end
      if (polls > poll_limit) begin
        fail($sformatf("command %08h still busy after %0d polls", word, polls));
        return;
      end
    end while (last_status[ST_BUSY]);
    if (!last_status[ST_READY]) begin
      fail("READY low after a command");
    end
  endtask

  function automatic logic [159:0] write_filler(input int kind, input int field);
    if (kind == KIND_BITMAP) begin
      return {32'd0, 8'hC3, 120'd0};
    end
    if (kind == KIND_BOUNDARY && field == 2) begin
      return 160'(32'hBEEF_0000);
    end
    if (kind == KIND_BOUNDARY && field == 3) begin
      return 160'(32'h9600_0000);
    end
    return '0;
  endfunction

  // Writes one word. Data bits above the word's width carry a filler that the design must ignore.
  task automatic write_word_body(input int kind, input int field, input int slice, input int word, input int addr,
                            input logic [159:0] value, input bit raw, input bit keep_pending);
    int k;
    int n;
    int beats;
    logic [159:0] code;
    logic [159:0] write_data;
    k = data_bits(kind, field);
    n = code_bits(kind, field);
    if (raw) begin
      code = value & low_mask(n);
      beats = (n + 31) / 32;
      write_data = code | (RAW_FILLER & ~low_mask(n) & low_mask(32 * beats));
    end else begin
      code = ecc_encode(value & low_mask(k), k);
      write_data = (value & low_mask(k)) | write_filler(kind, field);
      beats = (k + 31) / 32;
    end
    for (int i = 0; i < beats; i++) begin
      set_wdata(i, write_data[32 * i +: 32]);
    end
    model.set_pending(kind, field, slice, word, addr, code);
    command_body(command_word(raw ? OP_WRITE_RAW : OP_WRITE, kind, field, slice, word, addr, 1'b0), 1000);
    if (!keep_pending) begin
      model.commit_pending();
    end
  endtask

  task automatic read_word_body(input int kind, input int field, input int slice, input int word, input int addr,
                           input bit all_registers, output logic [159:0] data, output logic [1:0] rstatus);
    int registers;
    logic [31:0] value;
    command_body(command_word(OP_READ, kind, field, slice, word, addr, 1'b0), 1000);
    registers = all_registers ? 5 : (code_bits(kind, field) + 31) / 32;
    data = '0;
    for (int i = 0; i < registers; i++) begin
      apb_read(REG_RDATA0 + 12'(4 * i), value);
      data[32 * i +: 32] = value;
      if (i == 0) begin
        rdata0_shadow = value;
      end
    end
    apb_read(REG_RSTATUS, value);
    rstatus = value[1:0];
    if (value[31:2] != 0) begin
      fail($sformatf("RSTATUS reserved bits set: %08h", value));
    end
  endtask

  function automatic string word_name(input int kind, input int field, input int slice, input int word,
                                      input int addr);
    case (kind)
      KIND_BOUNDARY: return $sformatf("boundary register %0d of field %0d", addr, field);
      KIND_LEVEL3: return $sformatf("level-3 word %0d of field %0d", addr, field);
      KIND_LEVEL4: return $sformatf("level-4 word %0d of field %0d", addr, field);
      default: return $sformatf("bitmap slice %0d field %0d word %0d address %0d", slice, field, word, addr);
    endcase
  endfunction

  // READ returns the stored codeword and its check; compare both with the model
  task automatic check_word_body(input int kind, input int field, input int slice, input int word, input int addr,
                            input bit all_registers);
    logic [159:0] data;
    logic [159:0] wanted;
    logic [159:0] fixed;
    logic [1:0] rstatus;
    int status;
    read_word_body(kind, field, slice, word, addr, all_registers, data, rstatus);
    wanted = model.stored_code(kind, field, slice, word, addr);
    status = ecc_check(wanted, data_bits(kind, field), fixed);
    if (data !== wanted) begin
      fail($sformatf("READ of %s returned %h, expected %h", word_name(kind, field, slice, word, addr), data, wanted));
    end
    if (rstatus !== 2'(status)) begin
      fail($sformatf("READ of %s: RSTATUS %0d, expected %0d", word_name(kind, field, slice, word, addr), rstatus,
                     status));
    end
  endtask

  task automatic error_read_body(input bit clear_log, output logic [15:0] ue, output logic [15:0] ce,
                            output logic [31:0] location);
    logic [31:0] value;
    command_body(command_word(OP_ERROR_READ, 0, 0, 0, 0, 0, clear_log), 1000);
    apb_read(REG_RDATA0, value);
    rdata0_shadow = value;
    ue = value[31:16];
    ce = value[15:0];
    apb_read(REG_RDATA0 + 12'h4, location);
  endtask

  task automatic expect_errors(input int ue_wanted, input int ce_wanted, input bit logged);
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    error_read(1'b0, ue, ce, location);
    if (ue != 16'(ue_wanted) || ce != 16'(ce_wanted) || location[31] != logged) begin
      fail($sformatf("ERROR_READ: UE %0d CE %0d log %08h, expected UE %0d CE %0d log valid %0b", ue, ce, location,
                     ue_wanted, ce_wanted, logged));
    end
  endtask

  task automatic clear_table(input int poll_limit);
    clear_pending = 1'b1;
    clear_id = clear_id + 1;
    command(command_word(OP_CLEAR, 0, 0, 0, 0, 0, 1'b0), poll_limit);
    model.clear_all();
    clear_pending = 1'b0;
  endtask

  task automatic check_irq(input logic [2:0] status_wanted, input logic [2:0] enable);
    logic [31:0] value;
    apb_read(REG_IRQ_STATUS, value);
    if (value !== 32'(status_wanted)) begin
      fail($sformatf("IRQ_STATUS %08h, expected %08h", value, 32'(status_wanted)));
    end
    if (irq !== ((status_wanted & enable) != 0)) begin
      fail($sformatf("irq %0b with IRQ_STATUS %03b and IRQ_ENABLE %03b", irq, status_wanted, enable));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tables the tests want
  // ---------------------------------------------------------------------------------------------

  // Writes every word whose model content differs from the wanted table.
  task automatic sync_table_body();
    logic [127:0] wanted4;
    for (int f = 0; f < 4; f++) begin
      for (int i = 0; i < 15; i++) begin
        if (model.boundary_data[f][i] != (model.wanted_boundary[f][i] & field_mask(f)) || model.boundary_flaw[f][i]) begin
          write_word_body(KIND_BOUNDARY, f, 0, 0, i, 160'(model.wanted_boundary[f][i]), 1'b0, 1'b0);
        end
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int a = 0; a < 64; a++) begin
        if (model.level3_data[f][a] != model.wanted_level3[f][a] || model.level3_flaw[f][a]) begin
          write_word_body(KIND_LEVEL3, f, 0, 0, a, 160'(model.wanted_level3[f][a]), 1'b0, 1'b0);
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int f = 0; f < 4; f++) begin
        for (int w = 0; w < 2; w++) begin
          for (int a = 0; a < 256; a++) begin
            if (model.bitmap_data[s][f][w][a] != model.wanted_bitmap[s][f][w][a] || model.bitmap_flaw[s][f][w][a]) begin
              write_word_body(KIND_BITMAP, f, s, w, a, 160'(model.wanted_bitmap[s][f][w][a]), 1'b0, 1'b0);
            end
          end
        end
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int a = 0; a < 64; a++) begin
        wanted4 = model.wanted_level4[f][a];
        if (model.level4_data[f][a] != wanted4 || model.level4_flaw[f][a]) begin
          write_word_body(KIND_LEVEL4, f, 0, 0, a, 160'(wanted4), 1'b0, 1'b0);
        end
      end
    end
  endtask

  task automatic check_random_word();
    logic [103:0] key;
    int f;
    int node3;
    int node4;
    int interval;
    bit ue;
    key = model.keys[model.random_word() % model.keys.size()];
    f = int'(model.random_word() % 4);
    model.path(f, field_value(key, f), 1'b0, node3, node4, interval, ue);
    case (model.random_word() % 4)
      0: check_word(KIND_BOUNDARY, f, 0, 0, int'(model.random_word() % 15), 1'b0);
      1: check_word(KIND_LEVEL3, f, 0, 0, node3, 1'b0);
      2: check_word(KIND_LEVEL4, f, 0, 0, node4, 1'b0);
      default: check_word(KIND_BITMAP, f, int'(model.random_word() % 4), int'(model.random_word() % 2), interval, 1'b0);
    endcase
  endtask

  function automatic void expect_model(input logic [103:0] key, input result_t wanted, input string step);
    result_t value;
    value = model.lookup(key, 1'b0);
    if (value != wanted) begin
      fail($sformatf("testbench table for '%s' gives %s, meant %s", step, result_text(value), result_text(wanted)));
    end
  endfunction

  // APB master: one process drives the bus, so that every call site stays small
  bit           apb_pending;
  bit           apb_request_write;
  logic [11:0]  apb_request_addr;
  logic [31:0]  apb_request_wdata;
  logic [31:0]  apb_response_rdata;
  bit           apb_response_err;

  always begin
    wait (apb_pending);
    apb_access_body(apb_request_write, apb_request_addr, apb_request_wdata, apb_response_rdata, apb_response_err);
    apb_pending = 1'b0;
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    apb_request_write = write;
    apb_request_addr = addr;
    apb_request_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_response_rdata;
    err = apb_response_err;
  endtask

  // Word operations run in one process as well
  localparam int OPERATION_COMMAND = 0;
  localparam int OPERATION_WRITE = 1;
  localparam int OPERATION_READ = 2;
  localparam int OPERATION_CHECK = 3;
  localparam int OPERATION_ERROR_READ = 4;
  localparam int OPERATION_SYNC = 5;

  bit           operation_pending;
  int           operation;
  logic [31:0]  operation_command;
  int           operation_polls;
  int           operation_kind;
  int           operation_field;
  int           operation_slice;
  int           operation_word;
  int           operation_addr;
  logic [159:0] operation_value;
  bit           operation_raw;
  bit           operation_keep;
  bit           operation_all;
  bit           operation_clear_log;
  logic [159:0] operation_data;
  logic [1:0]   operation_rstatus;
  logic [15:0]  operation_ue;
  logic [15:0]  operation_ce;
  logic [31:0]  operation_location;

  always begin
    wait (operation_pending);
    case (operation)
      OPERATION_COMMAND: command_body(operation_command, operation_polls);
      OPERATION_WRITE: write_word_body(operation_kind, operation_field, operation_slice, operation_word, operation_addr,
                                       operation_value, operation_raw, operation_keep);
      OPERATION_READ: read_word_body(operation_kind, operation_field, operation_slice, operation_word, operation_addr,
                                     operation_all, operation_data, operation_rstatus);
      OPERATION_CHECK: check_word_body(operation_kind, operation_field, operation_slice, operation_word,
                                       operation_addr, operation_all);
      OPERATION_ERROR_READ: error_read_body(operation_clear_log, operation_ue, operation_ce, operation_location);
      default: sync_table_body();
    endcase
    operation_pending = 1'b0;
  end

  task automatic run_operation(input int which);
    operation = which;
    operation_pending = 1'b1;
    wait (!operation_pending);
  endtask

  task automatic command(input logic [31:0] word, input int poll_limit);
    operation_command = word;
    operation_polls = poll_limit;
    run_operation(OPERATION_COMMAND);
  endtask

  task automatic write_word(input int kind, input int field, input int slice, input int word, input int addr,
                            input logic [159:0] value, input bit raw, input bit keep_pending);
    operation_kind = kind;
    operation_field = field;
    operation_slice = slice;
    operation_word = word;
    operation_addr = addr;
    operation_value = value;
    operation_raw = raw;
    operation_keep = keep_pending;
    run_operation(OPERATION_WRITE);
  endtask

  task automatic read_word(input int kind, input int field, input int slice, input int word, input int addr,
                           input bit all_registers, output logic [159:0] data, output logic [1:0] rstatus);
    operation_kind = kind;
    operation_field = field;
    operation_slice = slice;
    operation_word = word;
    operation_addr = addr;
    operation_all = all_registers;
    run_operation(OPERATION_READ);
    data = operation_data;
    rstatus = operation_rstatus;
  endtask

  task automatic check_word(input int kind, input int field, input int slice, input int word, input int addr,
                            input bit all_registers);
    operation_kind = kind;
    operation_field = field;
    operation_slice = slice;
    operation_word = word;
    operation_addr = addr;
    operation_all = all_registers;
    run_operation(OPERATION_CHECK);
  endtask

  task automatic error_read(input bit clear_log, output logic [15:0] ue, output logic [15:0] ce,
                            output logic [31:0] location);
    operation_clear_log = clear_log;
    run_operation(OPERATION_ERROR_READ);
    ue = operation_ue;
    ce = operation_ce;
    location = operation_location;
  endtask

  task automatic sync_table();
    run_operation(OPERATION_SYNC);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run frame
  // ---------------------------------------------------------------------------------------------

  task automatic start_run(input bit reset_values);
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    rst_n = 1'b0;
    presetn = 1'b0;
    #120.0;
    avoid_clk_edge();
    core_reset_release();
    presetn = 1'b1;
    check_on = 1'b1;
    wait_ready(100);
    clear_table(200);
    // The boundary registers start with any content, which the checker counts until the clear; forget those events.
    #(15.0 * PCLK_PERIOD);
    error_read(1'b1, ue, ce, location);
    apb_write(REG_IRQ_STATUS, 32'h7);
    // the register run looks at reset values, from a second reset over the clean table
    if (reset_values) begin
      pulse_resets(1'b1, 1'b1, 120.0);
      wait_ready(100);
    end
  endtask

  task automatic finish_run();
    drain();
    if (keys_sent > 0) begin
      if (results_seen == 0) begin
        fail("keys were sent but no result was seen");
      end
      $display("FIGURE latency_cycles %0d", max_latency);
      if (max_latency != LATENCY) begin
        fail($sformatf("latency %0d, specified %0d", max_latency, LATENCY));
      end
    end
    $display("run %s: %0d keys, %0d results (%0d hits, %0d misses, %0d errors), %0d clk edges", test_name, keys_sent,
             results_seen, hits_seen, misses_seen, errors_seen, clk_edges);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in run %s", failures, test_name);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------------------------

  // Sustained traffic at 31 keys in 32, with table writes, reads and scrubs in the free slots
  task automatic test_workload();
    int blocks;
    int changes;
    real keys_per_cycle;
    logic [31:0] value;
    blocks = 320;
    model.design_random_table(8, 2, 2, 24, 1'b0, 0);
    sync_table();
    apb_write(REG_CTRL, 32'h1);
    traffic = TRAFFIC_31;
    window_start = ((clk_edges / 32) + 3) * 32;
    window_end = window_start + 32 * blocks;
    changes = 0;
    while (clk_edges < window_end) begin
      if (changes % 6 == 5) begin
        check_random_word();
      end else begin
        model.random_change();
        sync_table();
      end
      changes = changes + 1;
    end
    wait (clk_edges >= window_end + LATENCY + 2);
    drain();
    keys_per_cycle = real'(window_results) / real'(window_end - window_start);
    $display("FIGURE keys_per_cycle %0.5f", keys_per_cycle);
    $display("workload: %0d results in %0d cycles, %0d table operations", window_results, window_end - window_start,
             changes);
    if (window_results != 31 * blocks) begin
      fail($sformatf("%0d results in the measured window, expected %0d", window_results, 31 * blocks));
    end
    apb_write(REG_CTRL, 32'h0);
    expect_errors(0, 0, 1'b0);
    apb_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 0) begin
      fail($sformatf("IRQ_STATUS %08h after error-free traffic with scrubbing", value));
    end
  endtask

  // First-match priority over rule 0, rule 959, slices and words, and the summary gate
  task automatic test_priority();
    logic [103:0] low_key;
    logic [103:0] high_key;
    result_t miss;
    miss = '0;
    model.clear_wanted();
    model.keys.delete();
    // field 0 splits at 0x80000000: below it interval 191, above it 255; every other field is in interval 255
    model.wanted_boundary[0][0] = 32'h8000_0000;
    low_key = make_key(32'h1234_5678, model.random_word(), model.random_word(), model.random_word());
    high_key = make_key(32'h9000_0001, model.random_word(), model.random_word(), model.random_word());
    model.keys.push_back(low_key);
    model.keys.push_back(high_key);
    model.keys.push_back(make_key(32'h7FFF_FFFF, model.random_word(), model.random_word(), model.random_word()));
    model.keys.push_back(make_key(32'h8000_0000, model.random_word(), model.random_word(), model.random_word()));
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        for (int f = 0; f < 4; f++) begin
          model.wanted_bitmap[s][f][w][255] = '1;
        end
        model.wanted_bitmap[s][0][w][191] = '1;
      end
    end
    model.wanted_summaries();
    sync_table();
    expect_model(high_key, hit_at(0), "all rules match");
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 90;
    wait_clk(200);

    model.wanted_bitmap[0][2][0][255][0] = 1'b0;
    sync_table();
    expect_model(high_key, hit_at(1), "rule 0 removed");
    wait_clk(100);

    // summary bit of word (0,0) cleared in field 1 only: the word is not read
    model.wanted_level4[1][63][96 + 24 + 0] = 1'b0;
    sync_table();
    expect_model(high_key, hit_at(120), "word (0,0) not read");
    wait_clk(100);

    // word (0,1) empty in field 3 with its summary bit still 1
    model.wanted_bitmap[0][3][1][255] = '0;
    sync_table();
    expect_model(high_key, hit_at(240), "summary over an empty word");
    wait_clk(100);

    // slice 1 has no match: the lowest of slices 2 and 3 wins
    model.wanted_bitmap[1][0][0][255] = '0;
    model.wanted_bitmap[1][0][1][255] = '0;
    model.wanted_bitmap[2][0][0][255] = 120'd1 << 5;
    model.wanted_bitmap[2][0][1][255] = '0;
    model.wanted_bitmap[3][0][0][255] = 120'd1 << 7;
    sync_table();
    expect_model(high_key, hit_at(485), "lowest slice wins");
    wait_clk(100);

    // a higher slice's lower local index loses to a lower slice
    model.wanted_bitmap[0][0][0][255] = 120'd1 << 119;
    model.wanted_level4[1][63][96 + 24 + 0] = 1'b1;
    model.wanted_bitmap[0][2][0][255] = '1;
    model.wanted_bitmap[0][0][1][255] = '0;
    sync_table();
    expect_model(high_key, hit_at(119), "slice 0 local 119 before slice 2 local 5");
    wait_clk(100);

    // only rule 959 below the split, only rule 0 above it
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        model.wanted_bitmap[s][0][w][191] = '0;
        model.wanted_bitmap[s][0][w][255] = '0;
      end
    end
    model.wanted_bitmap[3][0][1][191] = 120'd1 << 119;
    model.wanted_bitmap[3][0][1][255] = '0;
    model.wanted_bitmap[0][0][0][255] = 120'd1;
    sync_table();
    expect_model(low_key, hit_at(959), "rule 959 alone");
    expect_model(high_key, hit_at(0), "rule 0 alone");
    wait_clk(100);

    // the summary bit of rule 959's word cleared in field 2: a miss
    model.wanted_level4[2][63][96 + 24 + 7] = 1'b0;
    sync_table();
    expect_model(low_key, miss, "rule 959 gated off");
    wait_clk(100);

    // no rule at all: every key misses
    model.wanted_level4[2][63][96 + 24 + 7] = 1'b1;
    model.wanted_bitmap[3][0][1][191] = '0;
    model.wanted_bitmap[0][0][0][255] = '0;
    sync_table();
    expect_model(low_key, miss, "no match");
    expect_model(high_key, miss, "no match");
    wait_clk(100);

    // rules 0 and 959 together over both intervals, and every summary bit of interval 255 cleared in field 3
    model.wanted_bitmap[0][0][0][255] = 120'd1;
    model.wanted_bitmap[3][0][1][255] = 120'd1 << 119;
    model.wanted_bitmap[3][0][1][191] = 120'd1 << 119;
    sync_table();
    expect_model(high_key, hit_at(0), "rule 0 before rule 959");
    wait_clk(100);
    model.wanted_level4[3][63][127:120] = 8'h00;
    sync_table();
    expect_model(high_key, miss, "field 3 summary off");
    wait_clk(100);

    // The encoders: field 0 holds a run of ones from local index b up in one word, every other field all ones.
    // Every seventh index of every slice and word is the first match once; word 1 is also gated off once.
    for (int f = 0; f < 4; f++) begin
      model.wanted_level4[f][63][127:120] = 8'hFF;
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 2; w++) begin
          model.wanted_bitmap[s][f][w][255] = '1;
          model.wanted_bitmap[s][f][w][191] = '0;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        for (int b = (3 * s + 5 * w) % 7; b < 120; b += 7) begin
          for (int t = 0; t < 4; t++) begin
            model.wanted_bitmap[t][0][0][255] = '0;
            model.wanted_bitmap[t][0][1][255] = '0;
          end
          model.wanted_bitmap[s][0][w][255] = ~120'd0 << b;
          sync_table();
          expect_model(high_key, hit_at(240 * s + 120 * w + b), "lowest set bit of a run");
        end
        if (w == 1) begin
          model.wanted_level4[2][63][120 + 2 * s + 1] = 1'b0;
          sync_table();
          expect_model(high_key, miss, "word 1 gated off");
          model.wanted_level4[2][63][120 + 2 * s + 1] = 1'b1;
        end
      end
    end
    sync_table();
    wait_clk(40);

    // The bitmap decoders: every field splits at its top bit, interval 255 above the split holds all ones
    // and interval 191 below it holds empty words. A key with one field below the split reads that field's
    // empty words and misses. Every codeword position in turn is flipped in all 32 empty words, and a
    // correction that misses the flipped bit or touches another gives a hit or res_error.
    bitmap_decoder_sweep();
    sync_table();
    wait_clk(40);
    traffic = TRAFFIC_OFF;
  endtask

  // Raw writes of the decoder sweeps, without STATUS polls. While BUSY is high a write to WDATA or CMD is
  // refused and changes nothing, so each register write is offered until it is accepted. An accepted write
  // also shows that the command before it has finished, and the model takes that command's word then.
  task automatic sweep_access(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    bit refused;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b1, addr, value, unused, refused);
      tries = tries + 1;
      if (refused && tries >= 40) begin
        fail($sformatf("write of %08h to %03h refused %0d times", value, addr, tries));
        return;
      end
    end while (refused);
    model.commit_pending();
  endtask

  task automatic sweep_write(input int kind, input int field, input int slice, input int word, input int addr,
                             input logic [159:0] code);
    int n;
    int beats;
    logic [159:0] write_data;
    n = code_bits(kind, field);
    beats = (n + 31) / 32;
    write_data = (code & low_mask(n)) | (RAW_FILLER & ~low_mask(n) & low_mask(32 * beats));
    for (int i = 0; i < beats; i++) begin
      if (wdata_shadow[i] != write_data[32 * i +: 32]) begin
        sweep_access(REG_WDATA0 + 12'(4 * i), write_data[32 * i +: 32]);
        wdata_shadow[i] = write_data[32 * i +: 32];
      end
    end
    sweep_access(REG_CMD, command_word(OP_WRITE_RAW, kind, field, slice, word, addr, 1'b0));
    model.set_pending(kind, field, slice, word, addr, code);
  endtask

  task automatic sweep_finish();
    wait_not_busy(40);
    model.commit_pending();
  endtask

  // A key with one field below the split at that field's top bit and every other field above it, or every
  // field above it when low_field is -1
  function automatic logic [103:0] split_key(input int low_field);
    logic [31:0] values [4];
    logic [31:0] split;
    for (int f = 0; f < 4; f++) begin
      split = 32'd1 << (field_width(f) - 1);
      values[f] = model.random_word() & (split - 32'd1);
      if (f != low_field) begin
        values[f] = values[f] | split;
      end
    end
    return make_key(values[0], values[1], values[2], values[3]);
  endfunction

  task automatic bitmap_decoder_sweep();
    result_t miss;
    miss = '0;
    model.clear_wanted();
    model.keys.delete();
    for (int f = 0; f < 4; f++) begin
      model.wanted_boundary[f][0] = 32'd1 << (field_width(f) - 1);
      model.wanted_level4[f][47][127:120] = 8'hFF;
      model.wanted_level4[f][63][127:120] = 8'hFF;
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 2; w++) begin
          model.wanted_bitmap[s][f][w][255] = '1;
        end
      end
      model.keys.push_back(split_key(f));
    end
    model.keys.push_back(split_key(-1));
    sync_table();
    for (int f = 0; f < 4; f++) begin
      expect_model(model.keys[f], miss, "one field below its split");
    end
    expect_model(model.keys[4], hit_at(0), "every field above its split");
    traffic_percent = 25;
    for (int k = 0; k < 128; k++) begin
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 2; w++) begin
            sweep_write(KIND_BITMAP, f, s, w, 191, 160'd1 << k);
          end
        end
      end
    end
    // then a double error in each word in turn, which gives res_error on the keys of its field
    traffic_percent = 90;
    for (int f = 0; f < 4; f++) begin
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 2; w++) begin
          sweep_write(KIND_BITMAP, f, s, w, 191, (160'd1 << 3) | (160'd1 << 77));
          sweep_write(KIND_BITMAP, f, s, w, 191, '0);
        end
      end
    end
    sweep_finish();
  endtask

  // Scrub with keys absent and single errors at consecutive addresses, then every word read back
  task automatic test_scrub();
    int kinds [9];
    int fields [9];
    int slices [9];
    int words [9];
    int errors [9];
    int expected_ce;
    int addresses;
    logic [159:0] code;
    logic [159:0] fixed;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    logic [31:0] value;
    int polls;
    int n;
    addresses = 4;
    // bitmap macros by scrub position (2 field + word), and the top's level-3 and level-4 macros
    kinds = '{KIND_BITMAP, KIND_BITMAP, KIND_BITMAP, KIND_BITMAP, KIND_BITMAP, KIND_LEVEL3, KIND_LEVEL3, KIND_LEVEL4,
              KIND_LEVEL4};
    fields = '{0, 0, 0, 3, 2, 0, 1, 3, 1};
    slices = '{0, 2, 1, 3, 1, 0, 0, 0, 0};
    words = '{0, 0, 1, 1, 1, 0, 0, 0, 0};
    // bit a of errors[m] marks a single error at address a of macro m
    errors = '{4'b1111, 4'b1110, 4'b0011, 4'b1100, 4'b0001, 4'b1111, 4'b1110, 4'b0111, 4'b1000};
    expected_ce = 0;
    traffic = TRAFFIC_OFF;
    for (int m = 0; m < 9; m++) begin
      for (int a = 0; a < addresses; a++) begin
        n = code_bits(kinds[m], fields[m]);
        code = ecc_encode(model.random_wide() & low_mask(data_bits(kinds[m], fields[m])), data_bits(kinds[m], fields[m]));
        if (errors[m][a]) begin
          code = code ^ (160'd1 << (model.random_word() % n));
          expected_ce = expected_ce + 1;
        end
        write_word(kinds[m], fields[m], slices[m], words[m], a, code, 1'b1, 1'b0);
      end
    end
    // a single error at address 5 of each of the 40 macros
    for (int kind = 0; kind < 3; kind++) begin
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < (kind == KIND_BITMAP ? 4 : 1); s++) begin
          for (int w = 0; w < (kind == KIND_BITMAP ? 2 : 1); w++) begin
            n = code_bits(kind, f);
            code = ecc_encode(model.random_wide() & low_mask(data_bits(kind, f)), data_bits(kind, f));
            write_word(kind, f, s, w, 5, code ^ (160'd1 << (model.random_word() % n)), 1'b1, 1'b0);
            expected_ce = expected_ce + 1;
          end
        end
      end
    end
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_CTRL, 32'h1);
    // writes while the scrubber runs; their staging must not be disturbed
    for (int m = 0; m < 9; m += 2) begin
      write_word(kinds[m], fields[m], slices[m], words[m], 12, model.random_wide(), 1'b0, 1'b0);
    end
    polls = 0;
    do begin
      error_read(1'b0, ue, ce, location);
      polls = polls + 1;
      if (polls > 100) begin
        fail($sformatf("scrubber corrected %0d of %0d words", ce, expected_ce));
        break;
      end
    end while (ce < 16'(expected_ce));
    apb_write(REG_CTRL, 32'h0);
    if (ce != 16'(expected_ce) || ue != 0 || location[31]) begin
      fail($sformatf("after scrubbing: CE %0d UE %0d log %08h, expected CE %0d UE 0", ce, ue, location,
                     expected_ce));
    end
    // write data stays as software left it
    for (int i = 0; i < 5; i++) begin
      expect_register(REG_WDATA0 + 12'(4 * i), wdata_shadow[i], "WDATA after scrubbing");
    end
    apb_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b10 || irq !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h, irq %0b after scrub corrections", value, irq));
    end
    // every scrubbed word now holds its corrected codeword
    for (int m = 0; m < 9; m++) begin
      for (int a = 0; a <= addresses; a++) begin
        code = model.stored_code(kinds[m], fields[m], slices[m], words[m], a);
        void'(ecc_check(code, data_bits(kinds[m], fields[m]), fixed));
        model.store(kinds[m], fields[m], slices[m], words[m], a, fixed);
        check_word(kinds[m], fields[m], slices[m], words[m], a, 1'b0);
      end
      if (m % 2 == 0) begin
        check_word(kinds[m], fields[m], slices[m], words[m], 12, 1'b0);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < (kind == KIND_BITMAP ? 4 : 1); s++) begin
          for (int w = 0; w < (kind == KIND_BITMAP ? 2 : 1); w++) begin
            code = model.stored_code(kind, f, s, w, 5);
            void'(ecc_check(code, data_bits(kind, f), fixed));
            model.store(kind, f, s, w, 5, fixed);
            check_word(kind, f, s, w, 5, 1'b0);
          end
        end
      end
    end
    apb_write(REG_IRQ_STATUS, 32'h7);
    check_irq(3'b000, 3'b010);
    scrub_enable_cleared_before_slot();
  endtask

  // A step still waiting for its read slot when SCRUB_EN is cleared never begins. rst_n puts the walk back at
  // position 0 of address 0, which covers bitmap field 0 word 0 of every slice.
  task automatic scrub_enable_cleared_before_slot();
    logic [159:0] code;
    logic [159:0] fixed;
    logic [159:0] data;
    logic [1:0] rstatus;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    logic [31:0] value;
    int polls;

    // walk at step 0, a zero table and one single error in that step's word
    pulse_resets(1'b1, 1'b0, 120.0);
    wait_ready(100);
    clear_table(200);
    code = ecc_encode(model.random_wide() & low_mask(data_bits(KIND_BITMAP, 0)), data_bits(KIND_BITMAP, 0));
    code = code ^ (160'd1 << (model.random_word() % code_bits(KIND_BITMAP, 0)));
    write_word(KIND_BITMAP, 0, 0, 0, 0, code, 1'b1, 1'b0);
    error_read(1'b1, ue, ce, location);
    apb_write(REG_IRQ_STATUS, 32'h7);

    // SCRUB_EN set and cleared with a key at every edge
    model.keys.push_back(make_key(model.random_word(), model.random_word(), model.random_word(), model.random_word()));
    traffic = TRAFFIC_FULL;
    slot_edge = 0;
    apb_write(REG_CTRL, 32'h1);
    wait_clk(200);
    apb_write(REG_CTRL, 32'h0);

    // The keys go on until the cleared SCRUB_EN has crossed to clk, so that the first slot comes after it.
    wait_clk(40);

    // slots, and still no step
    traffic = TRAFFIC_OFF;
    wait_clk(300);
    error_read(1'b0, ue, ce, location);
    if (ce != 0 || ue != 0) begin
      fail($sformatf("CE %0d UE %0d from slots given after SCRUB_EN was cleared, expected no scrub step", ce, ue));
    end
    read_word(KIND_BITMAP, 0, 0, 0, 0, 1'b0, data, rstatus);
    if (data !== code || rstatus !== 2'd1) begin
      fail($sformatf("READ of %s after SCRUB_EN was cleared: %h with RSTATUS %0d, expected the single error %h",
                     word_name(KIND_BITMAP, 0, 0, 0, 0), data, rstatus, code));
    end
    apb_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("IRQ_STATUS %08h with no scrub step after SCRUB_EN was cleared", value));
    end

    // SCRUB_EN with slots corrects the same word
    apb_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      error_read(1'b0, ue, ce, location);
      polls = polls + 1;
      if (polls > 20) begin
        break;
      end
    end while (ce == 0);
    apb_write(REG_CTRL, 32'h0);
    if (ce != 1 || ue != 0) begin
      fail($sformatf("CE %0d UE %0d with SCRUB_EN set and slots given, expected the single error corrected", ce, ue));
    end
    void'(ecc_check(code, data_bits(KIND_BITMAP, 0), fixed));
    model.store(KIND_BITMAP, 0, 0, 0, 0, fixed);
    check_word(KIND_BITMAP, 0, 0, 0, 0, 1'b0);
    error_read(1'b1, ue, ce, location);
    apb_write(REG_IRQ_STATUS, 32'h7);
    model.keys.delete();
  endtask

  // CLEAR under traffic: every result is the old table's or a miss
  task automatic test_clear();
    model.design_random_table(10, 2, 2, 16, 1'b1, 130);
    sync_table();
    traffic = TRAFFIC_31;
    wait_clk(300);
    key_cleared.delete();
    foreach (model.keys[i]) begin
      key_cleared.push_back(0);
    end
    clear_old_hits = 0;
    clear_misses = 0;
    fork
      begin
        wait_clk(4000);
        if (clear_pending) begin
          traffic = TRAFFIC_RANDOM;
          traffic_percent = 60;
        end
      end
    join_none
    clear_table(3000);
    $display("clear: %0d old results and %0d misses during the clear", clear_old_hits, clear_misses);
    if (clear_misses == 0) begin
      fail("no key missed during the clear");
    end
    traffic = TRAFFIC_31;
    wait_clk(200);
    for (int f = 0; f < 4; f++) begin
      check_word(KIND_BOUNDARY, f, 0, 0, int'(model.random_word() % 15), 1'b0);
      check_word(KIND_LEVEL4, f, 0, 0, 63, 1'b0);
    end
    check_word(KIND_LEVEL3, 2, 0, 0, 15, 1'b0);
    check_word(KIND_BITMAP, 1, 3, 1, 255, 1'b0);
    traffic = TRAFFIC_OFF;
  endtask

  // Memory BIST on all 40 macros, then a write of zero over ones
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] value;
    longint started;
    longint mbist_cycles;
    int polls;
    logic [159:0] data;
    logic [1:0] rstatus;
    // something in the memories first
    model.design_random_table(3, 1, 1, 8, 1'b0, 0);
    sync_table();
    traffic = TRAFFIC_31;
    wait_clk(100);
    drain();

    // into mbist with both resets asserted
    pulse_mode(1'b1);
    expect_register(REG_STATUS, 32'h2, "STATUS in mbist before BIST_START");
    traffic = TRAFFIC_FULL;
    apb_write(REG_IRQ_ENABLE, 32'h4);
    apb_write(REG_IRQ_STATUS, 32'h7);
    run_bist(status, mbist_cycles);
    $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (mbist_cycles > 2920) begin
      fail($sformatf("BIST took %0d clk cycles from the command write to BIST_DONE in STATUS", mbist_cycles));
    end
    if (status[ST_BIST_FAIL]) begin
      fail("BIST_FAIL set");
    end
    if (status[3:0] != 4'b0110) begin
      fail($sformatf("STATUS %08h after BIST, expected BIST_DONE and READY", status));
    end
    check_irq(3'b100, 3'b100);
    check_bist_results("clean BIST");

    // stuck bits in every bitmap macro position and in two search macros
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 2; w++) begin
        add_memory_fault(macro_instance(KIND_BITMAP, s, s, w), 3 + 31 * (2 * s + w), 16 * (2 * s + w) + s, w);
        add_memory_fault(macro_instance(KIND_BITMAP, s, s, w), 8 + 31 * (2 * s + w), 5, w);
      end
    end
    add_memory_fault(macro_instance(KIND_LEVEL3, 1, 0, 0), 40, 103, 1'b1);
    add_memory_fault(macro_instance(KIND_LEVEL4, 2, 0, 0), 63, 136, 1'b0);
    run_bist(status, started);
    if (status[3:0] != 4'b1110) begin
      fail($sformatf("STATUS %08h after BIST with stuck bits, expected BIST_FAIL, BIST_DONE and READY", status));
    end
    check_bist_results("BIST with stuck bits");
    // a core reset clears the fail flags, and so does the next BIST
    pulse_mode(1'b1);
    memory_fault_count = 0;
    check_bist_results("core reset after BIST with stuck bits");
    // The first of the pair also has two bits stuck at 1 in every macro, by an instance text that all 40
    // end in. March C- meets the lower address first in its first read of 0 and last in its last one, so a
    // log that took a later failure than the first would keep the higher address.
    for (int i = 0; i < 2; i++) begin
      if (i == 0) begin
        add_memory_fault(macro_instance(KIND_BITMAP, 3, 1, 1), 200, 7, 1'b1);
        add_memory_fault("u_macro", 21, 37, 1'b1);
        add_memory_fault("u_macro", 50, 90, 1'b1);
      end
      run_bist(status, started);
      if (status[3:0] != (i == 0 ? 4'b1110 : 4'b0110)) begin
        fail($sformatf("STATUS %08h after BIST %0d of the fail flag pair", status, i));
      end
      check_bist_results($sformatf("BIST %0d of the fail flag pair", i));
      memory_fault_count = 0;
    end
    // BIST left every memory at zero; in mbist every cycle is a slot, whatever key_valid does
    model.clear_memories();
    check_word(KIND_BITMAP, 3, 2, 1, 200, 1'b1);
    check_word(KIND_LEVEL4, 0, 0, 0, 5, 1'b1);
    write_word(KIND_LEVEL3, 1, 0, 0, 7, model.random_wide(), 1'b0, 1'b0);
    check_word(KIND_LEVEL3, 1, 0, 0, 7, 1'b0);
    traffic = TRAFFIC_OFF;
    wait_clk(4);

    // back to function
    pulse_mode(1'b0);
    expect_register(REG_STATUS, 32'h2, "STATUS after leaving mbist");
    for (int f = 0; f < 4; f++) begin
      check_word(KIND_LEVEL3, f, 0, 0, int'(model.random_word() % 64), 1'b0);
      check_word(KIND_LEVEL4, f, 0, 0, int'(model.random_word() % 64), 1'b0);
      check_word(KIND_BITMAP, f, int'(model.random_word() % 4), int'(model.random_word() % 2), int'(model.random_word() % 256), 1'b0);
    end
    // a write of zero over ones reads back zero
    for (int kind = 0; kind < 4; kind++) begin
      int f;
      int a;
      int s;
      int w;
      f = int'(model.random_word() % 4);
      s = int'(model.random_word() % 4);
      w = int'(model.random_word() % 2);
      a = int'(model.random_word() % (kind == KIND_BITMAP ? 256 : (kind == KIND_BOUNDARY ? 15 : 64)));
      write_word(kind, f, s, w, a, '1, 1'b1, 1'b0);
      check_word(kind, f, s, w, a, 1'b0);
      write_word(kind, f, s, w, a, '0, 1'b0, 1'b0);
      read_word(kind, f, s, w, a, 1'b1, data, rstatus);
      if (data != 0 || rstatus != 0) begin
        fail($sformatf("zero over ones in %s reads %h, RSTATUS %0d", word_name(kind, f, s, w, a), data, rstatus));
      end
    end
    // lookups work again
    model.design_random_table(4, 1, 1, 8, 1'b0, 0);
    sync_table();
    traffic = TRAFFIC_31;
    wait_clk(300);
    traffic = TRAFFIC_OFF;
  endtask

  // BIST_START, then STATUS once BUSY has fallen
  task automatic run_bist(output logic [31:0] status, output longint cycles);
    longint started;
    int polls;
    command_word_no_wait(command_word(OP_BIST_START, 0, 0, 0, 0, 0, 1'b0));
    started = apb_edge;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > 400) begin
        fail("BIST_DONE did not rise");
        break;
      end
    end while (!status[ST_BIST_DONE]);
    cycles = apb_edge - started;
    while (status[ST_BUSY] && polls < 420) begin
      apb_read(REG_STATUS, status);
      polls = polls + 1;
    end
  endtask

  function automatic string macro_instance(input int kind, input int f, input int s, input int w);
    if (kind == KIND_BITMAP) begin
      return $sformatf("u_slice%0d.g_field[%0d].g_word[%0d].u_bitmap.u_macro", s, f, w);
    end
    return $sformatf("u_search.g_field[%0d].u_field.u_level%0d.u_macro", f, kind == KIND_LEVEL3 ? 3 : 4);
  endfunction

  function automatic void add_memory_fault(input string macro_name, input int address, input int bit_index, input bit value);
    memory_fault_instance[memory_fault_count] = macro_name;
    memory_fault_address[memory_fault_count] = address;
    memory_fault_bit[memory_fault_count] = bit_index;
    memory_fault_value[memory_fault_count] = value;
    memory_fault_count = memory_fault_count + 1;
  endfunction

  // BIST_RESULT of all 40 macros against the lowest faulty address of each in the fault table
  task automatic check_bist_results(input string when);
    logic [31:0] value;
    logic [31:0] expected;
    string macro_name;
    for (int kind = 0; kind < 3; kind++) begin
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < (kind == KIND_BITMAP ? 4 : 1); s++) begin
          for (int w = 0; w < (kind == KIND_BITMAP ? 2 : 1); w++) begin
            macro_name = macro_instance(kind, f, s, w);
            expected = 0;
            for (int i = memory_fault_count - 1; i >= 0; i--) begin
              if (memory_fault_applies(i, macro_name, memory_fault_address[i])
                  && (expected == 0 || memory_fault_address[i] < int'(expected[7:0]))) begin
                expected = 32'h100 | 32'(memory_fault_address[i]);
              end
            end
            command(command_word(OP_BIST_RESULT, kind, f, s, w, 0, 1'b0), 100);
            apb_read(REG_RDATA0, value);
            $display("BIST_RESULT %s %s: %s, first failing address %0d", when, macro_name,
                     value[8] ? "fail" : "pass", value[7:0]);
            if (value != expected) begin
              fail($sformatf("%s: BIST_RESULT of macro kind %0d field %0d slice %0d word %0d: %08h, expected %08h",
                             when, kind, f, s, w, value, expected));
            end
          end
        end
      end
    end
  endtask

  task automatic command_word_no_wait(input logic [31:0] word);
    logic [31:0] unused;
    bit err;
    apb_access(1'b1, REG_CMD, word, unused, err);
    if (err) begin
      fail($sformatf("command %08h refused", word));
    end
  endtask

  // mbist_mode changes only while both resets are asserted
  task automatic pulse_mode(input bit in_mbist);
    avoid_clk_edge();
    core_reset_assert();
    apb_reset_assert();
    #30.0;
    mbist_mode = in_mbist;
    #90.0;
    avoid_clk_edge();
    core_reset_release();
    presetn = 1'b1;
    wait_ready(100);
  endtask

  // Single and double errors in flop boundary registers: res_error, repair, counts, log, irq
  task automatic test_boundary();
    longint longest_window;
    logic [159:0] original;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    longint elapsed;
    int singles [3][2];
    longest_window = 0;
    model.design_random_table(6, 1, 1, 16, 1'b0, 0);
    sync_table();
    apb_write(REG_IRQ_ENABLE, 32'h3);
    expect_errors(0, 0, 1'b0);
    traffic = TRAFFIC_31;
    wait_clk(100);

    // single errors: a data bit at level 1, the parity bit and a check bit at level 2
    singles = '{'{1, 0}, '{3, 7}, '{2, 14}};
    for (int i = 0; i < 3; i++) begin
      int f;
      int index;
      int flip;
      f = singles[i][0];
      index = singles[i][1];
      original = model.stored_code(KIND_BOUNDARY, f, 0, 0, index);
      case (i)
        0: flip = 31;
        1: flip = code_bits(KIND_BOUNDARY, f) - 1;
        default: flip = field_width(f) + 2;
      endcase
      transient = 1'b1;
      transient_state = 0;
      transient_count = 0;
      write_word(KIND_BOUNDARY, f, 0, 0, index, original ^ (160'd1 << flip), 1'b1, 1'b1);
      wait_clk(100);
      model.pending_valid = 1'b0;
      transient = 1'b0;
      wait_clk(LATENCY + 2);
      if (transient_count == 0) begin
        fail($sformatf("no res_error while boundary register %0d of field %0d held a single error", index, f));
      end else if (transient_last - transient_first > REPAIR_WINDOW) begin
        fail($sformatf("single error in boundary register %0d of field %0d stood for %0d cycles", index, f,
                       transient_last - transient_first));
      end
      check_word(KIND_BOUNDARY, f, 0, 0, index, 1'b0);
    end
    // a single error in each of the 60 registers, each repaired in place
    for (int f = 0; f < 4; f++) begin
      for (int index = 0; index < 15; index++) begin
        original = model.stored_code(KIND_BOUNDARY, f, 0, 0, index);
        transient = 1'b1;
        transient_state = 0;
        transient_count = 0;
        write_word(KIND_BOUNDARY, f, 0, 0, index,
                   original ^ (160'd1 << (model.random_word() % code_bits(KIND_BOUNDARY, f))), 1'b1, 1'b1);
        wait_clk(64);
        model.pending_valid = 1'b0;
        transient = 1'b0;
        wait_clk(LATENCY + 2);
        if (transient_count == 0 || transient_last - transient_first > REPAIR_WINDOW) begin
          fail($sformatf("single error in boundary register %0d of field %0d: %0d error results over %0d cycles",
                         index, f, transient_count, transient_last - transient_first));
        end
        if (transient_last - transient_first > longest_window) begin
          longest_window = transient_last - transient_first;
        end
      end
    end
    for (int f = 0; f < 4; f++) begin
      for (int index = 0; index < 15; index++) begin
        check_word(KIND_BOUNDARY, f, 0, 0, index, 1'b0);
      end
    end
    $display("boundary registers: single errors stood for at most %0d cycles", longest_window + 1);
    expect_errors(0, 63, 1'b0);
    check_irq(3'b110, 3'b011);
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_irq(3'b100, 3'b011);
    apb_write(REG_IRQ_STATUS, 32'h4);
    check_irq(3'b000, 3'b011);

    // a double error at level 2 of field 3 stands until it is rewritten
    original = model.stored_code(KIND_BOUNDARY, 3, 0, 0, 4);
    first_error_edge = 0;
    write_word(KIND_BOUNDARY, 3, 0, 0, 4, original ^ 160'h21, 1'b1, 1'b0);
    wait_clk(600);
    error_read(1'b0, ue, ce, location);
    elapsed = command_edge - first_error_edge;
    if (first_error_edge == 0 || 64'(ue) + 1 < elapsed / 60 || 64'(ue) > elapsed / 60 + 2 || ce != 63) begin
      fail($sformatf("UE %0d CE %0d about %0d cycles after a double error in a boundary register", ue, ce, elapsed));
    end
    if ((location & ~32'h0000_0F00) != {1'b1, 11'd0, 8'd4, 2'd0, 2'd0, 2'd3, 2'd3, 4'd0}) begin
      fail($sformatf("error log %08h, expected boundary register 4 of field 3", location));
    end
    check_irq(3'b101, 3'b011);
    check_word(KIND_BOUNDARY, 3, 0, 0, 4, 1'b0);

    // a second double error, at level 1 of field 0, does not replace the logged location
    original = model.stored_code(KIND_BOUNDARY, 0, 0, 0, 1);
    write_word(KIND_BOUNDARY, 0, 0, 0, 1, original ^ (160'd1 << 38) ^ (160'd1 << 3), 1'b1, 1'b0);
    wait_clk(150);
    error_read(1'b0, ue, ce, location);
    if ((location & ~32'h0000_0F00) != {1'b1, 11'd0, 8'd4, 2'd0, 2'd0, 2'd3, 2'd3, 4'd0}) begin
      fail($sformatf("error log %08h after a second location, expected the first", location));
    end

    // rewritten: lookups are clean again
    sync_table();
    wait_clk(150);
    error_read(1'b1, ue, ce, location);
    expect_errors(0, 0, 1'b0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    check_irq(3'b000, 3'b011);

    // per field: a single error in the top data bit is repaired; three errors whose syndrome names no bit are not
    for (int f = 0; f < 4; f++) begin
      int index;
      index = int'(model.random_word() % 15);
      original = model.stored_code(KIND_BOUNDARY, f, 0, 0, index);
      transient = 1'b1;
      transient_state = 0;
      transient_count = 0;
      write_word(KIND_BOUNDARY, f, 0, 0, index, original ^ (160'd1 << (field_width(f) - 1)), 1'b1, 1'b1);
      wait_clk(64);
      model.pending_valid = 1'b0;
      transient = 1'b0;
      wait_clk(LATENCY + 2);
      if (transient_count == 0 || transient_last - transient_first > REPAIR_WINDOW) begin
        fail($sformatf("single error in the top data bit of boundary register %0d of field %0d", index, f));
      end
      write_word(KIND_BOUNDARY, f, 0, 0, index, original ^ uncorrectable_triple(f), 1'b1, 1'b0);
      wait_clk(130);
      error_read(1'b1, ue, ce, location);
      if (ue == 0 || ce != 1) begin
        fail($sformatf("three errors with an unused syndrome in field %0d: UE %0d CE %0d, expected UE and no CE",
                       f, ue, ce));
      end
      check_word(KIND_BOUNDARY, f, 0, 0, index, 1'b0);
      sync_table();
      wait_clk(70);
      error_read(1'b1, ue, ce, location);
    end
    expect_errors(0, 0, 1'b0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    wait_clk(100);

    // a single error that rst_n finds in a boundary register is repaired and counted once after it
    error_across_core_reset();
    apb_write(REG_IRQ_STATUS, 32'h7);
    drain();
    event_spacing();
  endtask

  // Error events cross to pclk as toggles at least EVENT_SPACING clk cycles apart, so that every change is
  // seen. The bit under test is cleared as soon as irq shows it, and it must not come back sooner than that
  // spacing, counted in whole pclk cycles. The clearing write starts at the falling edge that saw irq and
  // lands two rising edges after the bit was set.
  task automatic irq_spacing(input int irq_bit, input realtime window, input int least_rises);
    realtime deadline;
    realtime last;
    realtime shortest;
    realtime allowed;
    int rises;
    bit timed;
    allowed = PCLK_PERIOD * $floor(real'(EVENT_SPACING) * period_ns / PCLK_PERIOD);
    rises = 0;
    last = 0.0;
    shortest = window;
    deadline = $realtime + window;
    @(negedge pclk);
    // A bit that is already set when the window opens was set at an unknown time before it, so no
    // interval is measured from it.
    timed = !irq;
    if (!timed) begin
      $display("IRQ_STATUS bit %0d already set at %0.1f ns, when the window opens", irq_bit, $realtime);
    end
    while ($realtime < deadline) begin
      if (irq) begin
        if (rises > 0 && (timed || rises > 1) && $realtime - last < shortest) begin
          shortest = $realtime - last;
        end
        last = $realtime;
        rises = rises + 1;
        // the bus has been idle, so the write starts at this edge
        apb_idle_at = $realtime;
        apb_write(REG_IRQ_STATUS, 32'd1 << irq_bit);
      end else begin
        @(negedge pclk);
      end
    end
    $display("IRQ_STATUS bit %0d: set %0d times in %0.0f ns, at least %0.1f ns apart", irq_bit, rises, window,
             shortest);
    if (rises < least_rises) begin
      fail($sformatf("IRQ_STATUS bit %0d set only %0d times in %0.0f ns of error events", irq_bit, rises, window));
    end
    if (shortest < allowed - 0.5) begin
      fail($sformatf("IRQ_STATUS bit %0d set again %0.1f ns after it was cleared, under %0d clk cycles", irq_bit,
                     shortest, EVENT_SPACING));
    end
  endtask

  task automatic event_spacing();
    logic [159:0] code;
    logic [159:0] fixed;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;

    // UE: double errors in register 0 of fields 0 and 2, which the checker visits 30 cycles apart
    apb_write(REG_IRQ_ENABLE, 32'h1);
    for (int f = 0; f < 4; f += 2) begin
      code = model.stored_code(KIND_BOUNDARY, f, 0, 0, 0);
      write_word(KIND_BOUNDARY, f, 0, 0, 0, code ^ 160'h6, 1'b1, 1'b0);
    end
    apb_write(REG_IRQ_STATUS, 32'h7);
    irq_spacing(IRQ_UE, 1200.0, 10);
    sync_table();
    error_read(1'b1, ue, ce, location);

    // CE: single errors at address 0 of every level-3 and level-4 macro, which the scrubber reads in its
    // first eight steps from rst_n, each step with a write-back
    for (int kind = KIND_LEVEL3; kind <= KIND_LEVEL4; kind++) begin
      for (int f = 0; f < 4; f++) begin
        code = model.stored_code(kind, f, 0, 0, 0);
        write_word(kind, f, 0, 0, 0, code ^ (160'd1 << ((37 * f + 53 * kind) % code_bits(kind, f))), 1'b1, 1'b0);
      end
    end
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_CTRL, 32'h1);
    irq_spacing(IRQ_CE, 1000.0, 3);
    apb_write(REG_CTRL, 32'h0);
    expect_errors(0, 8, 1'b0);
    for (int kind = KIND_LEVEL3; kind <= KIND_LEVEL4; kind++) begin
      for (int f = 0; f < 4; f++) begin
        code = model.stored_code(kind, f, 0, 0, 0);
        void'(ecc_check(code, data_bits(kind, f), fixed));
        model.store(kind, f, 0, 0, 0, fixed);
        check_word(kind, f, 0, 0, 0, 1'b0);
      end
    end
    error_read(1'b1, ue, ce, location);
    apb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // A command with no key in one chosen slot and a key in every other cycle; returns the slot's edge
  task automatic slotted_command(input logic [31:0] word, input int ahead, output longint slot);
    logic [31:0] unused;
    bit err;
    traffic = TRAFFIC_FULL;
    slot = clk_edges + ahead;
    slot_edge = slot;
    apb_access(1'b1, REG_CMD, word, unused, err);
    if (err) begin
      fail($sformatf("command %08h refused", word));
    end
  endtask

  task automatic wait_not_busy(input int poll_limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls = polls + 1;
      if (polls > poll_limit) begin
        fail("command still busy");
        return;
      end
    end while (status[ST_BUSY]);
  endtask

  // Waits until the result of every key taken up to the given edge is judged
  task automatic wait_judged(input longint last_edge);
    wait (clk_edges >= last_edge + LATENCY + 1);
    @(negedge clk);
  endtask

  // A single error is injected into register 0 of field 0 just after the checker's visit, and rst_n follows before
  // the next visit. The checker's schedule comes from the keys: with a key in every other cycle, the last key with
  // res_error marks the repair of a first injection, and visits repeat every 60 cycles. After rst_n the checker
  // starts again at that register, repairs it at once and counts one correction.
  task automatic error_across_core_reset();
    logic [103:0] saved_keys [$];
    logic [159:0] original;
    logic [159:0] faulty;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    logic [31:0] unused;
    bit err;
    longint repair_edge;
    longint slot;
    longint release_edge;
    int beats;
    // Keys whose field 0 holds its largest value pass every boundary of the field, so only the error shows.
    saved_keys = model.keys;
    foreach (model.keys[k]) begin
      model.keys[k] = with_field(model.keys[k], 0, field_mask(0));
    end
    original = model.stored_code(KIND_BOUNDARY, 0, 0, 0, 0);
    faulty = original ^ (160'd1 << (model.random_word() % code_bits(KIND_BOUNDARY, 0)));
    beats = (code_bits(KIND_BOUNDARY, 0) + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      set_wdata(b, faulty[32 * b +: 32]);
    end

    // the checker's visit, from the repair of a first injection
    transient = 1'b1;
    transient_state = 0;
    transient_count = 0;
    model.set_pending(KIND_BOUNDARY, 0, 0, 0, 0, faulty);
    slotted_command(command_word(OP_WRITE_RAW, KIND_BOUNDARY, 0, 0, 0, 0, 1'b0), 70, slot);
    wait_not_busy(40);
    wait_judged(slot + 70);
    if (transient_count == 0 || transient_last - slot > REPAIR_WINDOW) begin
      fail($sformatf("single error in boundary register 0 of field 0: %0d error results, the last %0d edges after the slot",
                     transient_count, transient_last - slot));
    end
    repair_edge = transient_last;

    // the second injection just after a visit, and rst_n well before the next
    transient_state = 0;
    transient_count = 0;
    while (repair_edge - 57 < clk_edges + 70) begin
      repair_edge = repair_edge + 60;
    end
    slot = repair_edge - 57;
    slot_edge = slot;
    apb_access(1'b1, REG_CMD, command_word(OP_WRITE_RAW, KIND_BOUNDARY, 0, 0, 0, 0, 1'b0), unused, err);
    if (err) begin
      fail("WRITE_RAW refused");
    end
    wait (clk_edges >= slot + 25);
    @(negedge clk);
    if (transient_count == 0) begin
      fail("testbench: no key saw the injected error before rst_n");
    end
    pulse_resets(1'b1, 1'b0, 120.0);
    release_edge = core_ignore_until - 2;
    wait_judged(release_edge + 70);
    $display("error across rst_n: last error key %0d edges after the release", transient_last - release_edge);
    if (transient_last - release_edge > FIRST_REPAIR_EDGE) begin
      fail($sformatf("single error in boundary register 0 of field 0 stood until edge %0d after rst_n rose",
                     transient_last - release_edge));
    end
    transient = 1'b0;
    model.pending_valid = 1'b0;
    wait_ready(100);
    expect_errors(0, 1, 1'b0);
    traffic = TRAFFIC_31;
    check_word(KIND_BOUNDARY, 0, 0, 0, 0, 1'b0);
    error_read(1'b1, ue, ce, location);
    model.keys = saved_keys;
  endtask

  // three flipped bits of a boundary codeword whose syndrome is no position: uncorrectable with a parity error
  function automatic logic [159:0] uncorrectable_triple(input int field);
    logic [159:0] flips;
    logic [159:0] fixed;
    int n;
    n = code_bits(KIND_BOUNDARY, field);
    for (int tries = 0; tries < 100000; tries++) begin
      flips = (160'd1 << (model.random_word() % n)) | (160'd1 << (model.random_word() % n))
              | (160'd1 << (model.random_word() % n));
      if ($countones(flips) == 3 && ecc_check(flips, field_width(field), fixed) == 2) begin
        return flips;
      end
    end
    fail("testbench found no uncorrectable triple error");
    return '0;
  endfunction

  // Scrubs until the UE count reaches a number, then stops the scrubber
  logic [15:0] scrub_ue;
  logic [15:0] scrub_ce;
  logic [31:0] scrub_location;

  task automatic scrub_until_uncorrectable(input int wanted);
    int polls;
    apb_write(REG_CTRL, 32'h1);
    polls = 0;
    do begin
      error_read(1'b0, scrub_ue, scrub_ce, scrub_location);
      polls = polls + 1;
      if (polls > 40) begin
        fail($sformatf("scrubber found %0d uncorrectable words of %0d", scrub_ue, wanted));
        break;
      end
    end while (scrub_ue < 16'(wanted));
    apb_write(REG_CTRL, 32'h0);
  endtask

  // The level-3 and level-4 decoders, one field at a time. Every field splits at its top bit, and a value
  // below the split takes level-3 node 11, which holds zero boundaries, and level-4 node 47, which holds the
  // boundaries 1, 2 and 3. The field under test takes the values 0 to 3 and so reaches each child of node 47,
  // and the other fields are 0 and take child 0. In the field under test only word (3, 1) is enabled, over one
  // rule that differs by child, and every other word holds all ones. Each flip of a compared data bit then
  // changes some key's result: a level-3 boundary bit sends the key of value 0 to the empty node 46, a
  // level-4 boundary bit moves a key to another child, and a summary bit gates word (3, 1) off or lets a lower
  // word win. Every codeword position of both words is flipped in turn.
  task automatic search_decoder_sweep();
    logic [159:0] code;
    for (int f = 0; f < 4; f++) begin
      model.clear_wanted();
      model.keys.delete();
      for (int g = 0; g < 4; g++) begin
        model.wanted_boundary[g][0] = 32'd1 << (field_width(g) - 1);
        model.wanted_level4[g][47][95:0] = {32'd3, 32'd2, 32'd1};
        if (g == f) begin
          model.wanted_level4[g][47][127:96] = {4{8'h80}};
        end else begin
          model.wanted_level4[g][47][103:96] = 8'hFF;
        end
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 2; w++) begin
            for (int c = 0; c < 4; c++) begin
              if (g != f) begin
                model.wanted_bitmap[s][g][w][188 + c] = (c == 0) ? '1 : '0;
              end else if (s == 3 && w == 1) begin
                model.wanted_bitmap[s][g][w][188 + c] = 120'd1 << (30 * c + 7);
              end else begin
                model.wanted_bitmap[s][g][w][188 + c] = '1;
              end
            end
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        model.keys.push_back(with_field(104'd0, f, 32'(c)));
      end
      sync_table();
      for (int c = 0; c < 4; c++) begin
        expect_model(model.keys[c], hit_at(840 + 30 * c + 7), "one rule a child of level-4 node 47");
      end
      traffic = TRAFFIC_RANDOM;
      traffic_percent = 25;
      // the key of value 0 also sees a boundary bit flipped at level 3 of any other field, so the level-3
      // words of all fields are swept together under the first field's table
      if (f == 0) begin
        for (int k = 0; k < code_bits(KIND_LEVEL3, 0); k++) begin
          for (int g = 0; g < 4; g++) begin
            sweep_write(KIND_LEVEL3, g, 0, 0, 11, 160'd1 << k);
          end
        end
      end
      // a level-4 flip stands for one write only, and some flips show in one key alone
      traffic_percent = 90;
      code = model.stored_code(KIND_LEVEL4, f, 0, 0, 47);
      for (int k = 0; k < code_bits(KIND_LEVEL4, f); k++) begin
        sweep_write(KIND_LEVEL4, f, 0, 0, 47, code ^ (160'd1 << k));
      end
      sweep_finish();
      drain();
    end
  endtask

  // Single and double errors in bitmap, level-3 and level-4 words; then the scrubber's count and log
  task automatic test_memory_errors();
    logic [103:0] key;
    int node3;
    int node4;
    int interval;
    bit path_ue;
    int s;
    int w;
    int f;
    logic [159:0] code;
    logic [7:0] enables;
    logic [31:0] value;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    search_decoder_sweep();
    model.design_random_table(8, 2, 2, 16, 1'b0, 0);
    sync_table();
    traffic = TRAFFIC_31;
    wait_clk(100);
    for (int round = 0; round < 6; round++) begin
      // a word on a key's path
      key = model.keys[model.random_word() % model.keys.size()];
      f = int'(model.random_word() % 4);
      model.path(f, field_value(key, f), 1'b0, node3, node4, interval, path_ue);
      enables = 8'hFF;
      for (int g = 0; g < 4; g++) begin
        int level3_node;
        int level4_node;
        int interval_index;
        model.path(g, field_value(key, g), 1'b0, level3_node, level4_node, interval_index, path_ue);
        enables = enables & model.summary(g, interval_index, 1'b0);
      end
      s = int'(model.random_word() % 4);
      w = int'(model.random_word() % 2);
      for (int i = 0; i < 8; i++) begin
        if (enables[2 * s + w]) begin
          break;
        end
        s = (s + w) % 4;
        w = 1 - w;
      end
      for (int kind = 0; kind < 3; kind++) begin
        int addr;
        int n;
        int first;
        int second;
        addr = (kind == KIND_BITMAP) ? interval : ((kind == KIND_LEVEL3) ? node3 : node4);
        n = code_bits(kind, f);
        code = model.stored_code(kind, f, s, w, addr);
        first = int'(model.random_word() % n);
        second = (first + 1 + int'(model.random_word() % (n - 1))) % n;
        if (round < 3) begin
          // single error: lookups correct it, READ returns it as stored
          write_word(kind, f, s, w, addr, code ^ (160'd1 << first), 1'b1, 1'b0);
        end else begin
          // double error: res_error on every key that reads the word
          write_word(kind, f, s, w, addr, code ^ (160'd1 << first) ^ (160'd1 << second), 1'b1, 1'b0);
        end
        check_word(kind, f, s, w, addr, 1'b0);
        wait_clk(64);
      end
      sync_table();
    end
    // a double error in a bitmap word that no key reads gives no res_error
    for (int i = 0; i < 2; i++) begin
      key = model.keys[model.random_word() % model.keys.size()];
      f = int'(model.random_word() % 4);
      model.path(f, field_value(key, f), 1'b0, node3, node4, interval, path_ue);
      s = int'(model.random_word() % 4);
      w = int'(model.random_word() % 2);
      model.wanted_level4[f][interval >> 2][96 + 8 * (interval & 3) + 2 * s + w] = 1'b0;
      sync_table();
      code = model.stored_code(KIND_BITMAP, f, s, w, interval);
      write_word(KIND_BITMAP, f, s, w, interval, code ^ 160'h3, 1'b1, 1'b0);
      wait_clk(64);
    end
    sync_table();
    wait_clk(40);
    traffic = TRAFFIC_OFF;
    apb_read(REG_IRQ_STATUS, value);
    if (value[1:0] != 0) begin
      fail($sformatf("IRQ_STATUS %08h: lookups and READ must not raise UE or CE", value));
    end
    expect_errors(0, 0, 1'b0);

    // The scrubber walks positions 0 to 7 at each address, counts, logs the first location and raises irq.
    // Step (5, 0) finds an uncorrectable word in slice 3 before step (2, 1) finds three more.
    code = model.stored_code(KIND_BITMAP, 2, 3, 1, 0);
    write_word(KIND_BITMAP, 2, 3, 1, 0, code ^ (160'd9 << 40), 1'b1, 1'b0);
    code = model.stored_code(KIND_BITMAP, 1, 2, 0, 1);
    write_word(KIND_BITMAP, 1, 2, 0, 1, code ^ 160'h11, 1'b1, 1'b0);
    code = model.stored_code(KIND_BITMAP, 1, 3, 0, 1);
    write_word(KIND_BITMAP, 1, 3, 0, 1, code ^ (160'd3 << 100), 1'b1, 1'b0);
    code = model.stored_code(KIND_LEVEL3, 2, 0, 0, 1);
    write_word(KIND_LEVEL3, 2, 0, 0, 1, code ^ (160'd5 << 60), 1'b1, 1'b0);
    code = model.stored_code(KIND_BITMAP, 0, 1, 1, 0);
    write_word(KIND_BITMAP, 0, 1, 1, 0, code ^ (160'd1 << 77), 1'b1, 1'b0);
    code = model.stored_code(KIND_LEVEL4, 1, 0, 0, 0);
    write_word(KIND_LEVEL4, 1, 0, 0, 0, code ^ (160'd1 << 136), 1'b1, 1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_IRQ_STATUS, 32'h7);
    scrub_until_uncorrectable(4);
    if (scrub_ue != 4 || scrub_ce != 2) begin
      fail($sformatf("scrub counts UE %0d CE %0d, expected 4 and 2", scrub_ue, scrub_ce));
    end
    if (scrub_location != {1'b1, 11'd0, 8'd0, 2'd1, 2'd3, 2'd2, 2'd0, 4'd0}) begin
      fail($sformatf("error log %08h, expected bitmap slice 3 field 2 word 1 address 0", scrub_location));
    end
    check_irq(3'b111, 3'b001);
    code = model.stored_code(KIND_BITMAP, 0, 1, 1, 0);
    model.store(KIND_BITMAP, 0, 1, 1, 0, code ^ (160'd1 << 77));
    code = model.stored_code(KIND_LEVEL4, 1, 0, 0, 0);
    model.store(KIND_LEVEL4, 1, 0, 0, 0, code ^ (160'd1 << 136));
    check_word(KIND_BITMAP, 0, 1, 1, 0, 1'b0);
    check_word(KIND_LEVEL4, 1, 0, 0, 0, 1'b0);
    check_word(KIND_BITMAP, 1, 2, 0, 1, 1'b0);
    check_word(KIND_LEVEL3, 2, 0, 0, 1, 1'b0);
    check_word(KIND_BITMAP, 2, 3, 1, 0, 1'b0);

    // rst_n alone clears the counts and the log and sends the scrubber back to address 0;
    // with step (5, 0) repaired, the lowest slice of step (2, 1) is logged
    write_word(KIND_BITMAP, 2, 3, 1, 0, model.stored_code(KIND_BITMAP, 2, 3, 1, 0) ^ (160'd9 << 40), 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, 120.0);
    wait_ready(100);
    expect_errors(0, 0, 1'b0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    scrub_until_uncorrectable(3);
    if (scrub_ue != 3 || scrub_ce != 0) begin
      fail($sformatf("scrub counts UE %0d CE %0d after rst_n, expected 3 and 0", scrub_ue, scrub_ce));
    end
    if (scrub_location != {1'b1, 11'd0, 8'd1, 2'd0, 2'd2, 2'd1, 2'd0, 4'd0}) begin
      fail($sformatf("error log %08h, expected bitmap slice 2 field 1 word 0 address 1", scrub_location));
    end
    check_irq(3'b101, 3'b001);

    // with step (2, 1) repaired too, a level-4 word of the top is the first location
    write_word(KIND_BITMAP, 1, 2, 0, 1, model.stored_code(KIND_BITMAP, 1, 2, 0, 1) ^ 160'h11, 1'b1, 1'b0);
    write_word(KIND_BITMAP, 1, 3, 0, 1, model.stored_code(KIND_BITMAP, 1, 3, 0, 1) ^ (160'd3 << 100), 1'b1, 1'b0);
    write_word(KIND_LEVEL3, 2, 0, 0, 1, model.stored_code(KIND_LEVEL3, 2, 0, 0, 1) ^ (160'd5 << 60), 1'b1, 1'b0);

    // slices 0 and 1 at step (3, 0): slice 0 is logged, and slice 1 once slice 0 is repaired
    write_word(KIND_BITMAP, 1, 0, 1, 0, model.stored_code(KIND_BITMAP, 1, 0, 1, 0) ^ (160'd3 << 7), 1'b1, 1'b0);
    write_word(KIND_BITMAP, 1, 1, 1, 0, model.stored_code(KIND_BITMAP, 1, 1, 1, 0) ^ (160'd3 << 90), 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, 120.0);
    wait_ready(100);
    scrub_until_uncorrectable(2);
    if (scrub_ue != 2 || scrub_location != {1'b1, 11'd0, 8'd0, 2'd1, 2'd0, 2'd1, 2'd0, 4'd0}) begin
      fail($sformatf("UE %0d, error log %08h, expected bitmap slice 0 field 1 word 1 address 0", scrub_ue,
                     scrub_location));
    end
    write_word(KIND_BITMAP, 1, 0, 1, 0, model.stored_code(KIND_BITMAP, 1, 0, 1, 0) ^ (160'd3 << 7), 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, 120.0);
    wait_ready(100);
    scrub_until_uncorrectable(1);
    if (scrub_ue != 1 || scrub_location != {1'b1, 11'd0, 8'd0, 2'd1, 2'd1, 2'd1, 2'd0, 4'd0}) begin
      fail($sformatf("UE %0d, error log %08h, expected bitmap slice 1 field 1 word 1 address 0", scrub_ue,
                     scrub_location));
    end
    write_word(KIND_BITMAP, 1, 1, 1, 0, model.stored_code(KIND_BITMAP, 1, 1, 1, 0) ^ (160'd3 << 90), 1'b1, 1'b0);

    write_word(KIND_LEVEL4, 3, 0, 0, 1, model.stored_code(KIND_LEVEL4, 3, 0, 0, 1) ^ (160'd3 << 120), 1'b1, 1'b0);
    pulse_resets(1'b1, 1'b0, 120.0);
    wait_ready(100);
    scrub_until_uncorrectable(1);
    if (scrub_ue != 1 || (scrub_location & ~32'h0000_0F00) != {1'b1, 11'd0, 8'd1, 4'd0, 2'd3, 2'd2, 4'd0}) begin
      fail($sformatf("UE %0d, error log %08h, expected level-4 word 1 of field 3", scrub_ue, scrub_location));
    end
    error_read(1'b1, ue, ce, location);
    expect_errors(0, 0, 1'b0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    check_irq(3'b000, 3'b001);
  endtask

  // One command with a reset at a chosen time of its life; then a READ must return its own data.
  // Word A (boundary 9 of field 2) is the command's target, word B (boundary 10 of field 3) is read after.
  task automatic reset_during_command(input bit core, input bit apb, input realtime offset, input bit no_slot,
                                      input bit is_write);
    logic [159:0] old_code;
    logic [159:0] new_code;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] rdata_before;
    logic [31:0] status;
    logic [159:0] data;
    logic [1:0] rstatus;
    bit err;
    bit done;
    realtime start;
    old_code = model.stored_code(KIND_BOUNDARY, 2, 0, 0, 9);
    new_value = (model.boundary_data[2][9] + 32'h0101 + (model.random_word() % 32'h100)) & 32'hFFFF;
    new_code = ecc_encode(160'(new_value), 16);
    if (is_write) begin
      set_wdata(0, new_value);
    end
    if (!apb) begin
      apb_write(REG_IRQ_STATUS, 32'h7);
    end
    rdata_before = rdata0_shadow;
    traffic = no_slot ? TRAFFIC_FULL : TRAFFIC_RANDOM;
    traffic_percent = 50;
    slot_edge = 0;
    if (is_write) begin
      model.set_pending(KIND_BOUNDARY, 2, 0, 0, 9, new_code);
    end
    apb_align();
    start = $realtime;
    reset_done = 1'b0;
    fork
      begin
        #(1.5 * PCLK_PERIOD + offset);
        pulse_resets(core, apb, 120.0);
        reset_done = 1'b1;
      end
    join_none
    apb_access(1'b1, REG_CMD, command_word(is_write ? OP_WRITE : OP_READ, KIND_BOUNDARY, 2, 0, 0, 9, 1'b0), value,
               err);
    if (err && (apb || offset > 0.5)) begin
      fail($sformatf("command refused with the reset %0.2f ns after its access phase", offset));
    end
    wait (reset_done);
    if (no_slot) begin
      #10.0;
      traffic = TRAFFIC_RANDOM;
    end
    wait_ready(100);
    apb_read(REG_IRQ_STATUS, value);
    done = value[IRQ_DONE];
    apb_read(REG_RDATA0, value);
    if (apb) begin
      if (done || value != 0) begin
        fail($sformatf("after presetn at %0.2f ns: DONE %0b, RDATA0 %08h; the command's result must be discarded",
                       offset, done, value));
      end
    end else if (done) begin
      if (!is_write) begin
        sweep_completed = sweep_completed + 1;
      end
      if (!is_write && value != old_code[31:0]) begin
        fail($sformatf("READ completed (DONE) across rst_n at %0.2f ns but RDATA0 is %08h", offset, value));
      end
    end else if (!is_write) begin
      sweep_dropped = sweep_dropped + 1;
    end
    if (!apb && !(done && !is_write) && value != rdata_before) begin
      fail($sformatf("%s %s by rst_n at %0.2f ns changed RDATA0 from %08h to %08h", is_write ? "WRITE" : "READ",
                     done ? "done" : "dropped", offset, rdata_before, value));
    end
    if (no_slot && done) begin
      fail($sformatf("a command that never had a slot completed across the reset at %0.2f ns", offset));
    end
    if (apb) begin
      expect_register(REG_WDATA0, 32'h0, "WDATA0 after presetn");
    end
    // the next READ returns its own word
    check_word(KIND_BOUNDARY, 3, 0, 0, 10, 1'b0);
    if (is_write) begin
      read_word(KIND_BOUNDARY, 2, 0, 0, 9, 1'b0, data, rstatus);
      if (data == new_code) begin
        if (no_slot) begin
          fail($sformatf("WRITE waiting for a slot was not cancelled by the reset at %0.2f ns", offset));
        end
        model.commit_pending();
        sweep_landed = sweep_landed + 1;
      end else if (data == old_code) begin
        sweep_cancelled = sweep_cancelled + 1;
        if (done) begin
          fail($sformatf("WRITE reported done across the reset at %0.2f ns but the word is old", offset));
        end
        model.pending_valid = 1'b0;
      end else begin
        fail($sformatf("after a WRITE cut by a reset at %0.2f ns the word reads %h: neither old %h nor new %h",
                       offset, data, old_code, new_code));
        model.pending_valid = 1'b0;
      end
    end
  endtask

  // clk cycles from a READ's CMD write to the STATUS read that shows it done
  task automatic measure_command_life(output longint cycles);
    logic [31:0] unused;
    logic [31:0] status;
    bit err;
    longint started;
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 50;
    apb_access(1'b1, REG_CMD, command_word(OP_READ, KIND_BOUNDARY, 3, 0, 0, 10, 1'b0), unused, err);
    started = apb_edge;
    do begin
      apb_read(REG_STATUS, status);
    end while (status[ST_BUSY] && apb_edge - started < 2000);
    cycles = apb_edge - started;
  endtask

  // A reset every second clk cycle from one pclk cycle before a command's access phase to one after it is done.
  // The rst_n sweep takes the odd cycles and the presetn sweep the even ones.
  task automatic reset_sweep(input bit core, input bit mix_both, input int no_slot_steps);
    realtime offset;
    longint life;
    int steps;
    bit apb;
    measure_command_life(life);
    steps = int'((real'(life) * period_ns + 2.0 * PCLK_PERIOD) / (2.0 * period_ns));
    $display("reset sweep: a command lives %0d clk cycles, %0d reset times", life, steps);
    sweep_landed = 0;
    sweep_cancelled = 0;
    sweep_completed = 0;
    sweep_dropped = 0;
    offset = -1.0 * PCLK_PERIOD + (core ? period_ns : 0.0) + 0.037 * real'(seed % 7);
    for (int i = 0; i < steps; i++) begin
      apb = !core || (mix_both && i % 3 == 2);
      reset_during_command(core, apb, offset, 1'b0, i % 2 == 0);
      offset = offset + 2.0 * period_ns;
    end
    offset = 0.21;
    for (int i = 0; i < no_slot_steps; i++) begin
      reset_during_command(core, !core, offset, 1'b1, 1'b1);
      offset = offset + 4.3;
    end
    $display("reset sweep over %0d clk cycles of a command's life: %0d writes landed, %0d cancelled; %0d reads done, %0d dropped",
             life, sweep_landed, sweep_cancelled, sweep_completed, sweep_dropped);
    if (sweep_landed == 0 || sweep_cancelled == 0 || (core && (sweep_completed == 0 || sweep_dropped == 0))) begin
      fail("the reset sweep did not reach both outcomes of a command");
    end
  endtask

  // A WRITE_RAW of a bitmap word waits with keys in every cycle and gets one slot, at edge S, placed at seven
  // points of the pclk cycle. rst_n falls 3 to 7 cycles after S, at a different point of the clk cycle each
  // time, and stays low for 121 ns. DONE may be set only where the word was written.
  task automatic write_cut_after_slot();
    realtime leads [7];
    realtime target;
    logic [159:0] old_code;
    logic [159:0] new_code;
    logic [159:0] old_data;
    logic [159:0] data;
    logic [31:0] value;
    logic [31:0] unused;
    logic [1:0] rstatus;
    longint slot;
    int addr;
    int landed;
    int dropped;
    int reported;
    int unused_status;
    bit err;
    bit done;
    leads = '{0.3, 1.6, 2.9, 4.2, 5.8, 7.3, 8.8};
    landed = 0;
    dropped = 0;
    reported = 0;
    for (int distance = 3; distance <= 7; distance++) begin
      for (int i = 0; i < 7; i++) begin
        addr = 8 * distance + i;
        old_code = model.stored_code(KIND_BITMAP, 3, 3, 1, addr);
        unused_status = ecc_check(old_code, data_bits(KIND_BITMAP, 3), old_data);
        new_code = ecc_encode(old_data ^ (160'd1 << (17 * i + distance)), data_bits(KIND_BITMAP, 3));
        for (int beat = 0; beat < 4; beat++) begin
          set_wdata(beat, new_code[32 * beat +: 32]);
        end
        apb_write(REG_IRQ_STATUS, 32'h7);
        model.set_pending(KIND_BITMAP, 3, 3, 1, addr, new_code);
        traffic = TRAFFIC_FULL;
        slot_edge = 0;
        apb_access(1'b1, REG_CMD, command_word(OP_WRITE_RAW, KIND_BITMAP, 3, 3, 1, addr, 1'b0), unused, err);
        if (err) begin
          fail("WRITE_RAW refused");
        end
        wait_clk(100);
        apb_read(REG_STATUS, value);
        if (!value[ST_BUSY]) begin
          fail("WRITE_RAW finished with no slot");
        end

        // the slot leads[i] ns before a pclk edge, and the fall inside cycle S + distance
        @(posedge pclk);
        target = $realtime + 2.0 * PCLK_PERIOD - leads[i];
        slot = clk_edges + longint'($floor((target - last_rise) / period_ns));
        slot_edge = slot;
        wait (clk_edges >= slot + distance);
        #(0.1 + 0.11 * i);
        pulse_resets(1'b1, 1'b0, 121.0);

        wait_ready(100);
        apb_read(REG_IRQ_STATUS, value);
        done = value[IRQ_DONE];
        apb_read(REG_STATUS, value);
        if (value[ST_BUSY]) begin
          fail("BUSY high after rst_n");
        end
        traffic = TRAFFIC_31;
        read_word(KIND_BITMAP, 3, 3, 1, addr, 1'b0, data, rstatus);
        if (data == new_code) begin
          landed = landed + 1;
          model.commit_pending();
        end else if (data == old_code) begin
          dropped = dropped + 1;
          model.pending_valid = 1'b0;
          if (done) begin
            fail($sformatf("WRITE_RAW cut by rst_n %0d cycles after its slot (%0.1f ns before pclk) set DONE, but the word is old",
                           distance, leads[i]));
          end
        end else begin
          fail($sformatf("after a WRITE_RAW cut by rst_n the word reads %h: neither old %h nor new %h", data, old_code,
                         new_code));
          model.pending_valid = 1'b0;
        end
        if (done) begin
          reported = reported + 1;
        end
      end
    end
    $display("rst_n 3 to 7 cycles after a write's slot: %0d landed, %0d dropped, %0d with DONE", landed, dropped,
             reported);
    if (dropped == 0) begin
      fail("testbench: no write was dropped by the reset");
    end
  endtask

  // A CLEAR waits with keys in every cycle, gets a run of slots for all but its last operation (64 level-4, 64
  // level-3, 15 boundary and 256 bitmap addresses in all), and then one slot at edge S, placed at six points of
  // the pclk cycle. rst_n falls 3, 5 or 7 cycles after S. DONE may be set only where the bitmap words at address
  // 255, the last that a clear writes, read zero.
  task automatic clear_cut_after_slot();
    localparam int CLEAR_SLOTS = 64 + 64 + 15 + 256;
    logic [159:0] data;
    logic [31:0] value;
    logic [31:0] unused;
    logic [1:0] rstatus;
    longint first;
    int dropped;
    int reported;
    bit err;
    bit done;
    dropped = 0;
    reported = 0;
    clear_pending = 1'b1;
    for (int distance = 3; distance <= 7; distance += 2) begin
      for (int shift = 0; shift < 12; shift += 2) begin
        traffic = TRAFFIC_OFF;
        write_word(KIND_BITMAP, 0, 0, 0, 255, 160'(32'h5A5 + shift), 1'b0, 1'b0);
        write_word(KIND_BITMAP, 3, 3, 1, 255, 160'(32'hA5A + shift), 1'b0, 1'b0);
        apb_write(REG_IRQ_STATUS, 32'h7);
        traffic = TRAFFIC_FULL;
        slot_edge = 0;
        apb_access(1'b1, REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 0, 0, 1'b0), unused, err);
        if (err) begin
          fail("CLEAR refused");
        end
        wait_clk(100);
        first = clk_edges + 10;
        slot_from = first;
        slot_to = first + CLEAR_SLOTS - 2;
        slot_edge = first + CLEAR_SLOTS + 1 + shift;
        wait (clk_edges >= slot_edge + distance);
        #(0.15 + 0.06 * shift);
        pulse_resets(1'b1, 1'b0, 121.0);
        slot_from = 0;
        slot_to = -1;

        wait_ready(100);
        apb_read(REG_IRQ_STATUS, value);
        done = value[IRQ_DONE];
        apb_read(REG_STATUS, value);
        if (value[ST_BUSY]) begin
          fail("BUSY high after rst_n");
        end
        if (done) begin
          reported = reported + 1;
          traffic = TRAFFIC_31;
          read_word(KIND_BITMAP, 0, 0, 0, 255, 1'b0, data, rstatus);
          if (data != '0) begin
            fail($sformatf("CLEAR cut by rst_n %0d cycles after its last slot set DONE, but bitmap address 255 of slice 0 reads %h",
                           distance, data));
          end
          read_word(KIND_BITMAP, 3, 3, 1, 255, 1'b0, data, rstatus);
          if (data != '0) begin
            fail($sformatf("CLEAR cut by rst_n %0d cycles after its last slot set DONE, but bitmap address 255 of slice 3 reads %h",
                           distance, data));
          end
        end else begin
          dropped = dropped + 1;
        end
      end
    end
    traffic = TRAFFIC_OFF;
    clear_table(3000);
    $display("rst_n 3 to 7 cycles after a clear's last slot: %0d dropped, %0d with DONE", dropped, reported);
    if (dropped == 0) begin
      fail("testbench: no clear was dropped by the reset");
    end
  endtask

  // presetn at each cycle of a command's life
  task automatic test_apb_reset();
    model.design_random_table(6, 1, 1, 12, 1'b0, 0);
    sync_table();
    check_word(KIND_BOUNDARY, 3, 0, 0, 10, 1'b0);
    reset_sweep(1'b0, 1'b0, 8);
    traffic = TRAFFIC_OFF;
  endtask

  // presetn alone with accesses at its first edges
  task automatic apb_reset_edges();
    logic [31:0] value;
    logic [31:0] unused;
    bit err;
    // irq falls with presetn
    apb_write(REG_IRQ_ENABLE, 32'h4);
    apb_write(REG_IRQ_STATUS, 32'h7);
    command(command_word(OP_READ, KIND_LEVEL3, 0, 0, 0, 3, 1'b0), 100);
    check_irq(3'b100, 3'b100);
    // setup phase at edge 1: ignored; at edge 4: served
    @(posedge pclk);
    #2.0;
    apb_reset_assert();
    #7.0;
    if (irq !== 1'b0) begin
      fail("irq high while presetn is low");
    end
    apb_access(1'b0, REG_ID, 32'h0, value, err);
    if (value != 0 || err) begin
      fail($sformatf("read during presetn returned %08h, pslverr %0b", value, err));
    end
    apb_access(1'b1, REG_CMD, command_word(OP_CLEAR, 0, 0, 0, 0, 0, 1'b0), value, err);
    if (value != 0 || err) begin
      fail($sformatf("CMD write during presetn: prdata %08h, pslverr %0b", value, err));
    end
    repeat (9) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_access(1'b1, REG_IRQ_ENABLE, 32'h7, unused, err);
    @(negedge pclk);
    apb_idle_at = $realtime;
    apb_access(1'b0, REG_ID, 32'h0, value, err);
    if (value != ID_VALUE) begin
      fail($sformatf("ID read with its setup phase at pclk edge 4 after presetn returned %08h", value));
    end
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE written at pclk edge 1 after presetn");
    expect_register(REG_STATUS, 32'h2, "STATUS after presetn");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
    // setup phase at edge 2: ignored; edge 4 right after it: served
    @(posedge pclk);
    #2.0;
    apb_reset_assert();
    repeat (12) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    @(negedge pclk);
    @(negedge pclk);
    apb_idle_at = $realtime;
    apb_access(1'b1, REG_WDATA0 + 12'h4, 32'h5A5A_1234, unused, err);
    apb_access(1'b1, REG_IRQ_ENABLE, 32'h2, unused, err);
    expect_register(REG_WDATA0 + 12'h4, 32'h0, "WDATA1 written at pclk edge 2 after presetn");
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE written at pclk edge 4 after presetn");
    wait_ready(100);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Waits for a rising edge of pclk that lies at least 50 ps from every rising edge of clk once lead is taken
  // off it, and returns lead before that edge. A reset placed there keeps the clk edge counts exact.
  task automatic wait_before_pclk_edge(input realtime lead);
    realtime clk_step;
    realtime target;
    realtime phase;
    @(posedge clk);
    clk_step = $realtime;
    @(posedge clk);
    clk_step = $realtime - clk_step;
    forever begin
      @(posedge pclk);
      target = $realtime + PCLK_PERIOD - lead;
      phase = (target - last_rise) - clk_step * $floor((target - last_rise) / clk_step);
      if (phase > 0.05 && phase < clk_step - 0.05) begin
        break;
      end
    end
    #(PCLK_PERIOD - lead);
  endtask

  // rst_n falls lead before a pclk edge, and an access has its setup phase at that edge and its access phase at
  // the next: 0 ERROR_READ, 1 WRITE_RAW of a bitmap word with new WDATA, 2 a STATUS read. A CMD write is
  // refused, STATUS shows neither READY nor BUSY, and the refused command changes nothing.
  task automatic access_at_core_reset(input realtime lead, input int access);
    logic [159:0] stored;
    logic [159:0] fresh;
    logic [159:0] data;
    logic [1:0] rstatus;
    logic [31:0] word;
    logic [31:0] value;
    logic [31:0] rdata_before;
    bit err;
    realtime fallen;
    string name;
    int f;
    int s;
    int w;
    int a;
    wait_ready(100);
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_read(REG_RDATA0, rdata_before);
    f = int'(model.random_word() % 4);
    s = int'(model.random_word() % 4);
    w = int'(model.random_word() % 2);
    a = int'(model.random_word() % 256);
    stored = model.stored_code(KIND_BITMAP, f, s, w, a);
    word = '0;
    case (access)
      0: begin
        name = "ERROR_READ";
        word = command_word(OP_ERROR_READ, 0, 0, 0, 0, 0, 1'b0);
      end
      1: begin
        name = "WRITE_RAW";
        do begin
          fresh = model.random_wide() & low_mask(code_bits(KIND_BITMAP, f));
        end while (fresh == stored);
        for (int i = 0; i < 4; i++) begin
          set_wdata(i, fresh[32 * i +: 32]);
        end
        word = command_word(OP_WRITE_RAW, KIND_BITMAP, f, s, w, a, 1'b0);
      end
      default: name = "STATUS read";
    endcase
    expect_register(REG_STATUS, 32'h2, "STATUS before rst_n falls");

    // the fall, and the setup phase at the next pclk edge
    apb_align();
    wait_before_pclk_edge(lead);
    core_reset_assert();
    fallen = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = access != 2;
    apb_paddr = (access == 2) ? REG_STATUS : REG_CMD;
    apb_pwdata = (access == 2) ? model.random_word() : word;
    @(posedge pclk);
    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 2.0 - 1.0);
    value = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_idle_at = $realtime;
    if (access == 2 && value[1:0] != 2'b00) begin
      fail($sformatf("STATUS read with its setup edge %0.2f ns after rst_n fell returned %08h: READY %0b BUSY %0b",
                     lead, value, value[ST_READY], value[ST_BUSY]));
    end
    if (access != 2 && !err) begin
      fail($sformatf("%s written to CMD with its setup edge %0.2f ns after rst_n fell was not refused (apb_pslverr low)",
                     name, lead));
    end
    apb_read(REG_STATUS, value);
    if (value[1:0] != 2'b00) begin
      fail($sformatf("STATUS %08h right after the %s with rst_n low: READY %0b BUSY %0b, expected both low", value, name,
                     value[ST_READY], value[ST_BUSY]));
    end

    // after the reset the refused command has left no trace
    if ($realtime < fallen + 120.0) begin
      #(fallen + 120.0 - $realtime);
    end
    avoid_clk_edge();
    core_reset_release();
    wait_ready(100);
    apb_read(REG_IRQ_STATUS, value);
    if (value[IRQ_DONE]) begin
      fail($sformatf("DONE set by a %s refused at rst_n (setup edge %0.2f ns after the fall)", name, lead));
    end
    apb_read(REG_RDATA0, value);
    if (value != rdata_before) begin
      fail($sformatf("RDATA0 changed from %08h to %08h by a %s refused at rst_n (setup edge %0.2f ns after the fall)",
                     rdata_before, value, name, lead));
    end
    if (access == 1) begin
      read_word(KIND_BITMAP, f, s, w, a, 1'b0, data, rstatus);
      if (data != stored) begin
        fail($sformatf("WRITE_RAW refused at rst_n (setup edge %0.2f ns after the fall) changed %s from %h to %h", lead,
                       word_name(KIND_BITMAP, f, s, w, a), stored, data));
      end
    end
  endtask

  // Accesses right after rst_n falls, at eight distances of the fall from the setup edge, under traffic
  task automatic accesses_at_core_reset();
    realtime leads [8];
    leads = '{0.01, 0.1, 0.6, 1.7, 3.3, 5.0, 7.9, 9.9};
    traffic = TRAFFIC_31;
    for (int i = 0; i < 8; i++) begin
      for (int access = 0; access < 3; access++) begin
        access_at_core_reset(leads[i], access);
      end
    end
  endtask

  // rst_n alone, presetn alone and both, in mid-traffic, and rst_n at each cycle of a command's life
  task automatic test_core_reset();
    logic [159:0] original;
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] status;
    bit err;
    realtime asserted;
    longint dropped;
    longint finished;
    model.design_random_table(6, 1, 1, 12, 1'b0, 0);
    sync_table();
    accesses_at_core_reset();
    // something for the counters, and known APB registers
    original = model.stored_code(KIND_BOUNDARY, 1, 0, 0, 2);
    transient = 1'b1;
    transient_state = 0;
    write_word(KIND_BOUNDARY, 1, 0, 0, 2, original ^ (160'd1 << 5), 1'b1, 1'b1);
    wait_clk(200);
    model.pending_valid = 1'b0;
    transient = 1'b0;
    expect_errors(0, 1, 1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_write(REG_CTRL, 32'h1);
    set_wdata(0, 32'h1357_9BDF);
    set_wdata(3, 32'h0246_8ACE);
    check_irq(3'b110, 3'b010);
    traffic = TRAFFIC_31;
    wait_clk(100);

    // rst_n alone in mid-traffic, with a key in every cycle: a result leaves whole at the first edge after the
    // fall, and none from the second
    traffic = TRAFFIC_FULL;
    slot_edge = 0;
    wait_clk(LATENCY + 4);
    dropped = keys_dropped_at_reset;
    finished = keys_finished_at_reset;
    @(negedge clk);
    #0.1;
    core_reset_assert();
    asserted = $realtime;
    if (keys_finished_at_reset != finished + RESULT_EDGES_AFTER_RESET) begin
      fail("testbench: no key was due at the first edge after rst_n fell");
    end
    if (keys_dropped_at_reset == dropped) begin
      fail("testbench: no key was due at the second edge after rst_n fell");
    end
    #60.0;
    apb_read(REG_STATUS, status);
    if (status[ST_READY]) begin
      fail("READY high while rst_n is low");
    end
    apb_access(1'b1, REG_CMD, command_word(OP_READ, KIND_LEVEL3, 0, 0, 0, 0, 1'b0), unused, err);
    if (!err) begin
      fail("command accepted while rst_n is low");
    end
    if ($realtime < asserted + 120.0) begin
      #(asserted + 120.0 - $realtime);
    end
    @(posedge pclk);
    #1.0;
    avoid_clk_edge();
    core_reset_release();
    traffic = TRAFFIC_31;
    // a command with its setup phase at the first pclk edge after rst_n rises
    apb_access(1'b1, REG_CMD, command_word(OP_READ, KIND_LEVEL3, 0, 0, 0, 0, 1'b0), unused, err);
    if (!err) begin
      fail("command accepted at the first pclk edge after rst_n");
    end
    wait_ready(100);
    expect_register(REG_CTRL, 32'h1, "CTRL after rst_n");
    expect_register(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after rst_n");
    expect_register(REG_WDATA0, 32'h1357_9BDF, "WDATA0 after rst_n");
    expect_register(REG_WDATA0 + 12'hC, 32'h0246_8ACE, "WDATA3 after rst_n");
    check_irq(3'b110, 3'b010);
    expect_errors(0, 0, 1'b0);
    check_word(KIND_LEVEL4, 2, 0, 0, int'(model.random_word() % 64), 1'b0);
    wait_clk(100);

    // presetn alone in mid-traffic: lookups go on, APB registers return to reset values
    @(negedge clk);
    #0.2;
    apb_reset_assert();
    #120.0;
    presetn = 1'b1;
    wait_ready(100);
    expect_register(REG_CTRL, 32'h0, "CTRL after presetn");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    expect_register(REG_WDATA0, 32'h0, "WDATA0 after presetn");
    expect_register(REG_WDATA0 + 12'hC, 32'h0, "WDATA3 after presetn");
    expect_register(REG_RDATA0, 32'h0, "RDATA0 after presetn");
    check_irq(3'b000, 3'b000);
    apb_reset_edges();
    wait_clk(50);

    // both together, at the minimum length
    pulse_resets(1'b1, 1'b1, 120.0);
    wait_ready(100);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    check_word(KIND_BITMAP, 0, 0, 0, int'(model.random_word() % 256), 1'b0);
    wait_clk(50);

    // rst_n, and at times both, at each cycle of a command's life
    check_word(KIND_BOUNDARY, 3, 0, 0, 10, 1'b0);
    reset_sweep(1'b1, 1'b1, 5);

    // rst_n a few cycles after a write's only slot, and after a clear's last
    write_cut_after_slot();
    clear_cut_after_slot();
    traffic = TRAFFIC_OFF;
  endtask

  // Scan capture (test_mode high, scan_en low) runs the function on a 10 ns clk; a shift follows, then function again
  task automatic test_mode_capture();
    traffic = TRAFFIC_OFF;
    drain();
    avoid_clk_edge();
    core_reset_assert();
    apb_reset_assert();
    #30.0;
    test_mode = 1'b1;
    clk_high_time = 5.0;
    clk_low_time = 5.0;
    period_ns = 10.0;
    pclk_from_clk = 1'b1;
    #150.0;
    @(negedge clk);
    #1.0;
    core_reset_release();
    presetn = 1'b1;
    wait_ready(100);
    expect_register(REG_ID, ID_VALUE, "ID in test mode");
    apb_write(REG_WDATA0 + 12'h8, 32'hC0DE_1234);
    expect_register(REG_WDATA0 + 12'h8, 32'hC0DE_1234, "WDATA2 in test mode");
    wdata_shadow[2] = 32'hC0DE_1234;
    check_word(KIND_BOUNDARY, 1, 0, 0, 4, 1'b0);
    check_word(KIND_LEVEL4, 2, 0, 0, 9, 1'b0);
    traffic = TRAFFIC_31;
    wait_clk(100);
    drain();
    // a shift leaves any content behind, so results are not judged until the next reset
    check_on = 1'b0;
    scan_en = 1'b1;
    wait_clk(24);
    scan_en = 1'b0;
    wait_clk(2);
    core_reset_assert();
    apb_reset_assert();
    expected.delete();
    #30.0;
    test_mode = 1'b0;
    clk_high_time = function_period / 2.0;
    clk_low_time = function_period - clk_high_time;
    period_ns = function_period;
    pclk_from_clk = 1'b0;
    #120.0;
    avoid_clk_edge();
    core_reset_release();
    presetn = 1'b1;
    check_on = 1'b1;
    wait_ready(100);
    clear_table(200);
    #(15.0 * PCLK_PERIOD);
    error_read(1'b1, scrub_ue, scrub_ce, scrub_location);
    apb_write(REG_IRQ_STATUS, 32'h7);
  endtask

  // Register map, reset values, refusals and interrupts
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] unused;
    logic [159:0] data;
    logic [159:0] previous;
    logic [1:0] rstatus;
    bit err;
    logic [11:0] unmapped [8];
    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONFIG, CONFIG_VALUE, "CONFIG");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_STATUS, 32'h2, "STATUS");
    expect_register(REG_CMD, 32'h0, "CMD");
    expect_register(REG_RSTATUS, 32'h0, "RSTATUS");
    for (int i = 0; i < 5; i++) begin
      expect_register(REG_WDATA0 + 12'(4 * i), 32'h0, "WDATA");
      expect_register(REG_RDATA0 + 12'(4 * i), 32'h0, "RDATA");
    end
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    if (irq !== 1'b0) begin
      fail("irq high after reset");
    end
    // byte address bits 1:0 are ignored
    expect_register(12'h003, ID_VALUE, "ID at 003");
    expect_register(12'h006, CONFIG_VALUE, "CONFIG at 006");
    // unmapped addresses read zero; writes to them and to read-only registers are ignored without error
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h03C, 12'h054, 12'h05C, 12'h068, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      apb_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    apb_write(REG_ID, 32'h0);
    apb_write(REG_CONFIG, 32'h0);
    apb_write(REG_STATUS, 32'hF);
    apb_write(REG_RSTATUS, 32'h3);
    apb_write(REG_RDATA0 + 12'h8, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CONFIG, CONFIG_VALUE, "CONFIG after a write");
    expect_register(REG_STATUS, 32'h2, "STATUS after a write");
    expect_register(REG_RSTATUS, 32'h0, "RSTATUS after a write");
    expect_register(REG_RDATA0 + 12'h8, 32'h0, "RDATA2 after a write");
    // read-write registers and their reserved bits
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_register(REG_CTRL, 32'h0, "CTRL reserved bits");
    apb_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h1, "CTRL");
    apb_write(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reserved bits");
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    for (int i = 0; i < 4; i++) begin
      value = model.random_word();
      apb_write(REG_WDATA0 + 12'(4 * i), value);
      expect_register(REG_WDATA0 + 12'(4 * i), value, "WDATA");
      wdata_shadow[i] = value;
    end
    apb_write(REG_WDATA0 + 12'h10, 32'h1A5);
    expect_register(REG_WDATA0 + 12'h10, 32'h1A5, "WDATA4");
    wdata_shadow[4] = 32'h1A5;
    apb_write(12'h023, 32'h0BAD_F00D);
    expect_register(REG_WDATA0, 32'h0BAD_F00D, "WDATA0 written at 023");
    wdata_shadow[0] = 32'h0BAD_F00D;

    // CLEAR sets DONE; IRQ_STATUS is write-one-to-clear
    clear_table(200);
    check_irq(3'b100, 3'b000);
    apb_write(REG_IRQ_ENABLE, 32'h4);
    check_irq(3'b100, 3'b100);
    apb_write(REG_IRQ_STATUS, 32'h0);
    check_irq(3'b100, 3'b100);
    apb_write(REG_IRQ_STATUS, 32'h3);
    check_irq(3'b100, 3'b100);
    apb_write(REG_IRQ_STATUS, 32'h4);
    check_irq(3'b000, 3'b100);

    // a small table to see that refused commands change nothing
    model.design_random_table(4, 1, 1, 8, 1'b0, 0);
    sync_table();
    apb_write(REG_IRQ_STATUS, 32'h7);
    for (int i = 0; i < 4; i++) begin
      set_wdata(i, 32'hFFFF_FFFF);
    end
    set_wdata(4, 32'h1FF);
    for (int op = 0; op < 16; op++) begin
      if (op == 0 || op >= 8) begin
        apb_write_refused(REG_CMD, command_word(op, KIND_BITMAP, 0, 0, 0, 0, 1'b0), "bad opcode");
      end
    end
    apb_write_refused(REG_CMD, command_word(OP_WRITE, KIND_BITMAP, 1, 2, 2, 7, 1'b0), "bitmap word 2");
    apb_write_refused(REG_CMD, command_word(OP_WRITE_RAW, KIND_BITMAP, 1, 2, 3, 7, 1'b0), "bitmap word 3");
    apb_write_refused(REG_CMD, command_word(OP_READ, KIND_BITMAP, 0, 0, 2, 0, 1'b0), "bitmap word 2");
    apb_write_refused(REG_CMD, command_word(OP_WRITE, KIND_BOUNDARY, 2, 0, 0, 15, 1'b0), "boundary 15");
    apb_write_refused(REG_CMD, command_word(OP_READ, KIND_BOUNDARY, 0, 0, 0, 200, 1'b0), "boundary 200");
    apb_write_refused(REG_CMD, command_word(OP_WRITE, KIND_LEVEL3, 3, 0, 0, 64, 1'b0), "level-3 address 64");
    apb_write_refused(REG_CMD, command_word(OP_WRITE_RAW, KIND_LEVEL4, 0, 0, 0, 255, 1'b0), "level-4 address 255");
    apb_write_refused(REG_CMD, command_word(OP_READ, KIND_LEVEL4, 1, 0, 0, 128, 1'b0), "level-4 address 128");
    apb_write_refused(REG_CMD, command_word(OP_BIST_START, 0, 0, 0, 0, 0, 1'b0), "BIST_START outside mbist");
    apb_write_refused(REG_CMD, command_word(OP_BIST_RESULT, KIND_BOUNDARY, 0, 0, 0, 0, 1'b0), "BIST_RESULT of no macro");
    apb_write_refused(REG_CMD, command_word(OP_BIST_RESULT, KIND_BITMAP, 1, 3, 2, 0, 1'b0), "BIST_RESULT of word 2");
    expect_register(REG_STATUS, 32'h2, "STATUS after refused commands");
    check_irq(3'b000, 3'b100);
    check_word(KIND_BITMAP, 1, 2, 0, 7, 1'b0);
    check_word(KIND_BOUNDARY, 2, 0, 0, 0, 1'b0);
    check_word(KIND_LEVEL3, 3, 0, 0, 0, 1'b0);
    check_word(KIND_LEVEL4, 0, 0, 0, 63, 1'b0);
    // the largest targets exist
    write_word(KIND_BOUNDARY, 2, 0, 0, 14, 160'(model.random_word()), 1'b0, 1'b0);
    check_word(KIND_BOUNDARY, 2, 0, 0, 14, 1'b1);
    write_word(KIND_LEVEL3, 3, 0, 0, 63, model.random_wide(), 1'b0, 1'b0);
    check_word(KIND_LEVEL3, 3, 0, 0, 63, 1'b1);
    write_word(KIND_LEVEL4, 1, 0, 0, 63, model.random_wide() & ~(160'hFF << 96), 1'b0, 1'b0);
    check_word(KIND_LEVEL4, 1, 0, 0, 63, 1'b1);
    write_word(KIND_BITMAP, 3, 3, 1, 255, model.random_wide(), 1'b1, 1'b0);
    check_word(KIND_BITMAP, 3, 3, 1, 255, 1'b1);
    // back-to-back READs of different words leave nothing of the one before in RDATA
    for (int kind = 0; kind < 4; kind++) begin
      for (int a = 0; a < 2; a++) begin
        write_word(kind, 1, 2, 1, 40 + a - (kind == KIND_BOUNDARY ? 30 : 0),
                   ecc_encode(model.random_wide() & low_mask(data_bits(kind, 1)), data_bits(kind, 1)), 1'b1, 1'b0);
      end
      for (int i = 0; i < 3; i++) begin
        check_word(kind, 1, 2, 1, 40 + (i % 2) - (kind == KIND_BOUNDARY ? 30 : 0), 1'b1);
      end
    end

    // busy: with no slot a WRITE waits; a second command and a WDATA write are refused
    apb_write(REG_IRQ_STATUS, 32'h7);
    traffic = TRAFFIC_FULL;
    slot_edge = 0;
    previous = model.stored_code(KIND_LEVEL3, 0, 0, 0, 40);
    set_wdata(0, 32'h1111_2222);
    set_wdata(1, 32'h3333_4444);
    set_wdata(2, 32'h5555_6666);
    apb_access(1'b1, REG_CMD, command_word(OP_WRITE, KIND_LEVEL3, 0, 0, 0, 40, 1'b0), unused, err);
    if (err) begin
      fail("WRITE refused");
    end
    repeat (4) begin
      expect_register(REG_STATUS, 32'h3, "STATUS while a command waits for a slot");
    end
    apb_write_refused(REG_CMD, command_word(OP_READ, KIND_LEVEL3, 0, 0, 0, 40, 1'b0), "busy");
    apb_write_refused(REG_CMD, command_word(OP_ERROR_READ, 0, 0, 0, 0, 0, 1'b0), "busy");
    apb_write_refused(REG_WDATA0, 32'hDEAD_BEEF, "WDATA while busy");
    apb_write_refused(REG_WDATA0 + 12'h8, 32'hDEAD_BEEF, "WDATA while busy");
    expect_register(REG_WDATA0, 32'h1111_2222, "WDATA0 after a refused write");
    expect_register(REG_WDATA0 + 12'h8, 32'h5555_6666, "WDATA2 after a refused write");
    check_irq(3'b000, 3'b100);
    traffic = TRAFFIC_31;
    do begin
      apb_read(REG_STATUS, value);
    end while (value[ST_BUSY]);
    model.store(KIND_LEVEL3, 0, 0, 0, 40, ecc_encode(160'h5555_6666_3333_4444_1111_2222, 96));
    check_irq(3'b100, 3'b100);
    check_word(KIND_LEVEL3, 0, 0, 0, 40, 1'b1);
    if (previous == model.stored_code(KIND_LEVEL3, 0, 0, 0, 40)) begin
      fail("testbench: the busy write did not change its word");
    end
    // not ready: rst_n low
    traffic = TRAFFIC_OFF;
    pulse_core_reset_with_command();
    // CE and UE from the boundary checker reach IRQ_STATUS and irq
    apb_write(REG_IRQ_STATUS, 32'h7);
    apb_write(REG_IRQ_ENABLE, 32'h2);
    previous = model.stored_code(KIND_BOUNDARY, 0, 0, 0, 6);
    transient = 1'b1;
    transient_state = 0;
    write_word(KIND_BOUNDARY, 0, 0, 0, 6, previous ^ (160'd1 << 12), 1'b1, 1'b1);
    wait_clk(200);
    model.pending_valid = 1'b0;
    transient = 1'b0;
    check_irq(3'b110, 3'b010);
    apb_write(REG_IRQ_STATUS, 32'h2);
    check_irq(3'b100, 3'b010);
    write_word(KIND_BOUNDARY, 0, 0, 0, 6, previous ^ (160'd3 << 12), 1'b1, 1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h1);
    wait_clk(200);
    check_irq(3'b101, 3'b001);
    write_word(KIND_BOUNDARY, 0, 0, 0, 6, previous, 1'b1, 1'b0);
    apb_write(REG_IRQ_STATUS, 32'h7);
    check_irq(3'b000, 3'b001);
    // RDATA registers above a word read zero
    read_word(KIND_BOUNDARY, 2, 0, 0, 3, 1'b1, data, rstatus);
    if (data != model.stored_code(KIND_BOUNDARY, 2, 0, 0, 3)) begin
      fail($sformatf("READ of a boundary register returned %h", data));
    end
    traffic = TRAFFIC_31;
    wait_clk(200);
    test_mode_capture();
    model.design_random_table(4, 1, 1, 8, 1'b0, 0);
    sync_table();
    traffic = TRAFFIC_31;
    wait_clk(200);
    traffic = TRAFFIC_OFF;
  endtask

  task automatic pulse_core_reset_with_command();
    logic [31:0] unused;
    logic [31:0] status;
    bit err;
    avoid_clk_edge();
    core_reset_assert();
    #40.0;
    apb_read(REG_STATUS, status);
    if (status[ST_READY]) begin
      fail("READY high while rst_n is low");
    end
    apb_access(1'b1, REG_CMD, command_word(OP_READ, KIND_LEVEL3, 0, 0, 0, 0, 1'b0), unused, err);
    if (!err) begin
      fail("command accepted while rst_n is low");
    end
    apb_access(1'b1, REG_WDATA0, 32'h7777_8888, unused, err);
    if (err) begin
      fail("WDATA write refused while rst_n is low and nothing is busy");
    end
    wdata_shadow[0] = 32'h7777_8888;
    #80.0;
    avoid_clk_edge();
    core_reset_release();
    wait_ready(100);
    expect_register(REG_WDATA0, 32'h7777_8888, "WDATA0 after rst_n");
  endtask

  // Random tables and keys against the model, with random writes and injected errors
  task automatic test_random();
    int steps;
    logic [103:0] key;
    int f;
    int node3;
    int node4;
    int interval;
    bit ue;
    int kind;
    logic [159:0] code;
    model.design_random_table(12, 3, 3, 24, 1'b0, 0);
    sync_table();
    traffic = TRAFFIC_RANDOM;
    traffic_percent = 85;
    steps = 36;
    for (int i = 0; i < steps; i++) begin
      if (i % 9 == 0) begin
        traffic_percent = 55 + int'(model.random_word() % 45);
      end
      case (model.random_word() % 6)
        0: begin
          // an injected error on a key's path, in memory
          key = model.keys[model.random_word() % model.keys.size()];
          f = int'(model.random_word() % 4);
          model.path(f, field_value(key, f), 1'b0, node3, node4, interval, ue);
          kind = int'(model.random_word() % 3);
          if (kind == KIND_LEVEL3) begin
            code = model.stored_code(kind, f, 0, 0, node3);
            code = code ^ (160'd1 << (model.random_word() % 104)) ^ ((model.random_word() % 2 == 0) ? (160'd1 << (model.random_word() % 104)) : 160'd0);
            write_word(kind, f, 0, 0, node3, code, 1'b1, 1'b0);
          end else if (kind == KIND_LEVEL4) begin
            code = model.stored_code(kind, f, 0, 0, node4);
            code = code ^ (160'd1 << (model.random_word() % 137));
            write_word(kind, f, 0, 0, node4, code, 1'b1, 1'b0);
          end else begin
            int s;
            int w;
            s = int'(model.random_word() % 4);
            w = int'(model.random_word() % 2);
            code = model.stored_code(kind, f, s, w, interval);
            code = code ^ (160'd1 << (model.random_word() % 128)) ^ ((model.random_word() % 3 == 0) ? (160'd1 << (model.random_word() % 128)) : 160'd0);
            write_word(kind, f, s, w, interval, code, 1'b1, 1'b0);
          end
        end
        1: check_random_word();
        default: begin
          model.random_change();
          sync_table();
        end
      endcase
      wait_clk(int'(model.random_word() % 64));
    end
    sync_table();
    wait_clk(64);
    traffic = TRAFFIC_OFF;
  endtask

  // Picks a write of the given kind that changes some key's result
  task automatic choose_change(input int kind, input int level, output int f, output int s, output int w,
                               output int addr, output logic [159:0] code);
    logic [103:0] key;
    int node3;
    int node4;
    int interval;
    bit ue;
    logic [159:0] data;
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      key = model.keys[model.random_word() % model.keys.size()];
      f = int'(model.random_word() % 4);
      s = int'(model.random_word() % 4);
      w = int'(model.random_word() % 2);
      value = field_value(key, f);
      model.path(f, value, 1'b0, node3, node4, interval, ue);
      case (kind)
        KIND_BITMAP: begin
          addr = interval;
          data = 160'(model.bitmap_data[s][f][w][interval]);
          data = (model.random_word() % 2 == 0) ? '0 : (data | (160'd1 << (model.random_word() % 120)));
        end
        KIND_LEVEL3: begin
          addr = node3;
          data = 160'(model.level3_data[f][node3]);
          data[32 * (model.random_word() % 3) +: 32] = (value + 32'(model.random_word() % 2)) & field_mask(f);
        end
        KIND_LEVEL4: begin
          addr = node4;
          data = 160'(model.level4_data[f][node4]);
          if (model.random_word() % 2 == 0) begin
            data[96 + 8 * (interval & 3) +: 8] = 8'(model.random_word());
          end else begin
            data[32 * (model.random_word() % 3) +: 32] = (value + 32'(model.random_word() % 2)) & field_mask(f);
          end
        end
        default: begin
          addr = (level == 1) ? int'(model.random_word() % 3) : 3 + int'(model.random_word() % 12);
          data = 160'((value + 32'(model.random_word() % 2)) & field_mask(f));
        end
      endcase
      code = ecc_encode(data & low_mask(data_bits(kind, f)), data_bits(kind, f));
      model.set_pending(kind, f, s, w, addr, code);
      tries = tries + 1;
      if (model.keys_changed() > 0) begin
        break;
      end
      model.pending_valid = 1'b0;
    end while (tries < 300);
    model.pending_valid = 1'b0;
    if (tries >= 300) begin
      fail($sformatf("testbench found no effective write of kind %0d", kind));
    end
  endtask

  // a key whose result the pending write changes
  function automatic int changed_key();
    int changed [$];
    foreach (model.keys[i]) begin
      if (model.lookup(model.keys[i], 1'b0) != model.lookup(model.keys[i], 1'b1)) begin
        changed.push_back(i);
      end
    end
    if (changed.size() == 0) begin
      fail("testbench: the write changes no key's result");
      return 0;
    end
    return changed[model.random_word() % changed.size()];
  endfunction

  // Polls STATUS until BUSY falls or limit pclk cycles have passed since start, which is at a falling edge of pclk
  task automatic wait_busy_low(input realtime start, input int limit, output int cycles, output logic [31:0] status);
    do begin
      apb_read(REG_STATUS, status);
    end while (status[ST_BUSY] && $realtime - start < real'(limit) * PCLK_PERIOD);
    cycles = int'(($realtime - start) / PCLK_PERIOD);
  endtask

  // A command that needs no slot, while the scrubber waits for one: BUSY falls within the crossing time
  task automatic command_without_slot(input logic [31:0] word, input string name);
    logic [31:0] unused;
    logic [31:0] status;
    bit err;
    int cycles;
    apb_access(1'b1, REG_CMD, word, unused, err);
    if (err) begin
      fail($sformatf("%s refused while the scrubber waits for a slot", name));
      return;
    end
    wait_busy_low($realtime, COMMAND_PCLK_LIMIT, cycles, status);
    if (status[ST_BUSY]) begin
      fail($sformatf("%s still BUSY %0d pclk cycles after it was accepted, with SCRUB_EN set and a key at every edge",
                     name, cycles));
      // slots let the scrub step and the command through
      traffic = TRAFFIC_31;
      wait_not_busy(100);
      traffic = TRAFFIC_FULL;
    end else begin
      $display("%s with the scrubber waiting for a slot: done %0d pclk cycles after it was accepted", name, cycles);
    end
    if (!status[ST_READY]) begin
      fail($sformatf("READY low after %s", name));
    end
  endtask

  // A scrub step begins at the slot of its read, so a command that arrives while the scrubber waits for that
  // slot goes first. With the scrubber on and a key at every edge, ERROR_READ and BIST_RESULT finish within
  // the crossing time, and a WRITE is done with the single slot that it is given.
  task automatic command_ahead_of_scrub();
    logic [159:0] original;
    logic [159:0] code;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    bit err;
    longint slot;
    int cycles;
    int f;
    int s;
    int w;
    int addr;

    // counts and a log for ERROR_READ: a boundary register corrected, and one uncorrectable until rewritten
    traffic = TRAFFIC_31;
    original = model.stored_code(KIND_BOUNDARY, 1, 0, 0, 2);
    transient = 1'b1;
    transient_state = 0;
    write_word(KIND_BOUNDARY, 1, 0, 0, 2, original ^ (160'd1 << 5), 1'b1, 1'b1);
    wait_clk(100);
    model.pending_valid = 1'b0;
    transient = 1'b0;
    original = model.stored_code(KIND_BOUNDARY, 3, 0, 0, 4);
    write_word(KIND_BOUNDARY, 3, 0, 0, 4, original ^ 160'h21, 1'b1, 1'b0);
    wait_clk(150);
    write_word(KIND_BOUNDARY, 3, 0, 0, 4, original, 1'b1, 1'b0);
    error_read(1'b0, ue, ce, location);
    if (ue == 0 || ce != 1 || (location & ~32'h0000_0F00) != {1'b1, 11'd0, 8'd4, 2'd0, 2'd0, 2'd3, 2'd3, 4'd0}) begin
      fail($sformatf("UE %0d CE %0d log %08h after a corrected boundary register and an uncorrectable one", ue, ce,
                     location));
    end

    // the scrubber on, and from here a key at every edge, so no slot at all
    traffic = TRAFFIC_FULL;
    slot_edge = 0;
    apb_write(REG_CTRL, 32'h1);
    wait_clk(200);

    // ERROR_READ and BIST_RESULT need no slot
    command_without_slot(command_word(OP_ERROR_READ, 0, 0, 0, 0, 0, 1'b0), "ERROR_READ");
    apb_read(REG_RDATA0, value);
    if (value != {ue, ce}) begin
      fail($sformatf("ERROR_READ with the scrubber waiting for a slot: RDATA0 %08h, expected %08h", value, {ue, ce}));
    end
    apb_read(REG_RDATA0 + 12'h4, value);
    if (value != location) begin
      fail($sformatf("ERROR_READ with the scrubber waiting for a slot: RDATA1 %08h, expected %08h", value, location));
    end
    command_without_slot(command_word(OP_BIST_RESULT, KIND_BITMAP, 0, 0, 0, 0, 1'b0), "BIST_RESULT");
    for (int i = 0; i < 5; i++) begin
      expect_register(REG_RDATA0 + 12'(4 * i), 32'h0, "RDATA after BIST_RESULT with the scrubber waiting for a slot");
    end
    rdata0_shadow = '0;

    // a WRITE of a level-4 word waits 400 cycles, then one cycle without a key gives it its slot
    choose_change(KIND_LEVEL4, 0, f, s, w, addr, code);
    for (int i = 0; i < 4; i++) begin
      set_wdata(i, code[32 * i +: 32]);
    end
    model.set_pending(KIND_LEVEL4, f, 0, 0, addr, code);
    apb_access(1'b1, REG_CMD, command_word(OP_WRITE, KIND_LEVEL4, f, 0, 0, addr, 1'b0), unused, err);
    if (err) begin
      fail("WRITE refused while the scrubber waits for a slot");
    end
    slot = clk_edges + 400;
    slot_edge = slot;
    repeat (4) begin
      expect_register(REG_STATUS, 32'h3, "STATUS while a WRITE and the scrubber wait for a slot");
    end
    wait (clk_edges >= slot);
    @(negedge pclk);
    wait_busy_low($realtime, COMMAND_PCLK_LIMIT, cycles, status);
    if (status[ST_BUSY]) begin
      fail($sformatf("WRITE still BUSY %0d pclk cycles after the single slot at clk edge %0d, with SCRUB_EN set", cycles,
                     slot));
      traffic = TRAFFIC_31;
      wait_not_busy(100);
    end else begin
      $display("WRITE with the scrubber waiting for a slot: done %0d pclk cycles after its single slot", cycles);
    end
    model.commit_pending();
    traffic = TRAFFIC_31;
    check_word(KIND_LEVEL4, f, 0, 0, addr, 1'b1);

    // back to the designed table, with the scrubber off and the counts cleared
    apb_write(REG_CTRL, 32'h0);
    error_read(1'b1, ue, ce, location);
    apb_write(REG_IRQ_STATUS, 32'h7);
    sync_table();
  endtask

  // A lookup and a write to the same word around a single slot, and a parser that leaves no slot
  task automatic test_slots();
    int f;
    int s;
    int w;
    int addr;
    int kinds [5];
    int levels [5];
    logic [159:0] code;
    logic [159:0] data;
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] ue;
    logic [15:0] ce;
    logic [31:0] location;
    logic [1:0] rstatus;
    bit err;
    int polls;
    model.design_random_table(8, 2, 2, 16, 1'b0, 0);
    sync_table();
    command_ahead_of_scrub();
    traffic = TRAFFIC_FULL;
    slot_edge = 0;
    wait_clk(40);
    // ERROR_READ and BIST_RESULT need no slot
    error_read(1'b0, ue, ce, location);
    command(command_word(OP_BIST_RESULT, KIND_BITMAP, 1, 1, 1, 0, 1'b0), 100);
    kinds = '{KIND_BITMAP, KIND_LEVEL3, KIND_LEVEL4, KIND_BOUNDARY, KIND_BOUNDARY};
    levels = '{0, 0, 0, 1, 2};
    for (int round = 0; round < 10; round++) begin
      int kind;
      kind = kinds[round % 5];
      // back to the designed table, which gives hits, before each change
      if (round > 0) begin
        traffic = TRAFFIC_31;
        sync_table();
        traffic = TRAFFIC_FULL;
        slot_edge = 0;
      end
      choose_change(kind, levels[round % 5], f, s, w, addr, code);
      for (int i = 0; i < (code_bits(kind, f) + 31) / 32; i++) begin
        set_wdata(i, code[32 * i +: 32]);
      end
      apb_access(1'b1, REG_CMD, command_word(OP_WRITE_RAW, kind, f, s, w, addr, 1'b0), unused, err);
      if (err) begin
        fail("WRITE_RAW refused");
      end
      for (int i = 0; i < 6; i++) begin
        expect_register(REG_STATUS, 32'h3, "STATUS while the parser leaves no slot");
      end
      // One slot, at a known edge: keys before it see the old word, keys after it the new one. The edges next
      // to the slot carry a key whose result the write changes, so the keys right before and after it decide.
      split_edge = clk_edges + 40;
      model.set_pending(kind, f, s, w, addr, code);
      forced_key = changed_key();
      forced_first = split_edge - 3;
      forced_last = split_edge + 3;
      slot_edge = split_edge;
      polls = 0;
      do begin
        apb_read(REG_STATUS, value);
        polls = polls + 1;
        if (polls > 40) begin
          fail("the command did not take the single slot");
          break;
        end
      end while (value[ST_BUSY]);
      model.commit_pending();
      split_edge = 0;
      forced_first = -1;
      forced_last = -1;
      wait_clk(LATENCY + 2);
    end
    // a READ and a scrubber waiting for a slot a long while
    apb_write(REG_CTRL, 32'h1);
    apb_access(1'b1, REG_CMD, command_word(OP_READ, KIND_LEVEL4, 2, 0, 0, 17, 1'b0), unused, err);
    for (int i = 0; i < 40; i++) begin
      expect_register(REG_STATUS, 32'h3, "STATUS while the parser leaves no slot");
    end
    traffic = TRAFFIC_31;
    do begin
      apb_read(REG_STATUS, value);
    end while (value[ST_BUSY]);
    apb_read(REG_RDATA0, value);
    data = model.stored_code(KIND_LEVEL4, 2, 0, 0, 17);
    if (value != data[31:0]) begin
      fail($sformatf("READ after a long wait returned %08h, expected %08h", value, data[31:0]));
    end
    apb_write(REG_CTRL, 32'h0);
    check_word(KIND_LEVEL4, 2, 0, 0, 17, 1'b1);
    wait_clk(100);
    traffic = TRAFFIC_OFF;
  endtask

  // ---------------------------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------------------------

  initial begin
    model = new();
    failures = 0;
    apb_pending = 1'b0;
    operation_pending = 1'b0;
    clk_edges = 0;
    check_on = 1'b0;
    traffic = TRAFFIC_OFF;
    traffic_percent = 0;
    slot_edge = 0;
    slot_from = 0;
    slot_to = -1;
    forced_first = -1;
    forced_last = -1;
    forced_key = 0;
    tag_counter = 0;
    keys_sent = 0;
    results_seen = 0;
    hits_seen = 0;
    errors_seen = 0;
    misses_seen = 0;
    max_latency = 0;
    core_ignore_until = 0;
    core_optional_edge = 0;
    core_reset_edge = -1;
    keys_dropped_at_reset = 0;
    keys_finished_at_reset = 0;
    window_start = -1000;
    window_end = -1000;
    window_results = 0;
    first_error_edge = 0;
    switched_group = -1;
    clear_pending = 1'b0;
    clear_id = 0;
    transient = 1'b0;
    transient_state = 0;
    split_edge = 0;
    model.pending_valid = 1'b0;
    model.pending_group = 0;
    rdata0_shadow = '0;
    for (int i = 0; i < 4096; i++) begin
      tag_edge[i] = -100000;
    end
    for (int i = 0; i < 5; i++) begin
      wdata_shadow[i] = '0;
    end
    model.clear_all();
    model.clear_wanted();
    model.keys.delete();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model.random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    void'(model.random_word());
    rst_n = 1'b0;
    presetn = 1'b0;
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
    apb_idle_at = -1.0;
    watchdog_limit = 100000.0;
    // the decoder sweeps write every codeword position of all 32 bitmap words and of the search words
    if (test_name == "priority") begin
      watchdog_limit = 600000.0;
    end
    if (test_name == "memory_errors") begin
      watchdog_limit = 300000.0;
    end
    // eighteen clears cut by rst_n
    if (test_name == "core_reset") begin
      watchdog_limit = 200000.0;
    end
    $display("run %s, seed %0d, clk period %0.4f ns, pclk phase %0.3f ns", test_name, seed, period_ns, pclk_phase);
    start_run(test_name == "registers");
    case (test_name)
      "workload": test_workload();
      "priority": test_priority();
      "scrub": test_scrub();
      "clear": test_clear();
      "bist": test_bist();
      "boundary": test_boundary();
      "memory_errors": test_memory_errors();
      "apb_reset": test_apb_reset();
      "core_reset": test_core_reset();
      "registers": test_registers();
      "random": test_random();
      "slots": test_slots();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
