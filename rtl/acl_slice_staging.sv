// Maintenance staging register, one clock gate per 32-bit beat
module acl_slice_staging #(
  parameter int BEATS = 4
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [1:0]            load_beat,
  input  logic [31:0]           load_data,
  input  logic                  capture,
  input  logic [32*BEATS-1:0]   capture_word,
  input  logic                  correct,
  input  logic [32*BEATS-1:0]   corrected_word,
  output logic [32*BEATS-1:0]   staging
);

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic        load_here;
    logic        beat_clk;
    logic [31:0] beat;

    assign load_here = load & (load_beat == 2'(b));

    acl_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_here | capture | correct),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // Writes that meet at one edge come from different pipeline stages, and the younger
    // operation wins: a loaded beat first, then a captured word, then an in-place correction.
    always_ff @(posedge beat_clk) begin
      if (load_here) begin
        beat <= load_data;
      end else if (capture) begin
        beat <= capture_word[32*b +: 32];
      end else begin
        beat <= corrected_word[32*b +: 32];
      end
    end

    assign staging[32*b +: 32] = beat;
  end

endmodule
