module tsu_carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    for (int step = 0; step < 32; step++)
      if (rows_at(step) > 2)
        levels = step + 1;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  // full adders on groups of three rows, leftover rows pass down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_at(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group+1];
      assign z = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group]   = x ^ y ^ z;
      assign level_rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_pass
      assign level_rows[level+1][2*GROUPS+rest] = level_rows[level][3*GROUPS+rest];
    end

    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign level_rows[level+1][unused] = '0;
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
