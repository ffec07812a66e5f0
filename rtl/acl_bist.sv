// March C- controller for all macros at once, one operation a cycle in memory-BIST mode.
// It clears the fail flags, runs the six elements over addresses 0 to 255, lets the last compare leave the
// pipeline, and then unloads the flag of every macro to find whether any failed.
module acl_bist
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        abort,
  input  logic        fire,
  input  logic        pipeline_empty,
  input  logic        ret_data_valid,
  input  logic        ret_failed,

  output op_request_t request,
  output logic        done,
  output logic        fail
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_FLAGS,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_UNLOAD
  } bist_state_e;

  localparam int UNLOAD_BITS = $clog2(BIST_MACROS + 1);
  localparam int BITMAP_UNLOADS = SLICES * BITMAP_MACROS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_e            state;
  logic [2:0]             element;
  logic                   second;
  logic [7:0]             address;
  logic [UNLOAD_BITS-1:0] unloaded;
  logic [UNLOAD_BITS-1:0] returned;
  logic                   two_operations;
  logic                   is_read;
  logic                   value;
  logic                   descending;
  logic                   last_return;

  // March C-: w0 up; r0,w1 up; r1,w0 up; r0,w1 down; r1,w0 down; r0 up
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign is_read = (element == LAST_ELEMENT) | (two_operations & ~second);
  assign value = is_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign descending = (element == 3'd3) | (element == 3'd4);

  assign last_return = ret_data_valid & (returned == UNLOAD_BITS'(BIST_MACROS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      unloaded <= '0;
      returned <= '0;
      fail <= 1'b0;
      done <= 1'b0;
    end else if (abort) begin
      state <= BIST_IDLE;
      done <= 1'b0;
    end else begin
      // done follows the last return by a cycle, so that fail includes it
      done <= (state == BIST_UNLOAD) & last_return;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            state <= BIST_FLAGS;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            unloaded <= '0;
            returned <= '0;
            fail <= 1'b0;
          end
        end
        BIST_FLAGS: begin
          if (fire) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          if (fire) begin
            if (two_operations & ~second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              address <= address + 1'b1;
              if (address == 8'd255) begin
                element <= element + 1'b1;
                if (element == LAST_ELEMENT) begin
                  state <= BIST_DRAIN;
                end
              end
            end
          end
        end
        BIST_DRAIN: begin
          if (pipeline_empty) begin
            state <= BIST_UNLOAD;
          end
        end
        default: begin
          if (fire) begin
            unloaded <= unloaded + 1'b1;
          end
          if (ret_data_valid) begin
            returned <= returned + 1'b1;
            fail <= fail | ret_failed;
          end
          if (last_return) begin
            state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // operation offered
  always_comb begin
    request = '0;
    case (state)
      BIST_FLAGS: begin
        request.valid = 1'b1;
        request.code = MT_BIST_RESET;
        request.slice_select = '1;
      end
      BIST_MARCH: begin
        request.valid = 1'b1;
        request.slot = 1'b1;
        request.code = MT_BIST_WRITE;
        if (is_read) begin
          request.code = MT_BIST_READ;
        end
        request.slice_select = '1;
        request.addr = descending ? ~address : address;
        request.data = {31'd0, value};
      end
      BIST_UNLOAD: begin
        request.valid = unloaded < UNLOAD_BITS'(BIST_MACROS);
        request.code = MT_BIST_UNLOAD;
        if (unloaded < UNLOAD_BITS'(BITMAP_UNLOADS)) begin
          request.kind = KIND_BITMAP;
          request.slice_select = SLICES'(1) << (unloaded / UNLOAD_BITS'(BITMAP_MACROS));
          request.macro = MACRO_SEL_BITS'(unloaded % UNLOAD_BITS'(BITMAP_MACROS));
        end else begin
          request.kind = KIND_LEVEL3;
          if (unloaded >= UNLOAD_BITS'(BITMAP_UNLOADS + FIELDS)) begin
            request.kind = KIND_LEVEL4;
          end
          request.field = 2'(unloaded % UNLOAD_BITS'(FIELDS));
        end
        if (!request.valid) begin
          request = '0;
        end
      end
      default: begin
        request = '0;
      end
    endcase
  end

endmodule
