module tsu_depth
  import tsu_setup_pkg::*;
#(
  parameter int K = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [LIVE_LAST:1]  live,
  input  logic [2:0][31:0]    z,
  input  logic [3:0][21:0]    deltas,
  input  logic [1:0][21:0]    corner_offset,
  input  logic [43:0]         area,
  input  logic [31:0]         offset_scale,
  input  logic [31:0]         offset_bias,
  input  logic [31:0]         offset_clamp,
  output logic [31:0]         depth,
  output logic [31:0]         slope_x,
  output logic [31:0]         slope_y
);

  localparam int FMUL_OPS    = operation_count(UNIT_FP_MUL);
  localparam int FADD_OPS    = operation_count(UNIT_FP_ADD);
  localparam int FMUL_COPIES = copy_count(K, UNIT_FP_MUL);
  localparam int FADD_COPIES = copy_count(K, UNIT_FP_ADD);

  localparam int DELTA_READY  = 5;
  localparam int CORNER_READY = 7;
  localparam int VERTEX_READY = 4;
  localparam int AREA_READY   = 10;
  localparam int LARGER_READY = 23;
  localparam int CLAMP_READY  = 30;

  // a 22-bit integer in 1/256 pixel as an exact float in pixels
  function automatic logic [31:0] pixels(logic [21:0] value);
    logic [20:0] magnitude;
    logic [4:0]  leading;
    logic [20:0] normalized;
    magnitude = value[21] ? 21'(-value) : value[20:0];
    leading = 5'd20;
    for (int position = 0; position < 21; position++)
      if (magnitude[position])
        leading = 5'(20 - position);
    normalized = magnitude << leading;
    if (magnitude == 21'd0)
      return 32'd0;
    return {value[21], 8'(8'd139 - 8'(leading)), normalized[19:0], 3'd0};
  endfunction

  // vertex depths
  logic [hold_depth(K, VERTEX_READY, issue_cycle(UNIT_FP_ADD, FADD_S1))-1:0][31:0] z0_hold;
  logic [hold_depth(K, VERTEX_READY, issue_cycle(UNIT_FP_ADD, FADD_DZ2))-1:0][31:0] z2_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (32),
    .READY (VERTEX_READY),
    .LAST  (issue_cycle(UNIT_FP_ADD, FADD_S1))
  ) u_z0_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (z[0]),
    .stages  (z0_hold)
  );

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (32),
    .READY (VERTEX_READY),
    .LAST  (issue_cycle(UNIT_FP_ADD, FADD_DZ2))
  ) u_z2_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (z[2]),
    .stages  (z2_hold)
  );

  // deltas and corner offsets to float
  logic [hold_depth(K, DELTA_READY, issue_cycle(UNIT_FP_MUL, FMUL_P4))-1:0][3:0][31:0] delta_hold;
  logic [hold_depth(K, CORNER_READY, issue_cycle(UNIT_FP_MUL, FMUL_Q2))-1:0][1:0][31:0] corner_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (128),
    .READY (DELTA_READY),
    .LAST  (issue_cycle(UNIT_FP_MUL, FMUL_P4))
  ) u_delta_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({pixels(deltas[3]), pixels(deltas[2]), pixels(deltas[1]), pixels(deltas[0])}),
    .stages  (delta_hold)
  );

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (64),
    .READY (CORNER_READY),
    .LAST  (issue_cycle(UNIT_FP_MUL, FMUL_Q2))
  ) u_corner_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({pixels(corner_offset[1]), pixels(corner_offset[0])}),
    .stages  (corner_hold)
  );

  // area to float and reciprocal
  logic [31:0]      area_value;
  logic [0:0][31:0] area_hold;

  tsu_area_float u_area_float (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (live[AREA_READY-2]),
    .area    (area),
    .value   (area_value)
  );

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (32),
    .READY (AREA_READY),
    .LAST  (issue_cycle(UNIT_RECIP, RECIP_AREA))
  ) u_area_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (area_value),
    .stages  (area_hold)
  );

  localparam int RECIP_ISSUE = issue_cycle(UNIT_RECIP, RECIP_AREA);
  localparam int RECIP_READY = ready_cycle(UNIT_RECIP, RECIP_AREA);
  localparam int RECIP_LAST  = issue_cycle(UNIT_FP_MUL, FMUL_DZDY);

  logic [31:0] reciprocal;
  logic [hold_depth(K, RECIP_READY, RECIP_LAST)-1:0][31:0] reciprocal_hold;

  tsu_recip u_recip (
    .clk        (clk),
    .scan_en    (scan_en),
    .advance    (live[RECIP_ISSUE +: 4]),
    .value      (area_hold[hold_stage(K, AREA_READY, RECIP_ISSUE)]),
    .reciprocal (reciprocal)
  );

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (32),
    .READY (RECIP_READY),
    .LAST  (RECIP_LAST)
  ) u_reciprocal_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .live    (live),
    .data    (reciprocal),
    .stages  (reciprocal_hold)
  );

  // results of the shared floating-point units, held per operation
  logic [FMUL_COPIES-1:0][31:0] fmul_result;
  logic [FADD_COPIES-1:0][31:0] fadd_result;

  localparam int P1_READY     = ready_cycle(UNIT_FP_MUL, FMUL_P1);
  localparam int P2_READY     = ready_cycle(UNIT_FP_MUL, FMUL_P2);
  localparam int P3_READY     = ready_cycle(UNIT_FP_MUL, FMUL_P3);
  localparam int P4_READY     = ready_cycle(UNIT_FP_MUL, FMUL_P4);
  localparam int DZDX_READY   = ready_cycle(UNIT_FP_MUL, FMUL_DZDX);
  localparam int DZDY_READY   = ready_cycle(UNIT_FP_MUL, FMUL_DZDY);
  localparam int Q1_READY     = ready_cycle(UNIT_FP_MUL, FMUL_Q1);
  localparam int Q2_READY     = ready_cycle(UNIT_FP_MUL, FMUL_Q2);
  localparam int PRODUCT_READY = ready_cycle(UNIT_FP_MUL, FMUL_OFFSET);
  localparam int DZ1_READY    = ready_cycle(UNIT_FP_ADD, FADD_DZ1);
  localparam int DZ2_READY    = ready_cycle(UNIT_FP_ADD, FADD_DZ2);
  localparam int NX_READY     = ready_cycle(UNIT_FP_ADD, FADD_NX);
  localparam int NY_READY     = ready_cycle(UNIT_FP_ADD, FADD_NY);
  localparam int S1_READY     = ready_cycle(UNIT_FP_ADD, FADD_S1);
  localparam int OFFSET_READY = ready_cycle(UNIT_FP_ADD, FADD_OFFSET);
  localparam int S2_READY     = ready_cycle(UNIT_FP_ADD, FADD_S2);
  localparam int Z_READY      = ready_cycle(UNIT_FP_ADD, FADD_Z);

  localparam int P1_LAST   = issue_cycle(UNIT_FP_ADD, FADD_NX);
  localparam int P3_LAST   = issue_cycle(UNIT_FP_ADD, FADD_NY);
  localparam int DZ1_LAST  = issue_cycle(UNIT_FP_MUL, FMUL_P4);
  localparam int DZ2_LAST  = issue_cycle(UNIT_FP_MUL, FMUL_P3);
  localparam int NX_LAST   = issue_cycle(UNIT_FP_MUL, FMUL_DZDX);
  localparam int NY_LAST   = issue_cycle(UNIT_FP_MUL, FMUL_DZDY);
  localparam int Q1_LAST   = issue_cycle(UNIT_FP_ADD, FADD_S1);
  localparam int Q2_LAST   = issue_cycle(UNIT_FP_ADD, FADD_S2);
  localparam int PRODUCT_LAST = issue_cycle(UNIT_FP_ADD, FADD_OFFSET);
  localparam int S1_LAST   = issue_cycle(UNIT_FP_ADD, FADD_S2);
  localparam int S2_LAST   = issue_cycle(UNIT_FP_ADD, FADD_Z);
  localparam int OFFSET_LAST = CLAMP_READY - 1;

  logic [hold_depth(K, P1_READY, P1_LAST)-1:0][31:0]           p1_hold;
  logic [hold_depth(K, P2_READY, P1_LAST)-1:0][31:0]           p2_hold;
  logic [hold_depth(K, P3_READY, P3_LAST)-1:0][31:0]           p3_hold;
  logic [hold_depth(K, P4_READY, P3_LAST)-1:0][31:0]           p4_hold;
  logic [hold_depth(K, DZDX_READY, PACK_CYCLE)-1:0][31:0]      dzdx_hold;
  logic [hold_depth(K, DZDY_READY, PACK_CYCLE)-1:0][31:0]      dzdy_hold;
  logic [hold_depth(K, Q1_READY, Q1_LAST)-1:0][31:0]           q1_hold;
  logic [hold_depth(K, Q2_READY, Q2_LAST)-1:0][31:0]           q2_hold;
  logic [hold_depth(K, PRODUCT_READY, PRODUCT_LAST)-1:0][31:0] product_hold;
  logic [hold_depth(K, DZ1_READY, DZ1_LAST)-1:0][31:0]         dz1_hold;
  logic [hold_depth(K, DZ2_READY, DZ2_LAST)-1:0][31:0]         dz2_hold;
  logic [hold_depth(K, NX_READY, NX_LAST)-1:0][31:0]           nx_hold;
  logic [hold_depth(K, NY_READY, NY_LAST)-1:0][31:0]           ny_hold;
  logic [hold_depth(K, S1_READY, S1_LAST)-1:0][31:0]           s1_hold;
  logic [hold_depth(K, OFFSET_READY, OFFSET_LAST)-1:0][31:0]   offset_hold;
  logic [hold_depth(K, S2_READY, S2_LAST)-1:0][31:0]           s2_hold;
  logic [hold_depth(K, Z_READY, PACK_CYCLE)-1:0][31:0]         z_hold;

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(P1_READY), .LAST(P1_LAST)) u_p1_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_P1)]), .stages(p1_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(P2_READY), .LAST(P1_LAST)) u_p2_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_P2)]), .stages(p2_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(P3_READY), .LAST(P3_LAST)) u_p3_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_P3)]), .stages(p3_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(P4_READY), .LAST(P3_LAST)) u_p4_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_P4)]), .stages(p4_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(DZDX_READY), .LAST(PACK_CYCLE)) u_dzdx_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_DZDX)]), .stages(dzdx_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(DZDY_READY), .LAST(PACK_CYCLE)) u_dzdy_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_DZDY)]), .stages(dzdy_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(Q1_READY), .LAST(Q1_LAST)) u_q1_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_Q1)]), .stages(q1_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(Q2_READY), .LAST(Q2_LAST)) u_q2_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_Q2)]), .stages(q2_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(PRODUCT_READY), .LAST(PRODUCT_LAST)) u_product_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fmul_result[copy_of(K, UNIT_FP_MUL, FMUL_OFFSET)]), .stages(product_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(DZ1_READY), .LAST(DZ1_LAST)) u_dz1_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_DZ1)]), .stages(dz1_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(DZ2_READY), .LAST(DZ2_LAST)) u_dz2_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_DZ2)]), .stages(dz2_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(NX_READY), .LAST(NX_LAST)) u_nx_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_NX)]), .stages(nx_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(NY_READY), .LAST(NY_LAST)) u_ny_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_NY)]), .stages(ny_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(S1_READY), .LAST(S1_LAST)) u_s1_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_S1)]), .stages(s1_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(OFFSET_READY), .LAST(OFFSET_LAST)) u_offset_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_OFFSET)]), .stages(offset_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(S2_READY), .LAST(S2_LAST)) u_s2_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_S2)]), .stages(s2_hold));

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(Z_READY), .LAST(PACK_CYCLE)) u_z_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(fadd_result[copy_of(K, UNIT_FP_ADD, FADD_Z)]), .stages(z_hold));

  // larger slope magnitude, dzdx on a tie
  localparam int LARGER_CYCLE = LARGER_READY - 1;

  logic [31:0]      slope_x_now;
  logic [31:0]      slope_y_now;
  logic [0:0][31:0] larger_hold;

  assign slope_x_now = dzdx_hold[hold_stage(K, DZDX_READY, LARGER_CYCLE)];
  assign slope_y_now = dzdy_hold[hold_stage(K, DZDY_READY, LARGER_CYCLE)];

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(LARGER_READY), .LAST(issue_cycle(UNIT_FP_MUL, FMUL_OFFSET))) u_larger_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data({1'b0, slope_x_now[30:0] >= slope_y_now[30:0] ? slope_x_now[30:0] : slope_y_now[30:0]}),
    .stages(larger_hold));

  // offset clamp, with a denormal clamp read as zero
  logic [31:0]      offset_now;
  logic             clamp_zero;
  logic             clamp_nan;
  logic             offset_nan;
  logic             offset_beyond;
  logic [31:0]      clamped;
  logic [0:0][31:0] clamp_hold;

  assign offset_now    = offset_hold[hold_stage(K, OFFSET_READY, CLAMP_READY - 1)];
  assign clamp_zero    = offset_clamp[30:23] == 8'd0;
  assign clamp_nan     = offset_clamp[30:23] == 8'd255 && offset_clamp[22:0] != 23'd0;
  assign offset_nan    = offset_now[30:23] == 8'd255 && offset_now[22:0] != 23'd0;
  assign offset_beyond = offset_now[31] == offset_clamp[31] && offset_now[30:0] > offset_clamp[30:0];
  assign clamped       = !clamp_zero && !clamp_nan && !offset_nan && offset_beyond ? offset_clamp : offset_now;

  tsu_frame_hold #(.K(K), .WIDTH(32), .READY(CLAMP_READY), .LAST(issue_cycle(UNIT_FP_ADD, FADD_Z))) u_clamp_hold (
    .clk(clk), .scan_en(scan_en), .live(live),
    .data(clamped), .stages(clamp_hold));

  // operands of every operation, read from the hold stage of its issue cycle
  logic [FMUL_OPS-1:0][31:0] fmul_a;
  logic [FMUL_OPS-1:0][31:0] fmul_b;
  logic [FADD_OPS-1:0][31:0] fadd_a;
  logic [FADD_OPS-1:0][31:0] fadd_b;

  function automatic int at(int ready, int unit, int operation);
    return hold_stage(K, ready, issue_cycle(unit, operation));
  endfunction

  assign fmul_a[FMUL_P1]     = dz1_hold[at(DZ1_READY, UNIT_FP_MUL, FMUL_P1)];
  assign fmul_b[FMUL_P1]     = delta_hold[at(DELTA_READY, UNIT_FP_MUL, FMUL_P1)][3];
  assign fmul_a[FMUL_P2]     = dz2_hold[at(DZ2_READY, UNIT_FP_MUL, FMUL_P2)];
  assign fmul_b[FMUL_P2]     = delta_hold[at(DELTA_READY, UNIT_FP_MUL, FMUL_P2)][1];
  assign fmul_a[FMUL_P3]     = dz2_hold[at(DZ2_READY, UNIT_FP_MUL, FMUL_P3)];
  assign fmul_b[FMUL_P3]     = delta_hold[at(DELTA_READY, UNIT_FP_MUL, FMUL_P3)][0];
  assign fmul_a[FMUL_P4]     = dz1_hold[at(DZ1_READY, UNIT_FP_MUL, FMUL_P4)];
  assign fmul_b[FMUL_P4]     = delta_hold[at(DELTA_READY, UNIT_FP_MUL, FMUL_P4)][2];
  assign fmul_a[FMUL_DZDX]   = nx_hold[at(NX_READY, UNIT_FP_MUL, FMUL_DZDX)];
  assign fmul_b[FMUL_DZDX]   = reciprocal_hold[at(RECIP_READY, UNIT_FP_MUL, FMUL_DZDX)];
  assign fmul_a[FMUL_DZDY]   = ny_hold[at(NY_READY, UNIT_FP_MUL, FMUL_DZDY)];
  assign fmul_b[FMUL_DZDY]   = reciprocal_hold[at(RECIP_READY, UNIT_FP_MUL, FMUL_DZDY)];
  assign fmul_a[FMUL_Q1]     = dzdx_hold[at(DZDX_READY, UNIT_FP_MUL, FMUL_Q1)];
  assign fmul_b[FMUL_Q1]     = corner_hold[at(CORNER_READY, UNIT_FP_MUL, FMUL_Q1)][0];
  assign fmul_a[FMUL_Q2]     = dzdy_hold[at(DZDY_READY, UNIT_FP_MUL, FMUL_Q2)];
  assign fmul_b[FMUL_Q2]     = corner_hold[at(CORNER_READY, UNIT_FP_MUL, FMUL_Q2)][1];
  assign fmul_a[FMUL_OFFSET] = larger_hold[0];
  assign fmul_b[FMUL_OFFSET] = offset_scale;

  // subtractions invert the sign of b
  assign fadd_a[FADD_DZ1]    = z[1];
  assign fadd_b[FADD_DZ1]    = z[0] ^ 32'h80000000;
  assign fadd_a[FADD_DZ2]    = z2_hold[at(VERTEX_READY, UNIT_FP_ADD, FADD_DZ2)];
  assign fadd_b[FADD_DZ2]    = z0_hold[at(VERTEX_READY, UNIT_FP_ADD, FADD_DZ2)] ^ 32'h80000000;
  assign fadd_a[FADD_NX]     = p1_hold[at(P1_READY, UNIT_FP_ADD, FADD_NX)];
  assign fadd_b[FADD_NX]     = p2_hold[at(P2_READY, UNIT_FP_ADD, FADD_NX)] ^ 32'h80000000;
  assign fadd_a[FADD_NY]     = p3_hold[at(P3_READY, UNIT_FP_ADD, FADD_NY)];
  assign fadd_b[FADD_NY]     = p4_hold[at(P4_READY, UNIT_FP_ADD, FADD_NY)] ^ 32'h80000000;
  assign fadd_a[FADD_S1]     = z0_hold[at(VERTEX_READY, UNIT_FP_ADD, FADD_S1)];
  assign fadd_b[FADD_S1]     = q1_hold[at(Q1_READY, UNIT_FP_ADD, FADD_S1)];
  assign fadd_a[FADD_OFFSET] = product_hold[at(PRODUCT_READY, UNIT_FP_ADD, FADD_OFFSET)];
  assign fadd_b[FADD_OFFSET] = offset_bias;
  assign fadd_a[FADD_S2]     = s1_hold[at(S1_READY, UNIT_FP_ADD, FADD_S2)];
  assign fadd_b[FADD_S2]     = q2_hold[at(Q2_READY, UNIT_FP_ADD, FADD_S2)];
  assign fadd_a[FADD_Z]      = s2_hold[at(S2_READY, UNIT_FP_ADD, FADD_Z)];
  assign fadd_b[FADD_Z]      = clamp_hold[0];

  // multiplier copies and their slots
  logic [FMUL_COPIES-1:0][FMUL_OPS-1:0] fmul_issue;
  logic [FMUL_COPIES-1:0][FMUL_OPS-1:0] fmul_advance;

  for (genvar operation = 0; operation < FMUL_OPS; operation++) begin : g_fmul_slot
    for (genvar copy = 0; copy < FMUL_COPIES; copy++) begin : g_copy
      if (copy == copy_of(K, UNIT_FP_MUL, operation)) begin : g_used
        assign fmul_issue[copy][operation]   = live[issue_cycle(UNIT_FP_MUL, operation)];
        assign fmul_advance[copy][operation] = live[issue_cycle(UNIT_FP_MUL, operation) + 1];
      end else begin : g_unused
        assign fmul_issue[copy][operation]   = 1'b0;
        assign fmul_advance[copy][operation] = 1'b0;
      end
    end
  end

  for (genvar copy = 0; copy < FMUL_COPIES; copy++) begin : g_fmul
    logic [31:0] a;
    logic [31:0] b;

    always_comb begin
      a = '0;
      b = '0;
      for (int operation = 0; operation < FMUL_OPS; operation++) begin
        a = a | (fmul_a[operation] & {32{fmul_issue[copy][operation]}});
        b = b | (fmul_b[operation] & {32{fmul_issue[copy][operation]}});
      end
    end

    tsu_fp_mul u_fp_mul (
      .clk     (clk),
      .scan_en (scan_en),
      .issue   (|fmul_issue[copy]),
      .advance (|fmul_advance[copy]),
      .a       (a),
      .b       (b),
      .product (fmul_result[copy])
    );
  end

  // adder copies and their slots
  logic [FADD_COPIES-1:0][FADD_OPS-1:0] fadd_issue;
  logic [FADD_COPIES-1:0][FADD_OPS-1:0] fadd_advance;

  for (genvar operation = 0; operation < FADD_OPS; operation++) begin : g_fadd_slot
    for (genvar copy = 0; copy < FADD_COPIES; copy++) begin : g_copy
      if (copy == copy_of(K, UNIT_FP_ADD, operation)) begin : g_used
        assign fadd_issue[copy][operation]   = live[issue_cycle(UNIT_FP_ADD, operation)];
        assign fadd_advance[copy][operation] = live[issue_cycle(UNIT_FP_ADD, operation) + 1];
      end else begin : g_unused
        assign fadd_issue[copy][operation]   = 1'b0;
        assign fadd_advance[copy][operation] = 1'b0;
      end
    end
  end

  for (genvar copy = 0; copy < FADD_COPIES; copy++) begin : g_fadd
    logic [31:0] a;
    logic [31:0] b;

    always_comb begin
      a = '0;
      b = '0;
      for (int operation = 0; operation < FADD_OPS; operation++) begin
        a = a | (fadd_a[operation] & {32{fadd_issue[copy][operation]}});
        b = b | (fadd_b[operation] & {32{fadd_issue[copy][operation]}});
      end
    end

    tsu_fp_add u_fp_add (
      .clk     (clk),
      .scan_en (scan_en),
      .issue   (|fadd_issue[copy]),
      .advance (|fadd_advance[copy]),
      .a       (a),
      .b       (b),
      .sum     (fadd_result[copy])
    );
  end

  assign depth   = z_hold[hold_stage(K, Z_READY, PACK_CYCLE)];
  assign slope_x = dzdx_hold[hold_stage(K, DZDX_READY, PACK_CYCLE)];
  assign slope_y = dzdy_hold[hold_stage(K, DZDY_READY, PACK_CYCLE)];

endmodule
