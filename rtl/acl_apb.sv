// APB3 registers and the pclk end of every crossing to the core.
// Each access is decoded in its setup phase, so read data and the refusal come from flops in the access
// phase, and a write takes effect at the end of the access phase. An accepted command is stored, and one
// cycle later the request toggle hands it to the core. Results are copied from the core's holding registers
// once the acknowledge toggle has come back through a synchronizer. The core reset refuses commands and
// clears READY from the moment it asserts, and reaches the crossing flops through one pclk flop so that all
// of them take it at the same edge. Whether a command write is taken is decided once, by the refusal flop
// at the setup edge, and everything the write does follows that flop.
module acl_apb
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic                 apb_clk,
  input  logic                 rst_apb_n,
  input  logic                 rst_core_in_apb_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic                 mbist_mode,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  output logic                 scrub_enable,
  output logic                 request_toggle,
  output command_t             command,
  output logic [DATA_BITS-1:0] write_data,

  input  logic                 acknowledge_toggle,
  input  logic                 core_idle,
  input  logic [DATA_BITS-1:0] result_data,
  input  logic [1:0]           result_status,
  input  logic                 result_bist_fail,
  input  logic                 ue_toggle,
  input  logic                 ce_toggle
);

  localparam int BEAT_INDEX_BITS = $clog2(STAGING_BEATS);

  localparam logic [31:0] IDENTIFICATION = 32'h41434C01;
  localparam logic [31:0] CONFIGURATION = {5'd0, 11'(SLICES * RULES_PER_SLICE), 8'(RULE_BITS), 4'(SLICES),
                                           4'(WORDS_PER_SLICE)};

  logic           core_reset_seen_n;
  logic           handshake_rst_n;
  logic           core_ready;
  logic           port_live;
  logic           core_live;
  logic           status_access;
  logic [9:0]     register_index;
  logic           setup_phase;
  logic           is_write_data;
  logic           is_read_data;
  command_t       offered;
  logic           known_op;
  logic           missing_target;
  logic           command_refused;
  logic           refuse;
  logic [31:0]    read_value;
  logic [31:0]    read_data;
  logic           refused;
  logic           write_access;
  logic           write_enable;
  logic           launch;
  logic           launch_pending;
  logic           busy;
  logic           ready;
  logic           acknowledge_sync;
  logic           complete;
  logic           capture_result;
  logic [31:0]    write_word [STAGING_BEATS];
  logic [31:0]    read_word [STAGING_BEATS];
  logic [1:0]     read_status;
  logic           bist_done;
  logic           bist_fail;
  logic [2:0]     irq_status;
  logic [2:0]     irq_enable;
  logic [2:0]     irq_set;
  logic           ue_sync;
  logic           ce_sync;
  logic           ue_seen;
  logic           ce_seen;
  logic [1:0]     unused_byte_offset;

  // either reset clears this end of every crossing
  always_ff @(posedge apb_clk) begin
    core_reset_seen_n <= rst_core_in_apb_n;
  end

  assign handshake_rst_n = rst_apb_n & core_reset_seen_n;

  // READY falls as soon as the core reset asserts, ahead of its synchronizer
  assign core_ready = ready & rst_core_in_apb_n;

  // decode in the setup phase
  assign register_index = apb_paddr[11:2];
  assign unused_byte_offset = apb_paddr[1:0];
  assign setup_phase = apb_psel & ~apb_penable;
  assign is_write_data = (register_index >= REG_WDATA) & (register_index < REG_WDATA + 10'(STAGING_BEATS));
  assign is_read_data = (register_index >= REG_RDATA) & (register_index < REG_RDATA + 10'(STAGING_BEATS));
  assign offered = command_t'(apb_pwdata[COMMAND_BITS-1:0]);

  assign known_op = (offered.op >= CMD_WRITE) & (offered.op <= CMD_ERROR_READ);

  always_comb begin
    missing_target = 1'b0;
    case (offered.op)
      CMD_WRITE,
      CMD_WRITE_RAW,
      CMD_READ: begin
        case (offered.kind)
          KIND_BITMAP: missing_target = offered.word >= 2'(WORDS_PER_SLICE);
          KIND_LEVEL3,
          KIND_LEVEL4: missing_target = offered.addr >= 8'(1 << L4_ADDR_BITS);
          default: missing_target = offered.addr >= 8'(FLOP_BOUNDARIES);
        endcase
      end
      CMD_BIST_RESULT: begin
        case (offered.kind)
          KIND_BITMAP: missing_target = offered.word >= 2'(WORDS_PER_SLICE);
          KIND_LEVEL3,
          KIND_LEVEL4: missing_target = 1'b0;
          default: missing_target = 1'b1;
        endcase
      end
      default: missing_target = 1'b0;
    endcase
  end

  assign command_refused = busy | ~core_ready | ~known_op | missing_target |
                           ((offered.op == CMD_BIST_START) & ~mbist_mode);
  assign refuse = ((register_index == REG_CMD) & command_refused) | (is_write_data & busy);

  always_comb begin
    read_value = '0;
    case (register_index)
      REG_ID: read_value = IDENTIFICATION;
      REG_CONFIG: read_value = CONFIGURATION;
      REG_CTRL: read_value = {31'd0, scrub_enable};
      REG_STATUS: read_value = {28'd0, bist_fail, bist_done, core_ready, busy};
      REG_RSTATUS: read_value = {30'd0, read_status};
      REG_IRQ_STATUS: read_value = {29'd0, irq_status};
      REG_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      default: begin
        if (is_write_data) begin
          read_value = write_word[register_index[BEAT_INDEX_BITS-1:0]];
        end
        if (is_read_data) begin
          read_value = read_word[register_index[BEAT_INDEX_BITS-1:0]];
        end
      end
    endcase
  end

  // access phase outputs
  always_ff @(posedge apb_clk) begin
    if (!rst_apb_n) begin
      read_data <= '0;
      refused <= 1'b0;
      write_access <= 1'b0;
      status_access <= 1'b0;
    end else begin
      read_data <= (setup_phase & ~apb_pwrite) ? read_value : '0;
      refused <= setup_phase & apb_pwrite & refuse;
      write_access <= setup_phase & apb_pwrite;
      status_access <= setup_phase & ~apb_pwrite & (register_index == REG_STATUS);
    end
  end

  // The outputs are forced low as soon as the APB reset asserts, before the next pclk edge clears the
  // flops. A STATUS read clears READY as soon as the core reset asserts, since a fall just before the
  // setup edge may miss read_data. Scan test turns the forcing off, because there the resets come
  // straight from the pins, and a path from one pin to another cannot meet the 5 ns of scan I/O at both
  // ends.
  assign port_live = rst_apb_n | test_mode;
  assign core_live = rst_core_in_apb_n | test_mode;
  always_comb begin
    apb_prdata = read_data & {32{port_live}};
    if (status_access & ~core_live) begin
      apb_prdata[1] = 1'b0;
    end
  end

  assign apb_pslverr = refused & port_live;
  assign apb_pready = 1'b1;

  // The launch has no reset term of its own, because a fall that reached the launch flops directly would
  // be taken by some of them and missed by others. A fall between the setup and access edges lets the
  // write go ahead, as apb_pslverr says, and core_reset_seen_n then drops the command.
  assign write_enable = write_access & ~refused & apb_psel & apb_penable & apb_pwrite;
  assign launch = write_enable & (register_index == REG_CMD);

  // control registers
  always_ff @(posedge apb_clk) begin
    if (!rst_apb_n) begin
      scrub_enable <= 1'b0;
      irq_enable <= '0;
    end else if (write_enable) begin
      if (register_index == REG_CTRL) begin
        scrub_enable <= apb_pwdata[0];
      end
      if (register_index == REG_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[2:0];
      end
    end
  end

  // write data
  for (genvar w = 0; w < STAGING_BEATS; w++) begin : g_write_data
    logic        load;
    logic        gated_clk;
    logic [31:0] word;

    assign load = ~rst_apb_n | (write_enable & (register_index == REG_WDATA + 10'(w)));

    acl_clock_gate u_gate (
      .clk         (apb_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_apb_n) begin
        word <= '0;
      end else begin
        word <= apb_pwdata;
      end
    end

    assign write_word[w] = word;
    assign write_data[32*w +: 32] = word;
  end

  // The command word has no reset, because a command that outlives an APB reset still reads it in the
  // core. It is written again only after READY has returned, when that command is over.
  logic command_clk;

  acl_clock_gate u_command_gate (
    .clk         (apb_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= offered;
  end

  // command handshake
  acl_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_sync)
  );

  acl_sync u_ready_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (core_idle),
    .q     (ready)
  );

  // The toggle follows the command word by one cycle so that the word is settled when the core sees it.
  always_ff @(posedge apb_clk) begin
    if (!handshake_rst_n) begin
      launch_pending <= 1'b0;
      request_toggle <= 1'b0;
      busy <= 1'b0;
    end else begin
      launch_pending <= launch;
      if (launch_pending) begin
        request_toggle <= ~request_toggle;
      end
      if (launch) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
    end
  end

  assign complete = busy & ~launch_pending & (acknowledge_sync == request_toggle);
  assign capture_result = complete & ((command.op == CMD_READ) | (command.op == CMD_BIST_RESULT) |
                                      (command.op == CMD_ERROR_READ));

  // results
  logic result_clk;

  acl_clock_gate u_result_gate (
    .clk         (apb_clk),
    .enable      (~rst_apb_n | capture_result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar w = 0; w < STAGING_BEATS; w++) begin : g_read_data
    logic [31:0] word;

    always_ff @(posedge result_clk) begin
      if (!rst_apb_n) begin
        word <= '0;
      end else begin
        word <= result_data[32*w +: 32];
      end
    end

    assign read_word[w] = word;
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_apb_n) begin
      read_status <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      if (complete & (command.op == CMD_READ)) begin
        read_status <= result_status;
      end
      if (launch & (offered.op == CMD_BIST_START)) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (complete & (command.op == CMD_BIST_START)) begin
        bist_done <= 1'b1;
        bist_fail <= result_bist_fail;
      end
    end
  end

  // core events
  acl_sync u_ue_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (ue_toggle),
    .q     (ue_sync)
  );

  acl_sync u_ce_sync (
    .clk   (apb_clk),
    .rst_n (handshake_rst_n),
    .d     (ce_toggle),
    .q     (ce_sync)
  );

  always_ff @(posedge apb_clk) begin
    if (!handshake_rst_n) begin
      ue_seen <= 1'b0;
      ce_seen <= 1'b0;
    end else begin
      ue_seen <= ue_sync;
      ce_seen <= ce_sync;
    end
  end

  // interrupts, a new event wins over a clear in the same cycle
  always_comb begin
    irq_set = '0;
    irq_set[IRQ_UE] = ue_sync ^ ue_seen;
    irq_set[IRQ_CE] = ce_sync ^ ce_seen;
    irq_set[IRQ_DONE] = complete;
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_apb_n) begin
      irq_status <= '0;
    end else if (write_enable & (register_index == REG_IRQ_STATUS)) begin
      irq_status <= (irq_status & ~apb_pwdata[2:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  assign irq = port_live & (|(irq_status & irq_enable));

endmodule
