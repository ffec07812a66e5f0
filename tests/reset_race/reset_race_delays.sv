// Per-instance delays of the gate models, drawn from the delay set given by +delay_set=N
package reset_race_delays;

  localparam int GATE_DELAY = 10;
  localparam int FLOP_DELAY = 40;
  localparam int GATE_DELAY_MIN = 5;
  localparam int GATE_DELAY_MAX = 25;
  localparam int FLOP_DELAY_MIN = 30;
  localparam int FLOP_DELAY_MAX = 60;

  function automatic int delay_set();
    int set;
    if (!$value$plusargs("delay_set=%d", set)) begin
      set = 0;
    end
    return set;
  endfunction

  // The draw hashes the instance path with the set number, so a set gives every instance the same
  // delay in every run and on any simulator that names instances alike.
  function automatic int unsigned draw(input string path, input int set);
    int unsigned hash;
    hash = 32'h811C9DC5;
    for (int i = 0; i < path.len(); i++) begin
      hash = (hash ^ 32'(path[i])) * 32'h0100_0193;
    end
    hash = hash ^ (32'(set) * 32'h9E37_79B9);
    hash = (hash ^ (hash >> 16)) * 32'h85EB_CA6B;
    hash = (hash ^ (hash >> 13)) * 32'hC2B2_AE35;
    return hash ^ (hash >> 16);
  endfunction

  function automatic int gate_delay(input string path);
    int set;
    set = delay_set();
    if (set == 0) begin
      return GATE_DELAY;
    end
    return GATE_DELAY_MIN + int'(draw(path, set) % (GATE_DELAY_MAX - GATE_DELAY_MIN + 1));
  endfunction

  function automatic int flop_delay(input string path);
    int set;
    set = delay_set();
    if (set == 0) begin
      return FLOP_DELAY;
    end
    return FLOP_DELAY_MIN + int'(draw(path, set) % (FLOP_DELAY_MAX - FLOP_DELAY_MIN + 1));
  endfunction

endpackage
