// Top staging register, one clock gate a 32-bit beat, and the level-4 write holding register
module acl_top_staging
  import acl_pkg::*;
#(
  parameter int BEATS = STAGING_BEATS,
  parameter int HOLD_BITS = L4_CODE_BITS
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [2:0]            load_beat,
  input  logic [31:0]           load_data,
  input  logic                  capture,
  input  logic [32*BEATS-1:0]   capture_word,
  input  logic                  hold,
  input  logic [HOLD_BITS-1:0]  hold_word,
  output logic [32*BEATS-1:0]   staging,
  output logic [HOLD_BITS-1:0]  held
);

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic        load_here;
    logic        beat_clk;
    logic [31:0] beat;

    assign load_here = load & (load_beat == 3'(b));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_here | capture),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (capture) begin
        beat <= capture_word[32*b +: 32];
      end else begin
        beat <= load_data;
      end
    end

    assign staging[32*b +: 32] = beat;
  end

  // holding register
  logic hold_clk;

  acl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= hold_word;
  end

endmodule
