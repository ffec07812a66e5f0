// Scan shift check: flushes every chain with zeros, then shifts a marker and a random pattern
// through all chains at once. A chain's length is the number of edges until the marker shows
// at its scan output. Every scan flop has only an inverted output, so a chain of odd length
// returns the pattern inverted. Expected lengths come from +lengths=FILE, one
// "chain length" pair a line. A pass raises done and leaves the chains to the capture check.
module scan_shift_checker #(
  parameter int CHAINS = 8,
  parameter int FLUSH_CYCLES = 1300,
  parameter int PATTERN_CYCLES = 1600
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int expected [CHAINS];
  logic pattern [CHAINS][PATTERN_CYCLES + 1];
  logic observed [CHAINS][PATTERN_CYCLES + 1];
  logic flushed [CHAINS];

  // xorshift32, one stream a chain
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = -1;
    end
    if (!$value$plusargs("lengths=%s", path)) begin
      $fatal(1, "scan shift: no +lengths=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d", chain, length) == 2) begin
      if (chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: chain %0d in %s is out of range", chain, path);
      end
      expected[chain] = length;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (expected[k] < 1) begin
        $fatal(1, "scan shift: %s gives no length for chain %0d", path, k);
      end
    end
  endtask

  initial begin
    logic [31:0] state [CHAINS];
    int failures;
    int longest;
    int shortest;

    done = 1'b0;
    read_lengths();

    // marker first, then random bits
    for (int k = 0; k < CHAINS; k++) begin
      state[k] = 32'h9e37_79b9 ^ (32'(k + 1) * 32'h0100_0193);
      pattern[k][0] = 1'b0;
      pattern[k][1] = 1'b1;
      for (int n = 2; n <= PATTERN_CYCLES; n++) begin
        state[k] = next_random(state[k]);
        pattern[k][n] = state[k][31];
      end
    end

    // flush
    scan_in = '0;
    repeat (FLUSH_CYCLES) @(negedge clk);
    for (int k = 0; k < CHAINS; k++) begin
      flushed[k] = scan_out[k];
    end

    // Bit n enters at edge n; the output is sampled at the falling edge after it.
    for (int n = 1; n <= PATTERN_CYCLES; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][n];
      end
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][n] = scan_out[k];
      end
    end

    failures = 0;
    longest = 0;
    shortest = PATTERN_CYCLES;
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int wrong;
      int checked;
      logic inverted;
      string problem;

      length = 0;
      for (int n = 1; n <= PATTERN_CYCLES && length == 0; n++) begin
        if (observed[k][n] !== flushed[k]) begin
          length = n;
        end
      end
      problem = "";
      wrong = 0;
      checked = 0;
      inverted = 1'b0;
      if (flushed[k] !== 1'b0 && flushed[k] !== 1'b1) begin
        problem = $sformatf("output unknown after %0d flush cycles", FLUSH_CYCLES);
      end else if (length == 0) begin
        problem = $sformatf("pattern never appeared in %0d cycles", PATTERN_CYCLES);
      end else begin
        inverted = 1'(length % 2);
        // zeros through an odd chain come out as ones
        if (flushed[k] !== inverted) begin
          problem = $sformatf("flushed output %0b does not match %0d inversions", flushed[k], length);
        end
        for (int n = length; n <= PATTERN_CYCLES; n++) begin
          checked++;
          if (observed[k][n] !== (pattern[k][n - length + 1] ^ inverted)) begin
            wrong++;
          end
        end
        if (wrong > 0 && problem == "") begin
          problem = $sformatf("%0d of %0d bits wrong", wrong, checked);
        end
        if (length != expected[k] && problem == "") begin
          problem = $sformatf("length %0d, the database has %0d", length, expected[k]);
        end
      end

      if (problem == "") begin
        string polarity;
        polarity = inverted ? "inverted" : "true";
        $display("chain %0d: %0d flops, output %s, %0d bits shifted through", k, length, polarity, checked);
        longest = length > longest ? length : longest;
        shortest = length < shortest ? length : shortest;
      end else begin
        $display("FAIL chain %0d: %s (expected %0d flops)", k, problem, expected[k]);
        failures++;
      end
    end

    if (failures > 0) begin
      $display("scan shift: FAIL, %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift: PASS, %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    done = 1'b1;
  end

endmodule
