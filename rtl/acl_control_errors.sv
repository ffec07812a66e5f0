// Corrected and uncorrectable error counters and the first uncorrectable location.
// Scrub statuses and checker events are counted per cycle and registered, then added with 16-bit
// saturation. A clear by ERROR_READ zeroes the counters and the log in the same edge that the
// sequencer copies them, and events registered in that cycle count towards the new totals, so none
// is lost or counted twice.
module acl_control_errors
  import acl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      scrub_valid,
  input  logic [SLICES:0]           scrub_ce,
  input  logic [SLICES:0]           scrub_ue,
  input  logic [MACRO_SEL_BITS-1:0] scrub_position,
  input  logic [7:0]                scrub_address,

  input  logic                      chk_ce,
  input  logic                      chk_ue,
  input  logic [1:0]                chk_field,
  input  logic [3:0]                chk_index,

  input  logic                      clear,
  output logic [15:0]               ce_count,
  output logic [15:0]               ue_count,
  output logic [31:0]               error_log,
  output logic                      ce_event,
  output logic                      ue_event
);

  logic [SLICES:0]           ce_valid;
  logic [SLICES:0]           ue_valid;
  logic [2:0]                ce_count_in;
  logic [2:0]                ue_count_in;
  logic [2:0]                ce_increment;
  logic [2:0]                ue_increment;
  logic                      ce_found;
  logic [SLICES:0]           ue_found;
  logic [MACRO_SEL_BITS-1:0] position;
  logic [7:0]                address;
  logic                      checker_ue;
  logic [1:0]                checker_field;
  logic [3:0]                checker_index;
  logic [16:0]               ce_sum;
  logic [16:0]               ue_sum;
  logic                      ue_any;
  logic [31:0]               location;
  logic [31:0]               log_base;

  // input stage, counts per cycle
  assign ce_valid = scrub_valid ? scrub_ce : '0;
  assign ue_valid = scrub_valid ? scrub_ue : '0;

  always_comb begin
    ce_count_in = {2'd0, chk_ce};
    ue_count_in = {2'd0, chk_ue};
    for (int s = 0; s <= SLICES; s++) begin
      ce_count_in = ce_count_in + {2'd0, ce_valid[s]};
      ue_count_in = ue_count_in + {2'd0, ue_valid[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_increment <= '0;
      ue_increment <= '0;
      ce_found <= 1'b0;
      ue_found <= '0;
      checker_ue <= 1'b0;
    end else begin
      ce_increment <= ce_count_in;
      ue_increment <= ue_count_in;
      ce_found <= (|ce_valid) | chk_ce;
      ue_found <= ue_valid;
      checker_ue <= chk_ue;
    end
  end

  always_ff @(posedge clk) begin
    position <= scrub_position;
    address <= scrub_address;
    checker_field <= chk_field;
    checker_index <= chk_index;
  end

  // counters
  assign ce_sum = {1'b0, clear ? 16'd0 : ce_count} + {14'd0, ce_increment};
  assign ue_sum = {1'b0, clear ? 16'd0 : ue_count} + {14'd0, ue_increment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_count <= '0;
      ue_count <= '0;
    end else begin
      ce_count <= ce_sum[16] ? 16'hFFFF : ce_sum[15:0];
      ue_count <= ue_sum[16] ? 16'hFFFF : ue_sum[15:0];
    end
  end

  // first uncorrectable location, lowest slice first, then the top, then the checker
  assign ue_any = (|ue_found) | checker_ue;

  always_comb begin
    location = '0;
    location[31] = 1'b1;
    if (checker_ue) begin
      location[5:4] = KIND_BOUNDARY;
      location[7:6] = checker_field;
      location[15:12] = checker_index;
    end
    if (ue_found[SLICES]) begin
      location[5:4] = (position >= MACRO_SEL_BITS'(FIELDS)) ? KIND_LEVEL4 : KIND_LEVEL3;
      location[7:6] = 2'(position % MACRO_SEL_BITS'(FIELDS));
      location[19:12] = address;
    end
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (ue_found[s]) begin
        location[5:4] = KIND_BITMAP;
        location[7:6] = 2'(position / MACRO_SEL_BITS'(WORDS_PER_SLICE));
        location[9:8] = 2'(s);
        location[11:10] = 2'(position % MACRO_SEL_BITS'(WORDS_PER_SLICE));
        location[19:12] = address;
      end
    end
  end

  assign log_base = clear ? '0 : error_log;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_log <= '0;
    end else if (ue_any & ~log_base[31]) begin
      error_log <= location;
    end else begin
      error_log <= log_base;
    end
  end

  // interrupt events
  assign ce_event = ce_found;
  assign ue_event = ue_any;

endmodule
