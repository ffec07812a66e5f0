// Control unit: APB registers, the crossings to clk, the maintenance sequencer with its scrubber and
// BIST controller, and the error counters. Everything but the APB registers runs on clk, and every
// operation reaches the datapath through the op flops of the sequencer.
module acl_control
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic                      clk,
  input  logic                      apb_clk,
  input  logic                      rst_core_n,
  input  logic                      rst_apb_n,
  input  logic                      rst_core_in_apb_n,
  input  logic                      rst_apb_in_core_n,
  input  logic                      test_mode,
  input  logic                      mbist_mode,
  input  logic                      scan_en,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      irq,

  input  logic                      slot_free,
  input  logic                      ret_status_valid,
  input  logic [SLICES:0]           ret_ce,
  input  logic [SLICES:0]           ret_ue,
  input  logic                      ret_data_valid,
  input  logic [31:0]               ret_data,

  input  logic                      chk_ce,
  input  logic                      chk_ue,
  input  logic [1:0]                chk_field,
  input  logic [3:0]                chk_index,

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

  logic                      control_rst_n;
  logic                      apb_reset_seen_n;
  logic                      core_handshake_rst_n;
  logic                      scrub_enable_apb;
  logic                      scrub_enable;
  logic                      request_toggle;
  command_t                  command;
  logic [DATA_BITS-1:0]      write_data;
  logic                      acknowledge_toggle;
  logic                      core_idle;
  logic [DATA_BITS-1:0]      result_data;
  logic [1:0]                result_status;
  logic                      result_bist_fail;
  logic                      ue_toggle;
  logic                      ce_toggle;
  logic                      scrub_busy;
  logic                      scrub_start;
  logic                      command_waiting;
  logic                      scrub_status_valid;
  op_request_t               scrub_request;
  logic [MACRO_SEL_BITS-1:0] scrub_position;
  logic [7:0]                scrub_address;
  logic                      bist_start;
  logic                      bist_done;
  logic                      bist_fail;
  op_request_t               bist_request;
  logic                      cancel;
  logic                      scrub_fire;
  logic                      bist_fire;
  logic                      pipeline_empty;
  logic [15:0]               ce_count;
  logic [15:0]               ue_count;
  logic [31:0]               error_log;
  logic                      error_clear;
  logic                      ce_event;
  logic                      ue_event;

  // Both resets assert at any phase of clk. Each is taken by one flop here, so that every flop that
  // decides an operation, a command step or a crossing event sees the fall at the same clk edge.
  always_ff @(posedge clk) begin
    control_rst_n <= rst_core_n;
    apb_reset_seen_n <= rst_apb_in_core_n;
  end

  assign core_handshake_rst_n = control_rst_n & apb_reset_seen_n;

  acl_apb u_apb (
    .apb_clk            (apb_clk),
    .rst_apb_n          (rst_apb_n),
    .rst_core_in_apb_n  (rst_core_in_apb_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .mbist_mode         (mbist_mode),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .irq                (irq),
    .scrub_enable       (scrub_enable_apb),
    .request_toggle     (request_toggle),
    .command            (command),
    .write_data         (write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_idle          (core_idle),
    .result_data        (result_data),
    .result_status      (result_status),
    .result_bist_fail   (result_bist_fail),
    .ue_toggle          (ue_toggle),
    .ce_toggle          (ce_toggle)
  );

  acl_sync u_scrub_enable_sync (
    .clk   (clk),
    .rst_n (control_rst_n),
    .d     (scrub_enable_apb),
    .q     (scrub_enable)
  );

  acl_sequencer u_sequencer (
    .clk                (clk),
    .rst_core_n         (control_rst_n),
    .rst_apb_in_core_n  (apb_reset_seen_n),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .command            (command),
    .write_data         (write_data),
    .acknowledge_toggle (acknowledge_toggle),
    .core_idle          (core_idle),
    .result_data        (result_data),
    .result_status      (result_status),
    .result_bist_fail   (result_bist_fail),
    .scrub_enable       (scrub_enable),
    .scrub_busy         (scrub_busy),
    .scrub_request      (scrub_request),
    .scrub_start        (scrub_start),
    .command_waiting    (command_waiting),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_request       (bist_request),
    .bist_start         (bist_start),
    .cancel             (cancel),
    .ce_count           (ce_count),
    .ue_count           (ue_count),
    .error_log          (error_log),
    .error_clear        (error_clear),
    .scrub_fire         (scrub_fire),
    .bist_fire          (bist_fire),
    .pipeline_empty     (pipeline_empty),
    .slot_free          (slot_free),
    .ret_status_valid   (ret_status_valid),
    .ret_ce             (ret_ce),
    .ret_ue             (ret_ue),
    .ret_data_valid     (ret_data_valid),
    .ret_data           (ret_data),
    .op_valid           (op_valid),
    .op_code            (op_code),
    .op_kind            (op_kind),
    .op_field           (op_field),
    .op_slice_sel       (op_slice_sel),
    .op_macro           (op_macro),
    .op_addr            (op_addr),
    .op_data            (op_data),
    .op_beat            (op_beat)
  );

  acl_scrub u_scrub (
    .clk              (clk),
    .rst_n            (control_rst_n),
    .enable           (scrub_enable),
    .start            (scrub_start),
    .command_waiting  (command_waiting),
    .fire             (scrub_fire),
    .ret_status_valid (ret_status_valid),
    .ret_ce           (ret_ce),
    .busy             (scrub_busy),
    .request          (scrub_request),
    .status_valid     (scrub_status_valid),
    .position         (scrub_position),
    .address          (scrub_address)
  );

  acl_bist u_bist (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .start          (bist_start),
    .abort          (cancel),
    .fire           (bist_fire),
    .pipeline_empty (pipeline_empty),
    .ret_data_valid (ret_data_valid),
    .ret_failed     (ret_data[8]),
    .request        (bist_request),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  acl_control_errors u_errors (
    .clk            (clk),
    .rst_n          (control_rst_n),
    .scrub_valid    (scrub_status_valid),
    .scrub_ce       (ret_ce),
    .scrub_ue       (ret_ue),
    .scrub_position (scrub_position),
    .scrub_address  (scrub_address),
    .chk_ce         (chk_ce),
    .chk_ue         (chk_ue),
    .chk_field      (chk_field),
    .chk_index      (chk_index),
    .clear          (error_clear),
    .ce_count       (ce_count),
    .ue_count       (ue_count),
    .error_log      (error_log),
    .ce_event       (ce_event),
    .ue_event       (ue_event)
  );

  // interrupt events to pclk
  acl_cdc_event u_ue_event (
    .clk         (clk),
    .rst_n       (core_handshake_rst_n),
    .event_pulse (ue_event),
    .toggle      (ue_toggle)
  );

  acl_cdc_event u_ce_event (
    .clk         (clk),
    .rst_n       (core_handshake_rst_n),
    .event_pulse (ce_event),
    .toggle      (ce_toggle)
  );

endmodule
