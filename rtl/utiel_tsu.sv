module utiel_tsu #(
  parameter int CYCLES_PER_TRIANGLE = 4
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // position in
  input  logic         pos_valid,
  input  logic [127:0] pos_data,
  output logic         pos_ready,

  // attribute in
  input  logic         attr_valid,
  input  logic [255:0] attr_data,
  input  logic         attr_last,
  output logic         attr_ready,

  // result out
  output logic         res_valid,
  output logic [255:0] res_data,
  output logic         res_last,
  input  logic         res_ready,

  // attribute out
  output logic         aout_valid,
  output logic [255:0] aout_data,
  output logic         aout_last,
  input  logic         aout_ready,

  // ring in
  input  logic         ring_in_valid,
  input  logic         ring_in_resp,
  input  logic         ring_in_write,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_in_ready,

  // ring out
  output logic         ring_out_valid,
  output logic         ring_out_resp,
  output logic         ring_out_write,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  input  logic         ring_out_ready,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         rst;
  logic         ring_rst;

  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [127:0] beat_data;
  logic         launch;
  logic         launch_possible;
  logic         triangle_ready_next;
  logic         config_ready;

  logic         group_start;
  logic [5:0]   group_slot;
  logic         group_bound;
  logic         group_ready_next;
  logic [41:0]  returned_mask;
  logic         returned;
  logic [5:0]   returned_slot;
  logic         protocol_error;

  logic         busy;
  logic         decide_valid;
  logic [2:0]   decide_outcome;
  logic         decide_nonfinite_z;
  logic [5:0]   decide_slot;
  logic         result_valid;
  logic [511:0] result_data;
  logic         result_sent;

  logic [12:0]  scissor_xmin;
  logic [12:0]  scissor_xmax;
  logic [12:0]  scissor_ymin;
  logic [12:0]  scissor_ymax;
  logic [2:0]   cull_mode;
  logic [31:0]  offset_scale;
  logic [31:0]  offset_bias;
  logic [31:0]  offset_clamp;

  logic         cfg_req;
  logic [150:0] cfg_data;
  logic         cfg_ack;
  logic         clear_req;
  logic         clear_ack;
  logic         snap_req;
  logic         snap_ack;
  logic [255:0] snap_data;
  logic         core_reset;
  logic         counter_clear;
  logic         snapshot_load;
  logic         counting;
  logic         link_pending;
  logic         counter_clk;

  // resets
  tsu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (rst)
  );

  tsu_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst_sync    (ring_rst)
  );

  // west ports and admission
  tsu_ingress #(.K(CYCLES_PER_TRIANGLE)) u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .pos_valid           (pos_valid),
    .pos_data            (pos_data),
    .pos_ready           (pos_ready),
    .triangle_ready_next (triangle_ready_next),
    .config_ready        (config_ready),
    .launch              (launch),
    .launch_possible     (launch_possible),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_data           (beat_data)
  );

  tsu_admit u_admit (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .launch              (launch),
    .group_start         (group_start),
    .group_slot          (group_slot),
    .group_bound         (group_bound),
    .decide_valid        (decide_valid),
    .decide_outcome      (decide_outcome),
    .decide_slot         (decide_slot),
    .result_sent         (result_sent),
    .returned_mask       (returned_mask),
    .returned            (returned),
    .returned_slot       (returned_slot),
    .triangle_ready_next (triangle_ready_next),
    .group_ready_next    (group_ready_next)
  );

  // arithmetic
  tsu_setup #(.K(CYCLES_PER_TRIANGLE)) u_setup (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .launch_possible    (launch_possible),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .scissor_xmin       (scissor_xmin),
    .scissor_xmax       (scissor_xmax),
    .scissor_ymin       (scissor_ymin),
    .scissor_ymax       (scissor_ymax),
    .cull_mode          (cull_mode),
    .offset_scale       (offset_scale),
    .offset_bias        (offset_bias),
    .offset_clamp       (offset_clamp),
    .busy               (busy),
    .decide_valid       (decide_valid),
    .decide_outcome     (decide_outcome),
    .decide_nonfinite_z (decide_nonfinite_z),
    .result_valid       (result_valid),
    .result_data        (result_data)
  );

  // attribute buffer and result queue
  tsu_attr_buffer u_attr_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .attr_valid       (attr_valid),
    .attr_data        (attr_data),
    .attr_last        (attr_last),
    .attr_ready       (attr_ready),
    .aout_valid       (aout_valid),
    .aout_data        (aout_data),
    .aout_last        (aout_last),
    .aout_ready       (aout_ready),
    .group_start      (group_start),
    .group_slot       (group_slot),
    .group_bound      (group_bound),
    .group_ready_next (group_ready_next),
    .returned_mask    (returned_mask),
    .returned         (returned),
    .returned_slot    (returned_slot),
    .decide_valid     (decide_valid),
    .decide_outcome   (decide_outcome),
    .decide_slot      (decide_slot),
    .result_pending   (res_valid),
    .result_sent      (result_sent),
    .protocol_error   (protocol_error)
  );

  tsu_result_queue u_result_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .result_valid (result_valid),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .result_sent  (result_sent)
  );

  // counters and the core side of the crossings
  tsu_clock_gate u_counter_unit_gate (
    .clk         (clk),
    .enable      (rst || counting || link_pending),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  tsu_counters u_counters (
    .clk                (clk),
    .counter_clk        (counter_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .launch             (launch),
    .decide_valid       (decide_valid),
    .decide_outcome     (decide_outcome),
    .decide_nonfinite_z (decide_nonfinite_z),
    .result_sent        (result_sent),
    .protocol_error     (protocol_error),
    .clear              (counter_clear),
    .snapshot_load      (snapshot_load),
    .counting           (counting),
    .snapshot           (snap_data)
  );

  tsu_core_link u_core_link (
    .clk             (clk),
    .counter_clk     (counter_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .clear_req       (clear_req),
    .clear_ack       (clear_ack),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .core_reset      (core_reset),
    .busy            (busy),
    .launch_possible (launch_possible),
    .config_ready    (config_ready),
    .counter_clear   (counter_clear),
    .snapshot_load   (snapshot_load),
    .link_pending    (link_pending),
    .scissor_xmin    (scissor_xmin),
    .scissor_xmax    (scissor_xmax),
    .scissor_ymin    (scissor_ymin),
    .scissor_ymax    (scissor_ymax),
    .cull_mode       (cull_mode),
    .offset_scale    (offset_scale),
    .offset_bias     (offset_bias),
    .offset_clamp    (offset_clamp)
  );

  // register ring
  tsu_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .clear_req      (clear_req),
    .snap_req       (snap_req),
    .cfg_ack        (cfg_ack),
    .clear_ack      (clear_ack),
    .snap_ack       (snap_ack),
    .snap_data      (snap_data),
    .core_rst       (core_reset)
  );

  // the flow stitches the chains
  assign scan_out = '0;

endmodule
