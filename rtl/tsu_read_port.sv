module tsu_read_port #(
  parameter int WIDTH = 256,
  parameter int SIDE  = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // the read at the memory pins in this cycle
  input  logic             read_issue,
  input  logic [SIDE-1:0]  read_side,
  input  logic [WIDTH-1:0] read_data,
  output logic             issue_allowed,
  output logic             holding,

  // output port
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [SIDE-1:0]  out_side,
  input  logic             out_ready
);

  logic             memory_valid;
  logic [SIDE-1:0]  memory_side;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic [SIDE-1:0]  skid_side;
  logic             out_fire;
  logic             out_open;
  logic             out_load;
  logic             memory_take;
  logic             skid_load;
  logic [2:0]       held;
  logic             out_clock;
  logic             skid_clock;

  // the memory output holds its word until the next read, so it is the
  // first stage, and the skid register is older than it
  assign out_fire    = out_valid && out_ready;
  assign out_open    = !out_valid || out_ready;
  assign out_load    = out_open && (skid_valid || memory_valid);
  assign memory_take = memory_valid && (out_open || !skid_valid);
  assign skid_load   = memory_take && (skid_valid || !out_open);

  // a new read may replace the memory word only when that word is certain
  // to move on in the same cycle, whatever out_ready does then
  assign held          = 3'(read_issue) + 3'(memory_valid) + 3'(out_valid) + 3'(skid_valid);
  assign issue_allowed = out_fire ? held <= 3'd3 : held <= 3'd2;
  assign holding       = memory_valid || skid_valid || out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_valid <= 1'b0;
      memory_side  <= '0;
      skid_valid   <= 1'b0;
      skid_side    <= '0;
      out_valid    <= 1'b0;
      out_side     <= '0;
    end else begin
      memory_valid <= read_issue || (memory_valid && !memory_take);
      if (read_issue) begin
        memory_side <= read_side;
      end
      skid_valid <= skid_load || (skid_valid && !out_open);
      if (skid_load) begin
        skid_side <= memory_side;
      end
      out_valid <= out_load || (out_valid && !out_ready);
      if (out_load) begin
        out_side <= skid_valid ? skid_side : memory_side;
      end
    end
  end

  // data registers
  tsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= read_data;
  end

  tsu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= skid_valid ? skid_data : read_data;
  end

endmodule
