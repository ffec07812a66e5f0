// Control unit command word, register map and operation request
package acl_control_pkg;

  import acl_pkg::*;

  // APB data registers and the staging they fill
  localparam int DATA_BITS = STAGING_BEATS * 32;
  localparam int COMMAND_BITS = 21;

  // a slot operation reaches every memory and returns within this many cycles
  localparam int DRAIN_CYCLES = 24;

  // toggles to pclk change at most once in this many clk cycles
  localparam int EVENT_SPACING = 48;

  localparam int TOP_MACROS = 2 * FIELDS;
  localparam int BIST_MACROS = SLICES * BITMAP_MACROS + TOP_MACROS;

  // CMD fields
  typedef struct packed {
    logic       clear;
    logic [7:0] addr;
    logic [1:0] word;
    logic [1:0] slice;
    logic [1:0] field;
    logic [1:0] kind;
    logic [3:0] op;
  } command_t;

  // one operation offered to the op flops
  typedef struct packed {
    logic                      valid;
    logic                      slot;
    mt_op_e                    code;
    mem_kind_e                 kind;
    logic [1:0]                field;
    logic [SLICES-1:0]         slice_select;
    logic [MACRO_SEL_BITS-1:0] macro;
    logic [7:0]                addr;
    logic [31:0]               data;
    logic [2:0]                beat;
  } op_request_t;

  // register word offsets (byte address bits 11:2)
  localparam logic [9:0] REG_ID         = 10'h000;
  localparam logic [9:0] REG_CONFIG     = 10'h001;
  localparam logic [9:0] REG_CTRL       = 10'h002;
  localparam logic [9:0] REG_STATUS     = 10'h003;
  localparam logic [9:0] REG_CMD        = 10'h004;
  localparam logic [9:0] REG_RSTATUS    = 10'h005;
  localparam logic [9:0] REG_WDATA      = 10'h008;
  localparam logic [9:0] REG_RDATA      = 10'h010;
  localparam logic [9:0] REG_IRQ_STATUS = 10'h018;
  localparam logic [9:0] REG_IRQ_ENABLE = 10'h019;

  // IRQ_STATUS bits
  localparam int IRQ_UE = 0;
  localparam int IRQ_CE = 1;
  localparam int IRQ_DONE = 2;

endpackage
