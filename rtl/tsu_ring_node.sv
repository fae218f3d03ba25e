module tsu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        scan_en,

  // flits in
  input  logic        in_valid,
  input  logic        in_resp,
  input  logic        in_write,
  input  logic [3:0]  in_hop,
  input  logic [7:0]  in_addr,
  input  logic [31:0] in_data,
  output logic        in_ready,

  // flits out
  output logic        out_valid,
  output logic        out_resp,
  output logic        out_write,
  output logic [3:0]  out_hop,
  output logic [7:0]  out_addr,
  output logic [31:0] out_data,
  input  logic        out_ready,

  // register access
  output logic        register_write,
  output logic [7:0]  register_addr,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        snapshot_fresh
);

  logic        ready_reg;
  logic        out_valid_reg;

  logic        skid_valid;
  logic        skid_resp;
  logic        skid_write;
  logic [3:0]  skid_hop;
  logic [7:0]  skid_addr;
  logic [31:0] skid_data;

  logic        head_valid;
  logic        head_resp;
  logic        head_write;
  logic [3:0]  head_hop;
  logic [7:0]  head_addr;
  logic [31:0] head_data;

  logic        in_accept;
  logic        head_here;
  logic        head_counter_read;
  logic        head_blocked;
  logic        out_free;
  logic        advance;
  logic        skid_load;
  logic        skid_full_next;
  logic        skid_clk;
  logic        out_clk;

  // ports
  // the synchronized reset forces both handshake outputs low, so that no flit
  // moves in the cycle before the registers see the reset, and ready_reg is
  // set during reset so that a flit is taken in the first cycle after it
  assign in_ready  = ready_reg && !ring_rst;
  assign out_valid = out_valid_reg && !ring_rst;
  assign in_accept = in_valid && in_ready;

  // oldest flit in the node, skid register first
  assign head_valid = skid_valid || in_accept;

  always_comb begin
    if (skid_valid) begin
      head_resp  = skid_resp;
      head_write = skid_write;
      head_hop   = skid_hop;
      head_addr  = skid_addr;
      head_data  = skid_data;
    end else begin
      head_resp  = in_resp;
      head_write = in_write;
      head_hop   = in_hop;
      head_addr  = in_addr;
      head_data  = in_data;
    end
  end

  // counter reads wait for a fresh snapshot
  assign head_here         = head_valid && !head_resp && head_hop == 4'd0;
  assign head_counter_read = head_here && !head_write && head_addr[7:3] == 5'b00010;
  assign head_blocked      = head_counter_read && !snapshot_fresh;

  assign out_free       = !out_valid_reg || out_ready;
  assign advance        = head_valid && out_free && !head_blocked;
  assign skid_load      = in_accept && !advance;
  assign skid_full_next = skid_load || (skid_valid && !advance);

  // register access
  assign register_write      = advance && head_here && head_write;
  assign register_addr       = head_addr;
  assign register_write_data = head_data;

  // control
  // resp and write are flit fields, but they sit here with a reset because
  // the ring master decodes them as control, also while valid is low
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ready_reg     <= 1'b1;
      skid_valid    <= 1'b0;
      out_valid_reg <= 1'b0;
      out_resp      <= 1'b0;
      out_write     <= 1'b0;
    end else begin
      ready_reg     <= !skid_full_next;
      skid_valid    <= skid_full_next;
      out_valid_reg <= advance || (out_valid_reg && !out_ready);
      if (advance) begin
        out_resp  <= head_resp || head_here;
        out_write <= head_write;
      end
    end
  end

  // skid register
  tsu_clock_gate u_skid_gate (
    .clk         (ring_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_resp  <= in_resp;
    skid_write <= in_write;
    skid_hop   <= in_hop;
    skid_addr  <= in_addr;
    skid_data  <= in_data;
  end

  // output register
  tsu_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_addr  <= head_addr;
    if (head_resp || head_hop == 4'd0) begin
      out_hop <= head_hop;
    end else begin
      out_hop <= head_hop - 4'd1;
    end
    if (head_here && !head_write) begin
      out_data <= register_read_data;
    end else begin
      out_data <= head_data;
    end
  end

endmodule
