// The pclk side of acl_top: acl_apb and the two reset synchronizers into pclk
module acl_apb_pclk
  import acl_pkg::*;
  import acl_control_pkg::*;
(
  input  logic                 pclk,
  input  logic                 presetn,
  input  logic                 rst_n,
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

  logic rst_apb_n;
  logic rst_core_in_apb_n;

  acl_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (rst_apb_n)
  );

  acl_reset_sync u_core_reset_in_apb (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_in_apb_n)
  );

  acl_apb u_apb (
    .apb_clk            (pclk),
    .rst_apb_n          (rst_apb_n),
    .rst_core_in_apb_n  (rst_core_in_apb_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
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
    .scrub_enable       (scrub_enable),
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

endmodule
