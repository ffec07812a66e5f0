// Behavioural clk end of the command crossing, after acl_sequencer and acl_control
module acl_core_model
  import acl_pkg::*;
  import acl_control_pkg::*;
#(
  parameter int COMMAND_CYCLES = 40,
  parameter int BIST_CYCLES = 80
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 presetn,
  input  logic                 request_toggle,
  input  command_t             command,
  output logic                 acknowledge_toggle,
  output logic                 core_idle,
  output logic [DATA_BITS-1:0] result_data,
  output logic [1:0]           result_status,
  output logic                 result_bist_fail
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_RUN,
    STATE_FINISH
  } state_e;

  logic       rst_core_n;
  logic       rst_apb_in_core_n;
  logic       control_rst_n;
  logic       apb_reset_seen_n;
  logic       handshake_rst_n;
  logic       request_sync;
  logic       request_seen;
  logic       accept;
  logic       orphan;
  state_e     state;
  logic [7:0] count;

  // resets, as acl_top and acl_control take them
  acl_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  acl_reset_sync u_apb_reset_in_core (
    .clk       (clk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (rst_apb_in_core_n)
  );

  always_ff @(posedge clk) begin
    control_rst_n <= rst_core_n;
    apb_reset_seen_n <= rst_apb_in_core_n;
  end

  assign handshake_rst_n = control_rst_n & apb_reset_seen_n;

  // request from pclk
  acl_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  assign accept = (state == STATE_IDLE) & (request_sync ^ request_seen) & apb_reset_seen_n;

  // The holding registers are cleared by the core reset, unlike result_data in acl_sequencer, so that a
  // result copied after the reset differs from the one that RDATA0 already holds.
  always_ff @(posedge clk) begin
    if (!control_rst_n) begin
      state <= STATE_IDLE;
      count <= '0;
      orphan <= 1'b0;
      result_data <= '0;
      result_status <= '0;
      result_bist_fail <= 1'b0;
    end else begin
      if (~apb_reset_seen_n & (state != STATE_IDLE)) begin
        orphan <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          result_data <= '0;
          count <= (command.op == CMD_BIST_START) ? 8'(BIST_CYCLES) : 8'(COMMAND_CYCLES);
          state <= STATE_RUN;
        end
        STATE_RUN: begin
          count <= count - 1'b1;
          if (count == 8'd1) begin
            if (command.op == CMD_READ) begin
              result_data[31:0] <= {16'hDA7A, command.addr, 8'h5A};
              result_status <= command.addr[1:0];
            end
            if (command.op == CMD_BIST_START) begin
              result_bist_fail <= 1'b1;
            end
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
          orphan <= 1'b0;
        end
      endcase
    end
  end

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
      if ((state == STATE_FINISH) & ~orphan) begin
        acknowledge_toggle <= ~acknowledge_toggle;
      end
      core_idle <= ~orphan;
    end
  end

endmodule
