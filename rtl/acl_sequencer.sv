// Maintenance sequencer: the clk end of the command crossing and the owner of the operation flops.
// It runs one operation at a time, an APB command first and otherwise a scrub step, and finishes it with
// every return before the next. A slot operation is loaded only at an edge where slot_free is high, and
// write data is loaded into staging only after every earlier slot operation has left the pipeline.
// The APB reset seen here cancels a command that has issued nothing but write data; a command that has
// issued more runs to its end, and its acknowledge is withheld. Both resets arrive from flops on clk.
// A scrub step holds back a command only once its read has fired, and a step still waiting for its
// read slot gives way to a waiting command. A command is acknowledged only once its last slot operation has
// left the pipeline, because until then the core reset can still drop that operation.
module acl_sequencer
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_core_n,
  input  logic                      rst_apb_in_core_n,
  input  logic                      scan_en,

  input  logic                      request_toggle,
  input  command_t                  command,
  input  logic [DATA_BITS-1:0]      write_data,
  output logic                      acknowledge_toggle,
  output logic                      core_idle,
  output logic [DATA_BITS-1:0]      result_data,
  output logic [1:0]                result_status,
  output logic                      result_bist_fail,

  input  logic                      scrub_enable,
  input  logic                      scrub_busy,
  input  op_request_t               scrub_request,
  output logic                      scrub_start,
  output logic                      command_waiting,

  input  logic                      bist_done,
  input  logic                      bist_fail,
  input  op_request_t               bist_request,
  output logic                      bist_start,
  output logic                      cancel,

  input  logic [15:0]               ce_count,
  input  logic [15:0]               ue_count,
  input  logic [31:0]               error_log,
  output logic                      error_clear,

  output logic                      scrub_fire,
  output logic                      bist_fire,
  output logic                      pipeline_empty,

  input  logic                      slot_free,
  input  logic                      ret_status_valid,
  input  logic [SLICES:0]           ret_ce,
  input  logic [SLICES:0]           ret_ue,
  input  logic                      ret_data_valid,
  input  logic [31:0]               ret_data,

  output logic                      op_valid,
  output mt_op_e                    op_code,
  output mem_kind_e                 op_kind,
  output logic [1:0]                op_field,
  output logic [SLICES-1:0]         op_slice_sel,
  output logic [MACRO_SEL_BITS-1:0] op_macro,
  output logic [7:0]                op_addr,
  output logic [31:0]               op_data,
  output logic [2:0]                op_beat
);

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_START,
    COMMAND_LOAD,
    COMMAND_SLOT,
    COMMAND_STATUS,
    COMMAND_UNLOAD,
    COMMAND_BIST,
    COMMAND_FINISH
  } command_state_e;

  typedef enum logic [1:0] {
    CLEAR_LEVEL4,
    CLEAR_LEVEL3,
    CLEAR_BOUNDARY,
    CLEAR_BITMAP
  } clear_phase_e;

  localparam int BOUNDARY_CODE_BITS_0 = field_width(0) + check_bits(field_width(0));
  localparam int BOUNDARY_CODE_BITS_1 = field_width(1) + check_bits(field_width(1));
  localparam int BOUNDARY_CODE_BITS_2 = field_width(2) + check_bits(field_width(2));
  localparam int BOUNDARY_CODE_BITS_3 = field_width(3) + check_bits(field_width(3));
  localparam int BIST_RESULT_BITS = 9;

  localparam logic [DATA_BITS-1:0] ALL_ONES = '1;
  localparam logic [DATA_BITS-1:0] MASK_BITMAP = ALL_ONES >> (DATA_BITS - BITMAP_CODE_BITS);
  localparam logic [DATA_BITS-1:0] MASK_LEVEL3 = ALL_ONES >> (DATA_BITS - L3_CODE_BITS);
  localparam logic [DATA_BITS-1:0] MASK_LEVEL4 = ALL_ONES >> (DATA_BITS - L4_CODE_BITS);
  localparam logic [DATA_BITS-1:0] MASK_BOUNDARY_0 = ALL_ONES >> (DATA_BITS - BOUNDARY_CODE_BITS_0);
  localparam logic [DATA_BITS-1:0] MASK_BOUNDARY_1 = ALL_ONES >> (DATA_BITS - BOUNDARY_CODE_BITS_1);
  localparam logic [DATA_BITS-1:0] MASK_BOUNDARY_2 = ALL_ONES >> (DATA_BITS - BOUNDARY_CODE_BITS_2);
  localparam logic [DATA_BITS-1:0] MASK_BOUNDARY_3 = ALL_ONES >> (DATA_BITS - BOUNDARY_CODE_BITS_3);
  localparam logic [DATA_BITS-1:0] MASK_BIST_RESULT = ALL_ONES >> (DATA_BITS - BIST_RESULT_BITS);

  localparam logic [4:0] DRAIN_START = 5'(DRAIN_CYCLES);

  logic           handshake_rst_n;
  logic           request_sync;
  logic           request_seen;
  logic           request_pending;
  logic           accept;
  command_state_e state;
  clear_phase_e   clear_phase;
  logic [7:0]     count;
  logic [2:0]     returned;
  logic           committed;
  logic           orphan;
  logic [4:0]     drain;
  logic           is_bitmap;
  logic           is_clear;
  logic           is_bist_result;
  logic [2:0]     beats;
  logic [2:0]     unload_beats;
  logic           last_beat;
  logic           last_clear;
  logic           last_return;
  logic           commits;
  logic           command_fire;
  logic           fire;
  logic           unused_request_valid;
  logic           clear_pending;
  op_request_t    command_request;
  op_request_t    request;
  mem_kind_e      clear_kind;
  logic [DATA_BITS-1:0] code_mask;

  assign handshake_rst_n = rst_core_n & rst_apb_in_core_n;

  // request from pclk
  acl_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign request_pending = request_sync ^ request_seen;

  // A request toggle cleared by the APB reset can cross before the reset reaches these flops, so a
  // request counts only while the APB reset is high here.
  assign command_waiting = request_pending & rst_apb_in_core_n;
  assign accept = (state == COMMAND_IDLE) & command_waiting & ~scrub_busy;

  // command decode
  assign is_bitmap = command.kind == KIND_BITMAP;
  assign is_clear = command.op == CMD_CLEAR;
  assign is_bist_result = command.op == CMD_BIST_RESULT;
  assign beats = is_bitmap ? 3'(BITMAP_CODE_BITS / 32) : 3'(STAGING_BEATS);
  assign unload_beats = is_bist_result ? 3'd1 : beats;
  assign last_beat = count[2:0] == beats - 1'b1;
  assign last_return = ret_data_valid & (returned == unload_beats - 1'b1);

  always_comb begin
    case (clear_phase)
      CLEAR_LEVEL4: clear_kind = KIND_LEVEL4;
      CLEAR_LEVEL3: clear_kind = KIND_LEVEL3;
      CLEAR_BOUNDARY: clear_kind = KIND_BOUNDARY;
      default: clear_kind = KIND_BITMAP;
    endcase
  end

  always_comb begin
    case (clear_phase)
      CLEAR_LEVEL4: last_clear = count == 8'((1 << L4_ADDR_BITS) - 1);
      CLEAR_LEVEL3: last_clear = count == 8'((1 << L4_ADDR_BITS) - 1);
      CLEAR_BOUNDARY: last_clear = count == 8'(FLOP_BOUNDARIES - 1);
      default: last_clear = count == 8'd255;
    endcase
  end

  // command engine
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= COMMAND_IDLE;
      clear_phase <= CLEAR_LEVEL4;
      count <= '0;
      returned <= '0;
      committed <= 1'b0;
      orphan <= 1'b0;
      result_status <= '0;
      result_bist_fail <= 1'b0;
    end else if (cancel) begin
      state <= COMMAND_IDLE;
    end else begin
      if (commits) begin
        committed <= 1'b1;
      end
      if (~rst_apb_in_core_n & committed) begin
        orphan <= 1'b1;
      end
      case (state)
        COMMAND_IDLE: begin
          if (accept) begin
            state <= COMMAND_START;
          end
        end
        COMMAND_START: begin
          count <= '0;
          returned <= '0;
          clear_phase <= CLEAR_LEVEL4;
          case (command.op)
            CMD_WRITE,
            CMD_WRITE_RAW: state <= COMMAND_LOAD;
            CMD_READ,
            CMD_CLEAR: state <= COMMAND_SLOT;
            CMD_BIST_START: state <= COMMAND_BIST;
            CMD_BIST_RESULT: state <= COMMAND_UNLOAD;
            default: state <= COMMAND_FINISH;
          endcase
        end
        COMMAND_LOAD: begin
          if (command_fire) begin
            count <= count + 1'b1;
            if (last_beat) begin
              count <= '0;
              state <= COMMAND_SLOT;
            end
          end
        end
        COMMAND_SLOT: begin
          if (command_fire) begin
            if (!is_clear && (command.op == CMD_READ)) begin
              state <= COMMAND_STATUS;
            end else if (!is_clear) begin
              state <= COMMAND_FINISH;
            end else if (!last_clear) begin
              count <= count + 1'b1;
            end else if (clear_phase == CLEAR_BITMAP) begin
              state <= COMMAND_FINISH;
            end else begin
              count <= '0;
              clear_phase <= clear_phase_e'(clear_phase + 1'b1);
            end
          end
        end
        COMMAND_STATUS: begin
          if (ret_status_valid) begin
            result_status <= {|ret_ue, |ret_ce};
            state <= COMMAND_UNLOAD;
          end
        end
        COMMAND_UNLOAD: begin
          if (command_fire) begin
            count <= count + 1'b1;
          end
          if (ret_data_valid) begin
            returned <= returned + 1'b1;
          end
          if (last_return) begin
            state <= COMMAND_FINISH;
          end
        end
        COMMAND_BIST: begin
          if (bist_done) begin
            result_bist_fail <= bist_fail;
            state <= COMMAND_FINISH;
          end
        end
        default: begin
          if (pipeline_empty) begin
            state <= COMMAND_IDLE;
            committed <= 1'b0;
            orphan <= 1'b0;
          end
        end
      endcase
    end
  end

  // Once a command has put an operation with a memory effect or a return into the pipeline, it must
  // finish as a whole so that no return is left behind for the next command.
  assign commits = (command_fire & ((state == COMMAND_SLOT) | (state == COMMAND_UNLOAD))) |
                   (bist_fire & bist_request.slot);
  assign cancel = (state != COMMAND_IDLE) & ~committed & ~rst_apb_in_core_n;

  assign bist_start = (state == COMMAND_START) & (command.op == CMD_BIST_START);

  // The clear is decoded a cycle ahead so that only a flop and the APB reset reach the counters.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= accept & (command.op == CMD_ERROR_READ) & command.clear;
    end
  end

  assign error_clear = clear_pending & rst_apb_in_core_n;
  assign scrub_start = (state == COMMAND_IDLE) & ~request_pending & ~scrub_busy & scrub_enable;

  // clk end of the handshake
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      if (accept) begin
        request_seen <= request_sync;
      end
      if ((state == COMMAND_FINISH) & pipeline_empty & ~orphan) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
      core_idle <= ~orphan;
    end
  end

  // command operations
  always_comb begin
    command_request = '0;
    command_request.kind = mem_kind_e'(command.kind);
    command_request.field = command.field;
    command_request.slice_select = is_bitmap ? SLICES'(1) << command.slice : '0;
    command_request.macro = MACRO_SEL_BITS'(command.field * WORDS_PER_SLICE + command.word);
    command_request.addr = command.addr;
    command_request.beat = count[2:0];
    case (state)
      COMMAND_LOAD: begin
        command_request.valid = pipeline_empty;
        command_request.code = MT_LOAD;
        command_request.data = write_data[32*count[2:0] +: 32];
      end
      COMMAND_SLOT: begin
        command_request.valid = 1'b1;
        command_request.slot = 1'b1;
        case (command.op)
          CMD_WRITE: command_request.code = MT_WRITE;
          CMD_WRITE_RAW: command_request.code = MT_WRITE_RAW;
          CMD_READ: command_request.code = MT_READ;
          default: command_request.code = MT_CLEAR;
        endcase
        if (is_clear) begin
          command_request.kind = clear_kind;
          command_request.field = '0;
          command_request.slice_select = (clear_phase == CLEAR_BITMAP) ? '1 : '0;
          command_request.macro = '0;
          command_request.addr = count;
        end
      end
      COMMAND_UNLOAD: begin
        command_request.valid = count[2:0] < unload_beats;
        if (is_bist_result) begin
          command_request.code = MT_BIST_UNLOAD;
        end else begin
          command_request.code = MT_UNLOAD;
        end
      end
      default: begin
        command_request.valid = 1'b0;
      end
    endcase
    if (!command_request.valid) begin
      command_request = '0;
    end
  end

  // operation flops, fields zero between operations
  assign request = op_request_t'(command_request | scrub_request | bist_request);
  // Only one engine offers an operation at a time, so each takes its own acceptance and the
  // long request multiplexer stays off the engines' state paths.
  assign command_fire = command_request.valid & ~cancel & (slot_free | ~command_request.slot);
  assign scrub_fire = scrub_request.valid & (slot_free | ~scrub_request.slot);
  assign bist_fire = bist_request.valid & ~cancel & (slot_free | ~bist_request.slot);
  assign fire = command_fire | scrub_fire | bist_fire;

  // the merged valid is not needed, because each engine's acceptance is taken above
  assign unused_request_valid = request.valid;

  always_ff @(posedge clk) begin
    if (!rst_core_n || !fire) begin
      op_valid <= 1'b0;
      op_code <= MT_NOP;
      op_kind <= KIND_BITMAP;
      op_field <= '0;
      op_slice_sel <= '0;
      op_macro <= '0;
      op_addr <= '0;
      op_data <= '0;
      op_beat <= '0;
    end else begin
      op_valid <= 1'b1;
      op_code <= request.code;
      op_kind <= request.kind;
      op_field <= request.field;
      op_slice_sel <= request.slice_select;
      op_macro <= request.macro;
      op_addr <= request.addr;
      op_data <= request.data;
      op_beat <= request.beat;
    end
  end

  // pipeline occupancy after the last slot operation
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      drain <= '0;
    end else if (fire & request.slot) begin
      drain <= DRAIN_START;
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign pipeline_empty = drain == '0;

  // results, held for pclk until the next command starts
  always_comb begin
    if (is_bist_result) begin
      code_mask = MASK_BIST_RESULT;
    end else begin
      case (command.kind)
        KIND_BITMAP: code_mask = MASK_BITMAP;
        KIND_LEVEL3: code_mask = MASK_LEVEL3;
        KIND_LEVEL4: code_mask = MASK_LEVEL4;
        default: begin
          case (command.field)
            2'd0: code_mask = MASK_BOUNDARY_0;
            2'd1: code_mask = MASK_BOUNDARY_1;
            2'd2: code_mask = MASK_BOUNDARY_2;
            default: code_mask = MASK_BOUNDARY_3;
          endcase
        end
      endcase
    end
  end

  for (genvar w = 0; w < STAGING_BEATS; w++) begin : g_result
    logic        load;
    logic        gated_clk;
    logic [31:0] start_value;
    logic [31:0] word;

    assign load = (state == COMMAND_START) | ((state == COMMAND_UNLOAD) & ret_data_valid & (returned == 3'(w)));

    always_comb begin
      start_value = '0;
      if (command.op == CMD_ERROR_READ) begin
        if (w == 0) begin
          start_value = {ue_count, ce_count};
        end
        if (w == 1) begin
          start_value = error_log;
        end
      end
    end

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (state == COMMAND_START) begin
        word <= start_value;
      end else begin
        word <= ret_data & code_mask[32*w +: 32];
      end
    end

    assign result_data[32*w +: 32] = word;
  end

endmodule
