// Event pulse to a toggle for pclk, spaced so that every change is seen; events in between merge
module acl_cdc_event
  import acl_control_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic event_pulse,
  output logic toggle
);

  localparam int WAIT_BITS = $clog2(EVENT_SPACING);

  logic                 pending;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 send;

  assign send = (pending | event_pulse) & (wait_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      wait_count <= '0;
      toggle <= 1'b0;
    end else if (send) begin
      pending <= 1'b0;
      wait_count <= WAIT_BITS'(EVENT_SPACING - 1);
      toggle <= ~toggle;
    end else begin
      pending <= pending | event_pulse;
      if (wait_count != '0) begin
        wait_count <= wait_count - 1'b1;
      end
    end
  end

endmodule
