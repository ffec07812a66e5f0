// Scan capture check: one edge with scan_en low between a load and an unload of every chain,
// against the flop values of +capture=FILE, which capture_map.py writes
module scan_capture_checker #(
  parameter int CHAINS = 8,
  parameter int MAX_LENGTH = 1024
) (
  input  logic              clk,
  input  logic              start,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  typedef struct {
    int    chain;
    int    position;
    bit    is_copy;
    bit    value;
    int    source_chain;
    int    source_position;
    string name;
    string source;
  } check_t;

  int     length [CHAINS];
  int     forced [CHAINS][MAX_LENGTH + 1];
  check_t checks [$];

  logic pattern [CHAINS][MAX_LENGTH + 1];
  logic loaded [CHAINS][MAX_LENGTH + 1];
  logic observed [CHAINS][MAX_LENGTH];
  logic captured [CHAINS][MAX_LENGTH + 1];

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  function automatic void in_range(int chain, int position, string line);
    if (chain < 0 || chain >= CHAINS || position < 1 || position > length[chain]) begin
      $fatal(1, "scan capture: no flop %0d on chain %0d: %s", position, chain, line);
    end
  endfunction

  task automatic read_map();
    string path;
    string line;
    string kind;
    string name;
    string source;
    int file;
    int chain;
    int position;
    int first;
    int second;
    int fields;
    check_t check;

    for (int k = 0; k < CHAINS; k++) begin
      length[k] = 0;
      for (int p = 0; p <= MAX_LENGTH; p++) begin
        forced[k][p] = -1;
      end
    end
    if (!$value$plusargs("capture=%s", path)) begin
      $fatal(1, "scan capture: no +capture=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end

    // length CHAIN FLOPS, load CHAIN POSITION VALUE, constant CHAIN POSITION VALUE NAME,
    // copy CHAIN POSITION SOURCE_CHAIN SOURCE_POSITION NAME SOURCE
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2) begin
        continue;
      end
      void'($sscanf(line, "%s", kind));
      if (kind == "length") begin
        fields = $sscanf(line, "%s %d %d", kind, chain, position);
        if (fields != 3 || chain < 0 || chain >= CHAINS || position < 1 || position > MAX_LENGTH) begin
          $fatal(1, "scan capture: bad chain length: %s", line);
        end
        length[chain] = position;
      end else if (kind == "load" && $sscanf(line, "%s %d %d %d", kind, chain, position, first) == 4) begin
        in_range(chain, position, line);
        forced[chain][position] = first;
      end else if (kind == "constant" && $sscanf(line, "%s %d %d %d %s", kind, chain, position, first, name) == 5) begin
        in_range(chain, position, line);
        check = '{chain, position, 1'b0, 1'(first), 0, 0, name, ""};
        checks.push_back(check);
      end else if (kind == "copy"
                   && $sscanf(line, "%s %d %d %d %d %s %s", kind, chain, position, first, second, name, source) == 7) begin
        in_range(chain, position, line);
        in_range(first, second, line);
        check = '{chain, position, 1'b1, 1'b0, first, second, name, source};
        checks.push_back(check);
      end else begin
        $fatal(1, "scan capture: cannot read line of %s: %s", path, line);
      end
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1) begin
        $fatal(1, "scan capture: %s gives no length for chain %0d", path, k);
      end
    end
    if (checks.size() == 0) begin
      $fatal(1, "scan capture: %s checks no flop", path);
    end
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int failures;
    int copies;

    scan_en = 1'b1;
    scan_in = '0;
    wait (start);
    read_map();

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
    end

    // Bit n enters at edge n, so after the last of `longest` edges flop p holds bit
    // longest - p + 1, inverted by the p - 1 flops before it.
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h85eb_ca6b ^ (32'(k + 1) * 32'h0100_0193);
      for (int n = 1; n <= longest; n++) begin
        state[k] = next_random(state[k]);
        pattern[k][n] = state[k][31];
      end
      for (int p = 1; p <= length[k]; p++) begin
        if (forced[k][p] >= 0) begin
          pattern[k][longest - p + 1] = 1'(forced[k][p]) ^ 1'((p - 1) % 2);
        end
        loaded[k][p] = pattern[k][longest - p + 1] ^ 1'((p - 1) % 2);
      end
    end

    // load
    for (int n = 1; n <= longest; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      @(negedge clk);
    end

    // one functional edge
    scan_en = 1'b0;
    @(negedge clk);

    // Unload: after j edges scan_out shows flop length - j through length - j + 1 inversions.
    for (int k = 0; k < CHAINS; k++) begin
      observed[k][0] = scan_out[k];
    end
    scan_en = 1'b1;
    scan_in = '0;
    for (int j = 1; j < longest; j++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][j] = scan_out[k];
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      for (int p = 1; p <= length[k]; p++) begin
        captured[k][p] = observed[k][length[k] - p] ^ 1'((length[k] - p + 1) % 2);
      end
    end

    failures = 0;
    copies = 0;
    foreach (checks[i]) begin
      logic expected;
      logic value;
      value = captured[checks[i].chain][checks[i].position];
      if (checks[i].is_copy) begin
        expected = loaded[checks[i].source_chain][checks[i].source_position];
        copies++;
      end else begin
        expected = checks[i].value;
      end
      if (value !== expected) begin
        failures++;
        if (failures <= 20) begin
          $display("FAIL capture %s: %b, expected %b%s (chain %0d, flop %0d)", checks[i].name, value, expected,
                   checks[i].is_copy ? {" from ", checks[i].source} : "", checks[i].chain, checks[i].position);
        end
      end
    end

    if (failures > 0) begin
      $display("scan capture: FAIL, %0d of %0d flops wrong", failures, checks.size());
      $fatal(1, "scan capture failed");
    end
    $display("scan capture: PASS, %0d flops as the RTL gives them, %0d of them copies of another flop",
             checks.size(), copies);
    $finish;
  end

endmodule
