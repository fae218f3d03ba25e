module tsu_setup
  import tsu_setup_pkg::*;
#(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // position beat in the port register
  input  logic         launch_possible,
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [127:0] beat_data,

  // core configuration
  input  logic [12:0]  scissor_xmin,
  input  logic [12:0]  scissor_xmax,
  input  logic [12:0]  scissor_ymin,
  input  logic [12:0]  scissor_ymax,
  input  logic [2:0]   cull_mode,
  input  logic [31:0]  offset_scale,
  input  logic [31:0]  offset_bias,
  input  logic [31:0]  offset_clamp,

  // status and results
  output logic         busy,
  output logic         decide_valid,
  output logic [2:0]   decide_outcome,
  output logic         decide_nonfinite_z,
  output logic         result_valid,
  output logic [511:0] result_data
);

  localparam int FRAME_READY = 4;

  logic [LIVE_LAST:1] live;
  logic               survive;
  logic               shift_valid;
  logic               setup_live;
  logic               front_clk;
  logic               frame_clk;
  logic               depth_clk;
  logic               result_clk;

  // unit clock gates
  // setup_live is high in every cycle after one with a live bit, so it covers every live bit from cycle 2 on. The front
  // also opens while a third position beat can be accepted, since its live chain takes that launch at the next edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_live <= 1'b0;
    end else begin
      setup_live <= |live[LIVE_LAST-1:1];
    end
  end

  tsu_clock_gate u_front_unit_gate (
    .clk         (clk),
    .enable      (rst || launch_possible || beat_valid || shift_valid || setup_live),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  tsu_clock_gate u_frame_unit_gate (
    .clk         (clk),
    .enable      (rst || setup_live),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  tsu_clock_gate u_depth_unit_gate (
    .clk         (clk),
    .enable      (rst || setup_live),
    .test_enable (scan_en),
    .gated_clk   (depth_clk)
  );

  tsu_clock_gate u_result_unit_gate (
    .clk         (clk),
    .enable      (rst || live[PACK_CYCLE]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  tsu_live_chain u_live_chain (
    .clk          (front_clk),
    .rst          (rst),
    .launch       (beat_valid && beat_index == 2'd2),
    .survive      (survive),
    .live         (live),
    .decide_valid (decide_valid)
  );

  assign busy = |live || decide_valid;

  // snap and vertex registers
  logic [2:0][20:0] x;
  logic [2:0][20:0] y;
  logic [2:0][31:0] z;
  logic [31:0]      tag;
  logic             dropped;
  logic             nonfinite_z;

  tsu_snap u_snap (
    .clk        (front_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .shift_valid (shift_valid),
    .x          (x),
    .y          (y),
    .z          (z),
    .tag        (tag),
    .dropped    (dropped)
  );

  assign nonfinite_z = z[0][30:23] == 8'd255 || z[1][30:23] == 8'd255 || z[2][30:23] == 8'd255;

  logic [hold_depth(K, FRAME_READY, PACK_CYCLE)-1:0][33:0] frame_hold;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (34),
    .READY (FRAME_READY),
    .LAST  (PACK_CYCLE)
  ) u_frame_hold (
    .clk     (frame_clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({dropped, nonfinite_z, tag}),
    .stages  (frame_hold)
  );

  localparam int FRAME_AT_OUTCOME = hold_stage(K, FRAME_READY, OUTCOME_CYCLE);
  localparam int FRAME_AT_PACK    = hold_stage(K, FRAME_READY, PACK_CYCLE);

  // edges, box and area
  logic [3:0][21:0] deltas;
  logic [1:0][21:0] corner_offset;
  logic [43:0]      area;
  logic             empty;
  logic [2:0][21:0] edge_a;
  logic [2:0][21:0] edge_b;
  logic [2:0][45:0] edge_c;
  logic [3:0][12:0] box;
  logic             back_facing;

  tsu_edge #(
    .K (K)
  ) u_edge (
    .clk           (frame_clk),
    .scan_en       (scan_en),
    .live          (live),
    .x             (x),
    .y             (y),
    .scissor_xmin  (scissor_xmin),
    .scissor_xmax  (scissor_xmax),
    .scissor_ymin  (scissor_ymin),
    .scissor_ymax  (scissor_ymax),
    .deltas        (deltas),
    .corner_offset (corner_offset),
    .area          (area),
    .empty         (empty),
    .edge_a        (edge_a),
    .edge_b        (edge_b),
    .edge_c        (edge_c),
    .box           (box),
    .back_facing   (back_facing)
  );

  // outcome
  tsu_cull u_cull (
    .clk                 (frame_clk),
    .rst                 (rst),
    .decide              (live[OUTCOME_CYCLE]),
    .dropped             (frame_hold[FRAME_AT_OUTCOME][33]),
    .nonfinite_z         (frame_hold[FRAME_AT_OUTCOME][32]),
    .area                (area),
    .empty               (empty),
    .cull_mode           (cull_mode),
    .survive             (survive),
    .outcome             (decide_outcome),
    .outcome_nonfinite_z (decide_nonfinite_z)
  );

  // depth plane
  logic [31:0] depth;
  logic [31:0] slope_x;
  logic [31:0] slope_y;

  tsu_depth #(
    .K (K)
  ) u_depth (
    .clk           (depth_clk),
    .scan_en       (scan_en),
    .live          (live),
    .z             (z),
    .deltas        (deltas),
    .corner_offset (corner_offset),
    .area          (area),
    .offset_scale  (offset_scale),
    .offset_bias   (offset_bias),
    .offset_clamp  (offset_clamp),
    .depth         (depth),
    .slope_x       (slope_x),
    .slope_y       (slope_y)
  );

  // result packing, a non-finite depth replaces the whole plane
  logic        nonfinite_at_pack;
  logic [31:0] packed_depth;
  logic [31:0] packed_slope_x;
  logic [31:0] packed_slope_y;
  logic [0:0][511:0] result_hold;

  assign nonfinite_at_pack = frame_hold[FRAME_AT_PACK][32];
  assign packed_depth      = nonfinite_at_pack ? QUIET_NAN : depth;
  assign packed_slope_x    = nonfinite_at_pack ? QUIET_NAN : slope_x;
  assign packed_slope_y    = nonfinite_at_pack ? QUIET_NAN : slope_y;

  tsu_frame_hold #(
    .K     (K),
    .WIDTH (512),
    .READY (PACK_CYCLE + 1),
    .LAST  (PACK_CYCLE + 1)
  ) u_result_hold (
    .clk     (result_clk),
    .scan_en (scan_en),
    .live    (live),
    .data    ({38'd0, frame_hold[FRAME_AT_PACK][31:0], packed_slope_y, packed_slope_x, packed_depth,
               edge_c[2], edge_b[2], edge_a[2],
               21'd0, back_facing ^ cull_mode[2], nonfinite_at_pack, back_facing, box[3], box[2], box[1], box[0],
               edge_c[1], edge_b[1], edge_a[1], edge_c[0], edge_b[0], edge_a[0]}),
    .stages  (result_hold)
  );

  assign result_valid = live[LIVE_LAST];
  assign result_data  = result_hold[0];

endmodule
