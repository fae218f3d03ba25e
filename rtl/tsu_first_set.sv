module tsu_first_set #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] lower;
  logic [WIDTH-1:0]           lowest;

  // prefix or of the bits below each position, in log2 levels
  assign lower[0] = {bits[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_span
        assign lower[level+1][i] = lower[level][i] | lower[level][i - (1 << level)];
      end else begin : g_edge
        assign lower[level+1][i] = lower[level][i];
      end
    end
  end

  assign lowest = bits & ~lower[LEVELS];
  assign found  = |bits;

  // one-hot to binary
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({LEVELS{lowest[i]}} & LEVELS'(i));
    end
  end

endmodule
