module tsu_edge
  import tsu_setup_pkg::*;
#(
  parameter int K = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [LIVE_LAST:1]  live,
  input  logic [2:0][20:0]    x,
  input  logic [2:0][20:0]    y,
  input  logic [12:0]         scissor_xmin,
  input  logic [12:0]         scissor_xmax,
  input  logic [12:0]         scissor_ymin,
  input  logic [12:0]         scissor_ymax,
  output logic [3:0][21:0]    deltas,
  output logic [1:0][21:0]    corner_offset,
  output logic [43:0]         area,
  output logic                empty,
  output logic [2:0][21:0]    edge_a,
  output logic [2:0][21:0]    edge_b,
  output logic [2:0][45:0]    edge_c,
  output logic [3:0][12:0]    box,
  output logic                back_facing
);

  localparam int VERTEX_READY  = 4;
  localparam int BOX_READY     = 5;
  localparam int CORNER_READY  = 6;
  localparam int AREA_READY    = 8;
  localparam int FACING_READY  = 9;
  localparam int IMUL_OPS      = operation_count(UNIT_INT_MUL);
  localparam int IMUL_COPIES   = copy_count(K, UNIT_INT_MUL);

  // deltas, edge steps and extremes
  logic signed [21:0] dx1;
  logic signed [21:0] dy1;
  logic signed [21:0] dx2;
  logic signed [21:0] dy2;
  logic signed [21:0] a0;
  logic signed [21:0] b0;
  logic signed [21:0] b1;
  logic signed [21:0] a2;
  logic signed [20:0] x_min;
  logic signed [20:0] x_max;
  logic signed [20:0] y_min;
  logic signed [20:0] y_max;

  function automatic logic signed [21:0] difference(logic signed [20:0] left, logic signed [20:0] right);
    return 22'(left) - 22'(right);
  endfunction

  function automatic logic signed [20:0] smallest(logic signed [20:0] p, logic signed [20:0] q, logic signed [20:0] r);
    logic signed [20:0] s;
    s = p < q ? p : q;
    return s < r ? s : r;
  endfunction

  function automatic logic signed [20:0] largest(logic signed [20:0] p, logic signed [20:0] q, logic signed [20:0] r);
    logic signed [20:0] s;
    s = p > q ? p : q;
    return s > r ? s : r;
  endfunction

  assign dx1   = difference(x[1], x[0]);
  assign dy1   = difference(y[1], y[0]);
  assign dx2   = difference(x[2], x[0]);
  assign dy2   = difference(y[2], y[0]);
  assign a0    = difference(y[1], y[2]);
  assign b0    = difference(x[2], x[1]);
  assign b1    = difference(x[0], x[2]);
  assign a2    = difference(y[0], y[1]);
  assign x_min = smallest(x[0], x[1], x[2]);
  assign x_max = largest(x[0], x[1], x[2]);
  assign y_min = smallest(y[0], y[1], y[2]);
  assign y_max = largest(y[0], y[1], y[2]);

  // A1 is dy2 and B2 is dx1
  localparam int STEP_LAST = ready_cycle(UNIT_INT_MUL, IMUL_B2);
  localparam int STEP_DEPTH = hold_depth(K, VERTEX_READY, STEP_LAST);

  logic [STEP_DEPTH-1:0][7:0][21:0] step_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (8 * 22),
    .READY (VERTEX_READY),
    .LAST  (STEP_LAST)
  ) u_step_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({dy1, dx2, dx1, a2, b1, dy2, b0, a0}),
    .stages  (step_hold)
  );

  localparam int VERTEX_LAST = 5;
  localparam int VERTEX_DEPTH = hold_depth(K, VERTEX_READY, VERTEX_LAST);

  logic [VERTEX_DEPTH-1:0][9:0][20:0] vertex_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (10 * 21),
    .READY (VERTEX_READY),
    .LAST  (VERTEX_LAST)
  ) u_vertex_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({y_max, y_min, x_max, x_min, y, x}),
    .stages  (vertex_hold)
  );

  localparam int STEP_AT_DELTAS = hold_stage(K, VERTEX_READY, VERTEX_READY);
  localparam int VERTEX_AT_BOX   = hold_stage(K, VERTEX_READY, 4);
  localparam int VERTEX_AT_CORNER = hold_stage(K, VERTEX_READY, 5);

  assign deltas = {step_hold[STEP_AT_DELTAS][2], step_hold[STEP_AT_DELTAS][6],
                   step_hold[STEP_AT_DELTAS][7], step_hold[STEP_AT_DELTAS][5]};

  // pixel box clipped to the scissor
  logic [9:0][20:0]    vertices;
  logic signed [13:0]  box_x0;
  logic signed [13:0]  box_x1;
  logic signed [13:0]  box_y0;
  logic signed [13:0]  box_y1;
  logic signed [13:0]  clip_x0;
  logic signed [13:0]  clip_x1;
  logic signed [13:0]  clip_y0;
  logic signed [13:0]  clip_y1;

  assign vertices = vertex_hold[VERTEX_AT_BOX];

  function automatic logic signed [13:0] pixel(logic signed [20:0] position, logic signed [21:0] bias);
    logic signed [21:0] total;
    total = 22'(position) + bias;
    return 14'(total >>> 8);
  endfunction

  function automatic logic signed [13:0] widen(logic [12:0] bound);
    return 14'(signed'(bound));
  endfunction

  assign box_x0  = pixel(vertices[6], 22'sd127);
  assign box_x1  = pixel(vertices[7], -22'sd128);
  assign box_y0  = pixel(vertices[8], 22'sd127);
  assign box_y1  = pixel(vertices[9], -22'sd128);
  assign clip_x0 = box_x0 > widen(scissor_xmin) ? box_x0 : widen(scissor_xmin);
  assign clip_x1 = box_x1 < widen(scissor_xmax) ? box_x1 : widen(scissor_xmax);
  assign clip_y0 = box_y0 > widen(scissor_ymin) ? box_y0 : widen(scissor_ymin);
  assign clip_y1 = box_y1 < widen(scissor_ymax) ? box_y1 : widen(scissor_ymax);

  localparam int BOX_DEPTH = hold_depth(K, BOX_READY, PACK_CYCLE);

  logic [BOX_DEPTH-1:0][56:0] box_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (57),
    .READY (BOX_READY),
    .LAST  (PACK_CYCLE)
  ) u_box_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({clip_x0 > clip_x1 || clip_y0 > clip_y1, clip_y1, clip_y0, clip_x1, clip_x0}),
    .stages  (box_hold)
  );

  localparam int BOX_AT_CORNER  = hold_stage(K, BOX_READY, 5);
  localparam int BOX_AT_OUTCOME = hold_stage(K, BOX_READY, OUTCOME_CYCLE);
  localparam int BOX_AT_PACK    = hold_stage(K, BOX_READY, PACK_CYCLE);

  assign empty = box_hold[BOX_AT_OUTCOME][56];
  assign box   = {box_hold[BOX_AT_PACK][54:42], box_hold[BOX_AT_PACK][40:28],
                  box_hold[BOX_AT_PACK][26:14], box_hold[BOX_AT_PACK][12:0]};

  // corner sample point and its offsets from each vertex
  logic signed [21:0] corner_x;
  logic signed [21:0] corner_y;
  logic [5:0][21:0]   offsets;

  assign corner_x = {box_hold[BOX_AT_CORNER][13:0], 8'h80};
  assign corner_y = {box_hold[BOX_AT_CORNER][41:28], 8'h80};

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_offset
    assign offsets[vertex]     = corner_x - 22'(signed'(vertex_hold[VERTEX_AT_CORNER][vertex]));
    assign offsets[vertex + 3] = corner_y - 22'(signed'(vertex_hold[VERTEX_AT_CORNER][vertex + 3]));
  end

  localparam int CORNER_LAST  = issue_cycle(UNIT_INT_MUL, IMUL_B2);
  localparam int CORNER_DEPTH = hold_depth(K, CORNER_READY, CORNER_LAST);

  logic [CORNER_DEPTH-1:0][5:0][21:0] corner_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (6 * 22),
    .READY (CORNER_READY),
    .LAST  (CORNER_LAST)
  ) u_corner_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (offsets),
    .stages  (corner_hold)
  );

  assign corner_offset = {corner_hold[0][3], corner_hold[0][0]};

  // integer multiplier operands
  localparam logic [IMUL_OPS-1:0][3:0] FIRST_INDEX  = {4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0, 4'd6, 4'd5};
  localparam logic [IMUL_OPS-1:0][3:0] SECOND_INDEX = {4'd3, 4'd0, 4'd5, 4'd2, 4'd4, 4'd1, 4'd7, 4'd2};

  logic [IMUL_OPS-1:0][21:0] imul_a;
  logic [IMUL_OPS-1:0][21:0] imul_b;

  for (genvar operation = 0; operation < IMUL_OPS; operation++) begin : g_imul_operand
    localparam int ISSUE = issue_cycle(UNIT_INT_MUL, operation);

    assign imul_a[operation] = step_hold[hold_stage(K, VERTEX_READY, ISSUE)][FIRST_INDEX[operation]];

    if (operation < IMUL_A0) begin : g_deltas
      assign imul_b[operation] = step_hold[hold_stage(K, VERTEX_READY, ISSUE)][SECOND_INDEX[operation]];
    end else begin : g_corner
      assign imul_b[operation] = corner_hold[hold_stage(K, CORNER_READY, ISSUE)][SECOND_INDEX[operation]];
    end
  end

  // integer multiplier copies and their slots
  logic [IMUL_COPIES-1:0][IMUL_OPS-1:0] imul_select;
  logic [IMUL_COPIES-1:0][45:0]         imul_sum;
  logic [IMUL_COPIES-1:0][45:0]         imul_carry;

  for (genvar operation = 0; operation < IMUL_OPS; operation++) begin : g_imul_slot
    for (genvar copy = 0; copy < IMUL_COPIES; copy++) begin : g_copy
      if (copy == copy_of(K, UNIT_INT_MUL, operation)) begin : g_used
        assign imul_select[copy][operation] = live[issue_cycle(UNIT_INT_MUL, operation)];
      end else begin : g_unused
        assign imul_select[copy][operation] = 1'b0;
      end
    end
  end

  for (genvar copy = 0; copy < IMUL_COPIES; copy++) begin : g_imul
    logic [21:0] a;
    logic [21:0] b;

    always_comb begin
      a = '0;
      b = '0;
      for (int operation = 0; operation < IMUL_OPS; operation++) begin
        a = a | (imul_a[operation] & {22{imul_select[copy][operation]}});
        b = b | (imul_b[operation] & {22{imul_select[copy][operation]}});
      end
    end

    tsu_int_mul u_int_mul (
      .clk     (clk),
      .scan_en (scan_en),
      .issue   (|imul_select[copy]),
      .a       (a),
      .b       (b),
      .sum     (imul_sum[copy]),
      .carry   (imul_carry[copy])
    );
  end

  // product hold registers, each read within one frame
  logic [IMUL_OPS-1:0][1:0][45:0] products;

  for (genvar operation = 0; operation < IMUL_OPS; operation++) begin : g_product
    localparam int READY = ready_cycle(UNIT_INT_MUL, operation);
    localparam int COPY  = copy_of(K, UNIT_INT_MUL, operation);

    logic [0:0][1:0][45:0] product_hold;

    tsu_frame_hold #(
      .K     (K),
      .WIDTH (92),
      .READY (READY),
      .LAST  (READY + 1)
    ) u_product_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .live    (live),
      .data    ({imul_carry[COPY], imul_sum[COPY]}),
      .stages  (product_hold)
    );

    assign products[operation] = product_hold[0];
  end

  // twice the signed area
  logic [4:0][45:0] area_rows;
  logic [45:0]      area_sum;
  logic [45:0]      area_carry;

  assign area_rows = {46'd2, ~products[IMUL_DX2_DY1][1], ~products[IMUL_DX2_DY1][0],
                      products[IMUL_DX1_DY2][1], products[IMUL_DX1_DY2][0]};

  tsu_carry_save_tree #(
    .ROWS  (5),
    .WIDTH (46)
  ) u_area_tree (
    .rows  (area_rows),
    .sum   (area_sum),
    .carry (area_carry)
  );

  logic [0:0][43:0] area_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (44),
    .READY (AREA_READY),
    .LAST  (AREA_READY)
  ) u_area_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (44'(area_sum + area_carry)),
    .stages  (area_hold)
  );

  assign area = area_hold[0];

  // steps turned to face the interior
  localparam int STEP_AT_OUTCOME = hold_stage(K, VERTEX_READY, OUTCOME_CYCLE);

  logic [5:0][21:0] facing_steps;

  for (genvar index = 0; index < 6; index++) begin : g_facing
    assign facing_steps[index] = area[43] ? 22'(-step_hold[STEP_AT_OUTCOME][index]) : step_hold[STEP_AT_OUTCOME][index];
  end

  localparam int FACING_DEPTH = hold_depth(K, FACING_READY, PACK_CYCLE);

  logic [FACING_DEPTH-1:0][132:0] facing_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (133),
    .READY (FACING_READY),
    .LAST  (PACK_CYCLE)
  ) u_facing_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({area[43], facing_steps}),
    .stages  (facing_hold)
  );

  localparam int FACING_AT_PACK = hold_stage(K, FACING_READY, PACK_CYCLE);

  assign back_facing = facing_hold[FACING_AT_PACK][132];

  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_facing_out
    assign edge_a[edge_index] = facing_hold[FACING_AT_PACK][44*edge_index +: 22];
    assign edge_b[edge_index] = facing_hold[FACING_AT_PACK][44*edge_index+22 +: 22];
  end

  // C from two products, negated for a back face, less one unless top or left
  for (genvar edge_index = 0; edge_index < 3; edge_index++) begin : g_constant
    localparam int CYCLE = ready_cycle(UNIT_INT_MUL, IMUL_B0 + 2 * edge_index);
    localparam int STEP_STAGE = hold_stage(K, VERTEX_READY, CYCLE);

    logic             back;
    logic [21:0]      a;
    logic [21:0]      b;
    logic             left;
    logic             top;
    logic             keep;
    logic [4:0][45:0] rows;
    logic [45:0]      sum;
    logic [45:0]      carry;

    if (CYCLE == AREA_READY) begin : g_from_area
      assign back = area[43];
    end else begin : g_from_facing
      assign back = facing_hold[hold_stage(K, FACING_READY, CYCLE)][132];
    end

    assign a    = step_hold[STEP_STAGE][2*edge_index];
    assign b    = step_hold[STEP_STAGE][2*edge_index+1];
    assign left = a != 22'd0 && a[21] == back;
    assign top  = a == 22'd0 && b != 22'd0 && b[21] == back;
    assign keep = left || top;
    assign rows = {(back ? 46'd4 : 46'd0) - 46'(!keep),
                   products[IMUL_A0 + 2*edge_index][1] ^ {46{back}},
                   products[IMUL_A0 + 2*edge_index][0] ^ {46{back}},
                   products[IMUL_B0 + 2*edge_index][1] ^ {46{back}},
                   products[IMUL_B0 + 2*edge_index][0] ^ {46{back}}};

    tsu_carry_save_tree #(
      .ROWS  (5),
      .WIDTH (46)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    logic [hold_depth(K, CYCLE + 1, PACK_CYCLE)-1:0][45:0] constant_hold;

    tsu_frame_hold #(
      .K     (K),
      .WIDTH (46),
      .READY (CYCLE + 1),
      .LAST  (PACK_CYCLE)
    ) u_constant_hold (
      .clk     (clk),
      .scan_en (scan_en),
      .live    (live),
      .data    (sum + carry),
      .stages  (constant_hold)
    );

    assign edge_c[edge_index] = constant_hold[hold_stage(K, CYCLE + 1, PACK_CYCLE)];
  end

endmodule
