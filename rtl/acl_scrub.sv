// Background scrubber: one step reads one address of one macro position in every slice and in the top.
// The write-back slot is requested only after the status of the read has come back, and only when some
// memory found a correctable error. Positions advance first, then addresses, and the walk wraps.
// A step begins at the slot of its read: while it waits for that slot, a waiting command or a cleared
// enable sends it back to idle with nothing issued, and busy is high only from the read's slot to the end
// of the step.
module acl_scrub
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      enable,
  input  logic                      start,
  input  logic                      command_waiting,
  input  logic                      fire,
  input  logic                      ret_status_valid,
  input  logic [SLICES:0]           ret_ce,

  output logic                      busy,
  output op_request_t               request,
  output logic                      status_valid,
  output logic [MACRO_SEL_BITS-1:0] position,
  output logic [7:0]                address
);

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ,
    SCRUB_WAIT,
    SCRUB_WRITE_BACK
  } scrub_state_e;

  localparam logic [MACRO_SEL_BITS-1:0] LAST_POSITION = MACRO_SEL_BITS'(BITMAP_MACROS - 1);

  scrub_state_e state;
  logic         step_done;
  logic         read_held;

  assign read_held = command_waiting | ~enable;

  assign step_done = ((state == SCRUB_WAIT) & ret_status_valid & ~(|ret_ce)) |
                     ((state == SCRUB_WRITE_BACK) & fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SCRUB_IDLE;
    end else begin
      case (state)
        SCRUB_IDLE: begin
          if (start) begin
            state <= SCRUB_READ;
          end
        end
        SCRUB_READ: begin
          if (fire) begin
            state <= SCRUB_WAIT;
          end else if (read_held) begin
            state <= SCRUB_IDLE;
          end
        end
        SCRUB_WAIT: begin
          if (ret_status_valid & (|ret_ce)) begin
            state <= SCRUB_WRITE_BACK;
          end else if (ret_status_valid) begin
            state <= SCRUB_IDLE;
          end
        end
        default: begin
          if (fire) begin
            state <= SCRUB_IDLE;
          end
        end
      endcase
    end
  end

  // walk position, then address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      address <= '0;
    end else if (step_done) begin
      if (position == LAST_POSITION) begin
        position <= '0;
        address <= address + 1'b1;
      end else begin
        position <= position + 1'b1;
      end
    end
  end

  assign busy = (state == SCRUB_WAIT) | (state == SCRUB_WRITE_BACK);
  assign status_valid = (state == SCRUB_WAIT) & ret_status_valid;

  always_comb begin
    request = '0;
    request.valid = ((state == SCRUB_READ) & ~read_held) | (state == SCRUB_WRITE_BACK);
    request.slot = 1'b1;
    request.code = MT_SCRUB_READ;
    if (state == SCRUB_WRITE_BACK) begin
      request.code = MT_SCRUB_WRITE;
    end
    request.kind = KIND_BITMAP;
    request.slice_select = '1;
    request.macro = position;
    request.addr = address;
    if (!request.valid) begin
      request = '0;
    end
  end

endmodule
