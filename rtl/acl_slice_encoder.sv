// Leading-one encoder in two steps: 16-bit groups at T15, group select after
module acl_slice_encoder #(
  parameter int WIDTH = 240,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      match,
  output logic                  hit,
  output logic [INDEX_BITS-1:0] index
);

  localparam int GROUP = 16;
  localparam int LOCAL_BITS = $clog2(GROUP);
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int FULL_BITS = GROUP_BITS + LOCAL_BITS;

  logic [GROUPS*GROUP-1:0] padded;

  assign padded = {{(GROUPS * GROUP - WIDTH){1'b0}}, match};

  // group any-bit and local index
  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] group_index;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0]      bits;
    logic [LOCAL_BITS-1:0] lowest;

    assign bits = padded[g*GROUP +: GROUP];

    always_comb begin
      lowest = '0;
      for (int i = GROUP - 1; i >= 0; i--) begin
        if (bits[i]) begin
          lowest = LOCAL_BITS'(i);
        end
      end
    end

    assign group_any[g] = |bits;
    assign group_index[g] = lowest;
  end

  logic [GROUPS-1:0]                 any_t15;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] index_t15;

  always_ff @(posedge clk) begin
    any_t15 <= group_any;
    index_t15 <= group_index;
  end

  // first group with a set bit, one-hot
  logic [GROUPS-1:0] first;

  for (genvar g = 0; g < GROUPS; g++) begin : g_first
    localparam logic [GROUPS-1:0] LOWER = GROUPS'((1 << g) - 1);
    assign first[g] = any_t15[g] & ~(|(any_t15 & LOWER));
  end

  logic [FULL_BITS-1:0] full_index;

  always_comb begin
    full_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      full_index = full_index | ({FULL_BITS{first[g]}} & {GROUP_BITS'(g), index_t15[g]});
    end
  end

  assign hit = |any_t15;
  assign index = INDEX_BITS'(full_index);

endmodule
