module tsu_ring (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         scan_en,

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

  // crossings, ring side
  output logic         cfg_req,
  output logic [150:0] cfg_data,
  output logic         clear_req,
  output logic         snap_req,

  // crossings, core side
  input  logic         cfg_ack,
  input  logic         clear_ack,
  input  logic         snap_ack,
  input  logic [255:0] snap_data,
  input  logic         core_rst
);

  logic        register_write;
  logic [7:0]  register_addr;
  logic [31:0] register_write_data;
  logic [31:0] register_read_data;
  logic        snapshot_fresh;

  tsu_ring_node u_node (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .scan_en             (scan_en),
    .in_valid            (ring_in_valid),
    .in_resp             (ring_in_resp),
    .in_write            (ring_in_write),
    .in_hop              (ring_in_hop),
    .in_addr             (ring_in_addr),
    .in_data             (ring_in_data),
    .in_ready            (ring_in_ready),
    .out_valid           (ring_out_valid),
    .out_resp            (ring_out_resp),
    .out_write           (ring_out_write),
    .out_hop             (ring_out_hop),
    .out_addr            (ring_out_addr),
    .out_data            (ring_out_data),
    .out_ready           (ring_out_ready),
    .register_write      (register_write),
    .register_addr       (register_addr),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .snapshot_fresh      (snapshot_fresh)
  );

  tsu_ring_regs u_regs (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_addr       (register_addr),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .snapshot_fresh      (snapshot_fresh),
    .cfg_req             (cfg_req),
    .cfg_data            (cfg_data),
    .clear_req           (clear_req),
    .snap_req            (snap_req),
    .cfg_ack             (cfg_ack),
    .clear_ack           (clear_ack),
    .snap_ack            (snap_ack),
    .snap_data           (snap_data),
    .core_rst            (core_rst)
  );

endmodule
