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

endmodule
