// Register map, SEC-DED code and reference model of the acl_top testbench
package acl_tb_pkg;

  // registers
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_CMD        = 12'h010;
  localparam logic [11:0] REG_RSTATUS    = 12'h014;
  localparam logic [11:0] REG_WDATA0     = 12'h020;
  localparam logic [11:0] REG_RDATA0     = 12'h040;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h060;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h064;

  localparam logic [31:0] ID_VALUE     = 32'h41434C01;
  localparam logic [31:0] CONFIG_VALUE = 32'h03C07842;

  // status and interrupt bits
  localparam int ST_BUSY      = 0;
  localparam int ST_READY     = 1;
  localparam int ST_BIST_DONE = 2;
  localparam int ST_BIST_FAIL = 3;
  localparam int IRQ_UE       = 0;
  localparam int IRQ_CE       = 1;
  localparam int IRQ_DONE     = 2;

  // command opcodes and memory kinds
  localparam int OP_WRITE       = 1;
  localparam int OP_WRITE_RAW   = 2;
  localparam int OP_READ        = 3;
  localparam int OP_CLEAR       = 4;
  localparam int OP_BIST_START  = 5;
  localparam int OP_BIST_RESULT = 6;
  localparam int OP_ERROR_READ  = 7;

  localparam int KIND_BITMAP   = 0;
  localparam int KIND_LEVEL3   = 1;
  localparam int KIND_LEVEL4   = 2;
  localparam int KIND_BOUNDARY = 3;

  localparam int LATENCY = 18;

  typedef struct packed {
    logic       err;
    logic       hit;
    logic [10:0] index;
  } result_t;

  function automatic logic [31:0] command_word(input int op, input int kind, input int field, input int slice,
                                               input int word, input int addr, input bit clear_log);
    logic [31:0] value;
    value = '0;
    value[3:0] = op[3:0];
    value[5:4] = kind[1:0];
    value[7:6] = field[1:0];
    value[9:8] = slice[1:0];
    value[11:10] = word[1:0];
    value[19:12] = addr[7:0];
    value[20] = clear_log;
    return value;
  endfunction

  function automatic int field_width(input int field);
    case (field)
      0: return 32;
      1: return 32;
      2: return 16;
      default: return 24;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int field);
    return (field_width(field) == 32) ? 32'hFFFF_FFFF : ((32'd1 << field_width(field)) - 32'd1);
  endfunction

  function automatic logic [31:0] field_value(input logic [103:0] key, input int field);
    case (field)
      0: return key[103:72];
      1: return key[71:40];
      2: return {16'd0, key[39:24]};
      default: return {8'd0, key[23:0]};
    endcase
  endfunction

  function automatic logic [103:0] with_field(input logic [103:0] key, input int field, input logic [31:0] value);
    logic [31:0] values [4];
    for (int f = 0; f < 4; f++) begin
      values[f] = (f == field) ? value : field_value(key, f);
    end
    return {values[0], values[1], values[2][15:0], values[3][23:0]};
  endfunction

  function automatic logic [103:0] make_key(input logic [31:0] v0, input logic [31:0] v1, input logic [31:0] v2,
                                           input logic [31:0] v3);
    return {v0, v1, v2[15:0], v3[23:0]};
  endfunction

  // data bits of a word
  function automatic int data_bits(input int kind, input int field);
    case (kind)
      KIND_BITMAP: return 120;
      KIND_LEVEL3: return 96;
      KIND_LEVEL4: return 128;
      default: return field_width(field);
    endcase
  endfunction

  // Hamming check bits for k data bits
  function automatic int hamming_bits(input int k);
    /* verilator no_inline_task */
    int r;
    r = 1;
    while ((1 << r) < k + r + 1) begin
      r = r + 1;
    end
    return r;
  endfunction

  function automatic int code_bits(input int kind, input int field);
    int k;
    k = data_bits(kind, field);
    return k + hamming_bits(k) + 1;
  endfunction

  // Hamming position of data bit j: the (j+1)-th integer from 3 up that is not a power of two
  function automatic int data_position(input int j);
    /* verilator no_inline_task */
    int powers;
    int position;
    powers = 2;
    position = j + 1 + powers;
    while ((1 << powers) <= position) begin
      powers = powers + 1;
      position = j + 1 + powers;
    end
    return position;
  endfunction

  function automatic int floor_log2(input int value);
    /* verilator no_inline_task */
    int result;
    result = 0;
    while ((2 << result) <= value) begin
      result = result + 1;
    end
    return result;
  endfunction

  function automatic logic [159:0] ecc_encode(input logic [159:0] data, input int k);
    /* verilator no_inline_task */
    logic [159:0] code;
    logic [7:0] check;
    int r;
    r = hamming_bits(k);
    code = '0;
    check = '0;
    for (int j = 0; j < k; j++) begin
      code[j] = data[j];
      if (data[j]) begin
        check = check ^ 8'(data_position(j));
      end
    end
    for (int i = 0; i < r; i++) begin
      code[k + i] = check[i];
    end
    code[k + r] = ^code;
    return code;
  endfunction

  // 0 clean, 1 single error (corrected), 2 uncorrectable; corrected returns the repaired codeword
  function automatic int ecc_check(input logic [159:0] code, input int k, output logic [159:0] corrected);
    /* verilator no_inline_task */
    logic [7:0] computed;
    logic [7:0] stored;
    logic [7:0] syndrome;
    logic parity;
    int r;
    int j;
    r = hamming_bits(k);
    computed = '0;
    stored = '0;
    for (int b = 0; b < k; b++) begin
      if (code[b]) begin
        computed = computed ^ 8'(data_position(b));
      end
    end
    for (int i = 0; i < r; i++) begin
      stored[i] = code[k + i];
    end
    syndrome = stored ^ computed;
    parity = 1'b0;
    for (int b = 0; b <= k + r; b++) begin
      parity = parity ^ code[b];
    end
    corrected = code;
    for (int b = k + r + 1; b < 160; b++) begin
      corrected[b] = 1'b0;
    end
    if (!parity && syndrome == 0) begin
      return 0;
    end
    if (!parity) begin
      return 2;
    end
    if (syndrome == 0) begin
      corrected[k + r] = !corrected[k + r];
      return 1;
    end
    if ((syndrome & (syndrome - 8'd1)) == 0) begin
      corrected[k + floor_log2(int'(syndrome))] = !corrected[k + floor_log2(int'(syndrome))];
      return 1;
    end
    j = int'(syndrome) - floor_log2(int'(syndrome)) - 2;
    if (j < k && data_position(j) == int'(syndrome)) begin
      corrected[j] = !corrected[j];
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [159:0] low_mask(input int bits);
    if (bits >= 160) begin
      return '1;
    end
    return (160'd1 << bits) - 160'd1;
  endfunction

  function automatic string result_text(input result_t value);
    if (value.err) begin
      return "error";
    end
    if (!value.hit) begin
      return "miss";
    end
    return $sformatf("hit %0d", value.index);
  endfunction

  function automatic bit same_result(input result_t seen, input result_t wanted);
    if (wanted.err) begin
      return seen.err;
    end
    return !seen.err && seen.hit == wanted.hit && seen.index == wanted.index;
  endfunction

  function automatic result_t hit_at(input int index);
    result_t value;
    value.err = 1'b0;
    value.hit = 1'b1;
    value.index = 11'(index);
    return value;
  endfunction

  // Reference model of the specification, the table a test wants, and the keys for it
  class acl_model;

    longint unsigned random_state;
    logic [103:0] keys [$];
    logic [38:0]  stored_boundary [4][15];
    logic [103:0] stored_level3 [4][64];
    logic [136:0] stored_level4 [4][64];
    logic [127:0] stored_bitmap [4][4][2][256];
    logic [31:0]  boundary_data [4][15];
    bit           boundary_flaw [4][15];
    int           flawed_registers;
    logic [95:0]  level3_data [4][64];
    bit           level3_ue [4][64];
    logic [127:0] level4_data [4][64];
    bit           level4_ue [4][64];
    logic [119:0] bitmap_data [4][4][2][256];
    bit           bitmap_ue [4][4][2][256];
    bit           level3_flaw [4][64];
    bit           level4_flaw [4][64];
    bit           bitmap_flaw [4][4][2][256];
    bit           pending_valid;
    int           pending_kind;
    int           pending_field;
    int           pending_slice;
    int           pending_word;
    int           pending_addr;
    logic [159:0] pending_code;
    logic [159:0] pending_data;
    bit           pending_ue;
    bit           pending_flaw;
    int           pending_group;
    logic [31:0]  wanted_boundary [4][15];
    logic [95:0]  wanted_level3 [4][64];
    logic [127:0] wanted_level4 [4][64];
    logic [119:0] wanted_bitmap [4][4][2][256];
    logic [31:0]  candidate [4][16];
    int           candidate_interval [4][16];
    int           rule_list [$];

    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function logic [159:0] random_wide();
      return {random_word(), random_word(), random_word(), random_word(), random_word()};
    endfunction

    function void store(input int kind, input int field, input int slice, input int word, input int addr,
                              input logic [159:0] code_in);
      logic [159:0] code;
      logic [159:0] fixed;
      int status;
      int k;
      k = data_bits(kind, field);
      code = code_in & low_mask(code_bits(kind, field));
      status = ecc_check(code, k, fixed);
      case (kind)
        KIND_BOUNDARY: begin
          if (boundary_flaw[field][addr]) begin
            flawed_registers = flawed_registers - 1;
          end
          stored_boundary[field][addr] = code[38:0];
          boundary_data[field][addr] = code[31:0] & field_mask(field);
          boundary_flaw[field][addr] = (status != 0);
          if (boundary_flaw[field][addr]) begin
            flawed_registers = flawed_registers + 1;
          end
        end
        KIND_LEVEL3: begin
          stored_level3[field][addr] = code[103:0];
          level3_data[field][addr] = fixed[95:0];
          level3_ue[field][addr] = (status == 2);
          level3_flaw[field][addr] = (status != 0);
        end
        KIND_LEVEL4: begin
          stored_level4[field][addr] = code[136:0];
          level4_data[field][addr] = fixed[127:0];
          level4_ue[field][addr] = (status == 2);
          level4_flaw[field][addr] = (status != 0);
        end
        default: begin
          stored_bitmap[slice][field][word][addr] = code[127:0];
          bitmap_data[slice][field][word][addr] = fixed[119:0];
          bitmap_ue[slice][field][word][addr] = (status == 2);
          bitmap_flaw[slice][field][word][addr] = (status != 0);
        end
      endcase
    endfunction

    function logic [159:0] stored_code(input int kind, input int field, input int slice, input int word,
                                     input int addr);
      case (kind)
        KIND_BOUNDARY: return 160'(stored_boundary[field][addr]);
        KIND_LEVEL3: return 160'(stored_level3[field][addr]);
        KIND_LEVEL4: return 160'(stored_level4[field][addr]);
        default: return 160'(stored_bitmap[slice][field][word][addr]);
      endcase
    endfunction

    function void clear_memories();
      for (int f = 0; f < 4; f++) begin
        for (int a = 0; a < 64; a++) begin
          stored_level3[f][a] = '0;
          level3_data[f][a] = '0;
          level3_ue[f][a] = 1'b0;
          level3_flaw[f][a] = 1'b0;
          level4_flaw[f][a] = 1'b0;
          stored_level4[f][a] = '0;
          level4_data[f][a] = '0;
          level4_ue[f][a] = 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 2; w++) begin
            for (int a = 0; a < 256; a++) begin
              stored_bitmap[s][f][w][a] = '0;
              bitmap_data[s][f][w][a] = '0;
              bitmap_ue[s][f][w][a] = 1'b0;
              bitmap_flaw[s][f][w][a] = 1'b0;
            end
          end
        end
      end
    endfunction

    function void clear_all();
      clear_memories();
      for (int f = 0; f < 4; f++) begin
        for (int i = 0; i < 15; i++) begin
          stored_boundary[f][i] = '0;
          boundary_data[f][i] = '0;
          boundary_flaw[f][i] = 1'b0;
        end
      end
      flawed_registers = 0;
    endfunction

    function void set_pending(input int kind, input int field, input int slice, input int word,
                               input int addr, input logic [159:0] code_in);
      logic [159:0] fixed;
      int status;
      pending_kind = kind;
      pending_field = field;
      pending_slice = slice;
      pending_word = word;
      pending_addr = addr;
      pending_code = code_in & low_mask(code_bits(kind, field));
      status = ecc_check(pending_code, data_bits(kind, field), fixed);
      pending_data = fixed;
      pending_ue = (status == 2);
      pending_flaw = (status != 0);
      if (kind == KIND_BOUNDARY) begin
        pending_data = pending_code & 160'(field_mask(field));
      end
      pending_group = pending_group + 1;
      pending_valid = 1'b1;
    endfunction

    function void commit_pending();
      if (pending_valid) begin
        store(pending_kind, pending_field, pending_slice, pending_word, pending_addr, pending_code);
      end
      pending_valid = 1'b0;
    endfunction

    function logic [31:0] boundary_value(input int field, input int index, input bit use_new);
      if (use_new && pending_valid && pending_kind == KIND_BOUNDARY && pending_field == field && pending_addr == index) begin
        return pending_data[31:0];
      end
      return boundary_data[field][index];
    endfunction

    function void get_level3(input int field, input int addr, input bit use_new, output logic [95:0] data,
                             output bit ue);
      if (use_new && pending_valid && pending_kind == KIND_LEVEL3 && pending_field == field && pending_addr == addr) begin
        data = pending_data[95:0];
        ue = pending_ue;
      end else begin
        data = level3_data[field][addr];
        ue = level3_ue[field][addr];
      end
    endfunction

    function void get_level4(input int field, input int addr, input bit use_new, output logic [127:0] data,
                             output bit ue);
      if (use_new && pending_valid && pending_kind == KIND_LEVEL4 && pending_field == field && pending_addr == addr) begin
        data = pending_data[127:0];
        ue = pending_ue;
      end else begin
        data = level4_data[field][addr];
        ue = level4_ue[field][addr];
      end
    endfunction

    function void get_bitmap(input int slice, input int field, input int word, input int addr, input bit use_new,
                             output logic [119:0] data, output bit ue);
      if (use_new && pending_valid && pending_kind == KIND_BITMAP && pending_field == field && pending_slice == slice && pending_word == word
          && pending_addr == addr) begin
        data = pending_data[119:0];
        ue = pending_ue;
      end else begin
        data = bitmap_data[slice][field][word][addr];
        ue = bitmap_ue[slice][field][word][addr];
      end
    endfunction

    // the path of one field value: level-3 node, level-4 node, interval
    function void path(input int field, input logic [31:0] value, input bit use_new, output int node3,
                             output int node4, output int interval, output bit ue);
      logic [31:0] mask;
      logic [95:0] d3;
      logic [127:0] d4;
      bit ue3;
      bit ue4;
      int c1;
      int c2;
      int c3;
      int c4;
      mask = field_mask(field);
      c1 = 0;
      for (int k = 0; k < 3; k++) begin
        if (boundary_value(field, k, use_new) <= value) begin
          c1 = c1 + 1;
        end
      end
      c2 = 0;
      for (int k = 0; k < 3; k++) begin
        if (boundary_value(field, 3 + 3 * c1 + k, use_new) <= value) begin
          c2 = c2 + 1;
        end
      end
      node3 = 4 * c1 + c2;
      get_level3(field, node3, use_new, d3, ue3);
      c3 = 0;
      for (int k = 0; k < 3; k++) begin
        if ((d3[32 * k +: 32] & mask) <= value) begin
          c3 = c3 + 1;
        end
      end
      node4 = 16 * c1 + 4 * c2 + c3;
      get_level4(field, node4, use_new, d4, ue4);
      c4 = 0;
      for (int k = 0; k < 3; k++) begin
        if ((d4[32 * k +: 32] & mask) <= value) begin
          c4 = c4 + 1;
        end
      end
      interval = 64 * c1 + 16 * c2 + 4 * c3 + c4;
      ue = ue3 || ue4;
    endfunction

    function logic [7:0] summary(input int field, input int interval, input bit use_new);
      logic [127:0] d4;
      bit ue;
      get_level4(field, interval >> 2, use_new, d4, ue);
      return d4[96 + 8 * (interval & 3) +: 8];
    endfunction

    function result_t lookup(input logic [103:0] key, input bit use_new);
      result_t result;
      bit err;
      int bad;
      int interval [4];
      logic [7:0] enables;
      logic [119:0] acc;
      logic [119:0] data;
      bit ue;
      int node3;
      int node4;
      err = 1'b0;
      bad = flawed_registers;
      if (use_new && pending_valid && pending_kind == KIND_BOUNDARY) begin
        bad = bad - int'(boundary_flaw[pending_field][pending_addr]) + int'(pending_flaw);
      end
      if (bad != 0) begin
        err = 1'b1;
      end
      enables = 8'hFF;
      for (int f = 0; f < 4; f++) begin
        path(f, field_value(key, f), use_new, node3, node4, interval[f], ue);
        if (ue) begin
          err = 1'b1;
        end
        enables = enables & summary(f, interval[f], use_new);
      end
      result = '0;
      for (int s = 0; s < 4; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (enables[2 * s + w]) begin
            acc = '1;
            for (int f = 0; f < 4; f++) begin
              get_bitmap(s, f, w, interval[f], use_new, data, ue);
              if (ue) begin
                err = 1'b1;
              end
              acc = acc & data;
            end
            if (!result.hit && acc != 0) begin
              for (int b = 119; b >= 0; b--) begin
                if (acc[b]) begin
                  result.index = 11'(240 * s + 120 * w + b);
                end
              end
              result.hit = 1'b1;
            end
          end
        end
      end
      result.err = err;
      if (err) begin
        result.hit = 1'b0;
        result.index = '0;
      end
      return result;
    endfunction

    function void clear_wanted();
      for (int f = 0; f < 4; f++) begin
        for (int i = 0; i < 15; i++) begin
          wanted_boundary[f][i] = '0;
        end
        for (int a = 0; a < 64; a++) begin
          wanted_level3[f][a] = '0;
          wanted_level4[f][a] = '0;
        end
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 2; w++) begin
            for (int a = 0; a < 256; a++) begin
              wanted_bitmap[s][f][w][a] = '0;
            end
          end
        end
      end
    endfunction

    // walk of the wanted table; zero_registers and zero_level3 give the walk of a half-cleared one
    function int wanted_walk(input int field, input logic [31:0] value, input bit zero_registers,
                              input bit zero_level3);
      logic [31:0] mask;
      logic [31:0] b;
      int c1;
      int c2;
      int c3;
      int c4;
      mask = field_mask(field);
      c1 = 0;
      for (int k = 0; k < 3; k++) begin
        b = zero_registers ? 32'd0 : wanted_boundary[field][k];
        if (b <= value) begin
          c1 = c1 + 1;
        end
      end
      c2 = 0;
      for (int k = 0; k < 3; k++) begin
        b = zero_registers ? 32'd0 : wanted_boundary[field][3 + 3 * c1 + k];
        if (b <= value) begin
          c2 = c2 + 1;
        end
      end
      c3 = 0;
      for (int k = 0; k < 3; k++) begin
        b = zero_level3 ? 32'd0 : (wanted_level3[field][4 * c1 + c2][32 * k +: 32] & mask);
        if (b <= value) begin
          c3 = c3 + 1;
        end
      end
      c4 = 0;
      for (int k = 0; k < 3; k++) begin
        b = wanted_level4[field][16 * c1 + 4 * c2 + c3][32 * k +: 32] & mask;
        if (b <= value) begin
          c4 = c4 + 1;
        end
      end
      return 64 * c1 + 16 * c2 + 4 * c3 + c4;
    endfunction

    function void set_rule_bit(input int rule, input int field, input int interval, input bit value);
      int s;
      int w;
      int b;
      s = rule / 240;
      w = (rule % 240) / 120;
      b = rule % 120;
      wanted_bitmap[s][field][w][interval][b] = value;
    endfunction

    // summary bits at 1 wherever a bitmap word of the interval holds a rule
    function void wanted_summaries();
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < 4; s++) begin
          for (int w = 0; w < 2; w++) begin
            for (int interval_index = 0; interval_index < 256; interval_index++) begin
              if (wanted_bitmap[s][f][w][interval_index] != 0) begin
                wanted_level4[f][interval_index >> 2][96 + 8 * (interval_index & 3) + 2 * s + w] = 1'b1;
              end
            end
          end
        end
      end
    endfunction

    // three sorted boundaries in [low, high), for a node whose values lie there
    function void sorted_node(input longint low, input longint high, output logic [95:0] node);
      longint span;
      longint b [3];
      longint t;
      span = high - low;
      for (int k = 0; k < 3; k++) begin
        b[k] = (span > 1) ? low + 1 + longint'(random_word() % 32'(span - 1)) : low;
        if (span > 64'hFFFF_FFFF) begin
          b[k] = low + 1 + longint'(random_word());
        end
      end
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 2; j++) begin
          if (b[j] > b[j + 1]) begin
            t = b[j];
            b[j] = b[j + 1];
            b[j + 1] = t;
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        node[32 * k +: 32] = b[k][31:0];
      end
    endfunction

    function longint node_low(input logic [95:0] node, input int child);
      return (child == 0) ? 0 : longint'(node[32 * (child - 1) +: 32]);
    endfunction

    function longint node_high(input logic [95:0] node, input int child, input logic [31:0] mask);
      return (child == 3) ? longint'(mask) + 1 : longint'(node[32 * child +: 32]);
    endfunction

    // A sparse random tree per field, rules on intervals that the candidate values reach, and keys for them.
    task design_random_table(input int rule_count, input int level3_words, input int level4_words,
                             input int random_keys, input bit decoys, input int rule_floor);
      logic [31:0] bounds [$];
      logic [31:0] mask;
      logic [31:0] value;
      logic [31:0] rule_values [4];
      int interval;
      int displaced;
      int rule;
      int decoy;
      int plain_field;
      int fixed_rules [8];
      clear_wanted();
      keys.delete();
      rule_list.delete();
      for (int f = 0; f < 4; f++) begin
        mask = field_mask(f);
        case (random_word() % 3)
          0: begin
            // scattered: flop boundaries and a few random memory words
            for (int k = 0; k < 3; k++) begin
              if (random_word() % 4 != 0) begin
                wanted_boundary[f][k] = random_word() & mask;
              end
            end
            for (int i = 0; i < 3; i++) begin
              wanted_boundary[f][3 + random_word() % 12] = random_word() & mask;
            end
            for (int i = 0; i < level3_words; i++) begin
              int addr;
              addr = int'(random_word() % 16);
              for (int k = 0; k < 3; k++) begin
                if (random_word() % 3 != 0) begin
                  wanted_level3[f][addr][32 * k +: 32] = random_word() & mask;
                end
              end
            end
            for (int i = 0; i < level4_words; i++) begin
              int addr;
              addr = int'(random_word() % 64);
              for (int k = 0; k < 3; k++) begin
                if (random_word() % 3 != 0) begin
                  wanted_level4[f][addr][32 * k +: 32] = random_word() & mask;
                end
              end
            end
          end
          1: begin
            // deep: flop boundaries at zero, so every value walks level-3 node 15 and level-4 nodes 60 to 63
            sorted_node(0, longint'(mask) + 1, wanted_level3[f][15][95:0]);
            for (int c = 0; c < 4; c++) begin
              sorted_node(node_low(wanted_level3[f][15], c), node_high(wanted_level3[f][15], c, mask), wanted_level4[f][60 + c][95:0]);
            end
          end
          default: begin
            // split: level 1 in flops, level 2 at zero, then sorted memory nodes under each level-1 child
            logic [95:0] top;
            sorted_node(0, longint'(mask) + 1, top);
            for (int k = 0; k < 3; k++) begin
              wanted_boundary[f][k] = top[32 * k +: 32];
            end
            for (int c1 = 0; c1 < 4; c1++) begin
              sorted_node(node_low(top, c1), node_high(top, c1, mask), wanted_level3[f][4 * c1 + 3][95:0]);
              for (int c3 = 0; c3 < 4; c3++) begin
                if (random_word() % 2 == 0) begin
                  sorted_node(node_low(wanted_level3[f][4 * c1 + 3], c3), node_high(wanted_level3[f][4 * c1 + 3], c3, mask),
                              wanted_level4[f][16 * c1 + 12 + c3][95:0]);
                end
              end
            end
          end
        endcase
        bounds.delete();
        for (int i = 0; i < 15; i++) begin
          if (wanted_boundary[f][i] != 0) begin
            bounds.push_back(wanted_boundary[f][i]);
          end
        end
        for (int a = 0; a < 64; a++) begin
          for (int k = 0; k < 3; k++) begin
            if (wanted_level3[f][a][32 * k +: 32] != 0) begin
              bounds.push_back(wanted_level3[f][a][32 * k +: 32]);
            end
            if (wanted_level4[f][a][32 * k +: 32] != 0) begin
              bounds.push_back(wanted_level4[f][a][32 * k +: 32]);
            end
          end
        end
        candidate[f][0] = 32'd0;
        candidate[f][1] = mask;
        for (int i = 2; i < 16; i++) begin
          if (bounds.size() > 0 && random_word() % 4 != 0) begin
            value = bounds[random_word() % bounds.size()];
            case (random_word() % 3)
              0: value = value - 32'd1;
              1: value = value + 32'd1;
              default: value = value;
            endcase
          end else begin
            value = random_word();
          end
          candidate[f][i] = value & mask;
        end
        for (int i = 0; i < 16; i++) begin
          candidate_interval[f][i] = wanted_walk(f, candidate[f][i], 1'b0, 1'b0);
        end
      end

      // rules: the ends of slices and words first, then random ones
      fixed_rules = '{0, 959, 119, 120, 239, 240, 480, 719};
      for (int i = 0; i < 8 && rule_list.size() < rule_count; i++) begin
        if (fixed_rules[i] >= rule_floor && random_word() % 3 != 0) begin
          rule_list.push_back(fixed_rules[i]);
        end
      end
      while (rule_list.size() < rule_count) begin
        rule = rule_floor + int'(random_word() % (960 - rule_floor));
        rule_list.push_back(rule);
      end
      decoy = 1;
      foreach (rule_list[r]) begin
        rule = rule_list[r];
        for (int f = 0; f < 4; f++) begin
          int pick;
          pick = int'(random_word() % 16);
          rule_values[f] = candidate[f][pick];
          set_rule_bit(rule, f, candidate_interval[f][pick], 1'b1);
          if (random_word() % 3 == 0) begin
            set_rule_bit(rule, f, candidate_interval[f][random_word() % 16], 1'b1);
          end
        end
        keys.push_back(make_key(rule_values[0], rule_values[1], rule_values[2], rule_values[3]));
        // A decoy rule of higher priority matches this key only through a walk of a half-cleared tree.
        if (decoys) begin
          plain_field = int'(random_word() % 4);
          for (int f = 0; f < 4; f++) begin
            interval = wanted_walk(f, rule_values[f], 1'b0, 1'b0);
            if (f != plain_field) begin
              set_rule_bit(decoy, f, interval, 1'b1);
            end
            for (int z = 1; z < 4; z++) begin
              displaced = wanted_walk(f, rule_values[f], z[0], z[1]);
              if (displaced != interval) begin
                set_rule_bit(decoy, f, displaced, 1'b1);
              end
            end
          end
          decoy = decoy + 1;
        end
      end
      wanted_summaries();

      // A summary bit at 0 over a word that holds rules: the word is not read and counts as zeros.
      for (int i = 0; i < 2 && rule_list.size() > 0; i++) begin
        int pick;
        int f;
        int interval_index;
        pick = int'(random_word() % rule_list.size());
        f = int'(random_word() % 4);
        interval_index = wanted_walk(f, field_value(keys[pick], f), 1'b0, 1'b0);
        wanted_level4[f][interval_index >> 2][96 + 8 * (interval_index & 3) + 2 * (rule_list[pick] / 240) + (rule_list[pick] % 240) / 120] = 1'b0;
      end

      // summary bits at 1 over empty words are safe
      for (int i = 0; i < 6; i++) begin
        int f;
        f = int'(random_word() % 4);
        wanted_level4[f][candidate_interval[f][random_word() % 16] >> 2][96 + random_word() % 32] = 1'b1;
      end

      for (int i = 0; i < random_keys; i++) begin
        if (i % 4 == 3) begin
          keys.push_back({random_word(), random_word(), random_word(), random_word()});
        end else begin
          keys.push_back(make_key(candidate[0][random_word() % 16], candidate[1][random_word() % 16], candidate[2][random_word() % 16],
                                  candidate[3][random_word() % 16]));
        end
      end
    endtask

    // One random change of the wanted table, aimed at what the keys use
    function void random_change();
      logic [103:0] key;
      int f;
      int s;
      int w;
      int interval;
      int choice;
      logic [31:0] value;
      key = keys[random_word() % keys.size()];
      f = int'(random_word() % 4);
      value = field_value(key, f);
      interval = wanted_walk(f, value, 1'b0, 1'b0);
      choice = int'(random_word() % 12);
      if (choice < 6) begin
        // a rule bit in a word the key reads
        s = int'(random_word() % 4);
        w = int'(random_word() % 2);
        if (random_word() % 2 == 0 && rule_list.size() > 0) begin
          int rule;
          rule = rule_list[random_word() % rule_list.size()];
          s = rule / 240;
          w = (rule % 240) / 120;
          wanted_bitmap[s][f][w][interval][rule % 120] = !wanted_bitmap[s][f][w][interval][rule % 120];
        end else begin
          wanted_bitmap[s][f][w][interval][random_word() % 120] = 1'b1;
        end
        wanted_level4[f][interval >> 2][96 + 8 * (interval & 3) + 2 * s + w] = 1'b1;
      end else if (choice < 8) begin
        // a summary bit
        wanted_level4[f][interval >> 2][96 + 8 * (interval & 3) + random_word() % 8] = random_word() % 2 == 1;
      end else if (choice < 10) begin
        // a flop boundary at or next to the key's value
        wanted_boundary[f][random_word() % 15] = (value + 32'(random_word() % 2)) & field_mask(f);
      end else if (choice < 11) begin
        wanted_level3[f][random_word() % 16][32 * (random_word() % 3) +: 32] = (value + 32'(random_word() % 2)) & field_mask(f);
      end else begin
        wanted_level4[f][interval >> 2][32 * (random_word() % 3) +: 32] = (value + 32'(random_word() % 2)) & field_mask(f);
      end
    endfunction

    // the number of keys whose result the pending write changes
    function int keys_changed();
      int count;
      count = 0;
      foreach (keys[i]) begin
        if (lookup(keys[i], 1'b0) != lookup(keys[i], 1'b1)) begin
          count = count + 1;
        end
      end
      return count;
    endfunction

  endclass

  // Stuck-at faults that the memory models apply to their read data. A fault applies to the
  // model whose hierarchical name ends in its instance text; the first memory_fault_count apply.
  localparam int MEMORY_FAULTS = 40;
  int    memory_fault_count = 0;
  string memory_fault_instance [MEMORY_FAULTS];
  int    memory_fault_address [MEMORY_FAULTS];
  int    memory_fault_bit [MEMORY_FAULTS];
  bit    memory_fault_value [MEMORY_FAULTS];

  // A netlist escapes a flattened instance name, and the gate-level flattener may put u_ in
  // front of it (u_slice0.\u_g_field[0].g_word[0].u_bitmap.u_macro). Names are therefore
  // compared part by part from the end, without backslashes or blanks, and a part of the
  // model's name may carry an extra u_.
  function automatic bit memory_fault_applies(input int index, input string here, input int address);
    string model;
    string fault;
    string model_part;
    string fault_part;
    int model_end;
    int fault_end;
    int model_start;
    int fault_start;
    if (memory_fault_address[index] != address) begin
      return 0;
    end
    model = "";
    for (int c = 0; c < here.len(); c++) begin
      if (here.getc(c) != "\\" && here.getc(c) != " ") begin
        model = {model, here.substr(c, c)};
      end
    end
    fault = memory_fault_instance[index];
    model_end = model.len();
    fault_end = fault.len();
    while (fault_end > 0) begin
      if (model_end <= 0) begin
        return 0;
      end
      fault_start = fault_end;
      while (fault_start > 0 && fault.getc(fault_start - 1) != ".") begin
        fault_start--;
      end
      model_start = model_end;
      while (model_start > 0 && model.getc(model_start - 1) != ".") begin
        model_start--;
      end
      fault_part = fault.substr(fault_start, fault_end - 1);
      model_part = model.substr(model_start, model_end - 1);
      if (model_part != fault_part && model_part != {"u_", fault_part}) begin
        return 0;
      end
      fault_end = fault_start - 1;
      model_end = model_start - 1;
    end
    return 1;
  endfunction

endpackage
