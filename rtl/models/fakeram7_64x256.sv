// Behavioural model of the 64x256 search macro: a write replaces the word,
// and read data is undefined after a cycle without a plain read
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [0:63];
  string here;

  initial here = $sformatf("%m");

  // stuck-at faults of the bench's memory_fault tables
  function automatic logic [255:0] with_faults(input logic [255:0] word, input logic [5:0] address);
    logic [255:0] result;
    result = word;
    for (int i = 0; i < acl_tb_pkg::memory_fault_count; i++) begin
      if (acl_tb_pkg::memory_fault_applies(i, here, int'(address))) begin
        result[acl_tb_pkg::memory_fault_bit[i]] = acl_tb_pkg::memory_fault_value[i];
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= with_faults(mem[addr_in], addr_in);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
