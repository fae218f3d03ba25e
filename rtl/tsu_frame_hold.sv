module tsu_frame_hold
  import tsu_setup_pkg::*;
#(
  parameter int K     = 4,
  parameter int WIDTH = 1,
  parameter int READY = 2,
  parameter int LAST  = 2,
  localparam int DEPTH = hold_depth(K, READY, LAST)
) (
  input  logic                         clk,
  input  logic                         scan_en,
  input  logic [LIVE_LAST:1]           live,
  input  logic [WIDTH-1:0]             data,
  output logic [DEPTH-1:0][WIDTH-1:0]  stages
);

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    localparam int LOAD_CYCLE = READY + stage * K - 1;

    logic             gated_clk;
    logic [WIDTH-1:0] value;

    tsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (live[LOAD_CYCLE]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        value <= data;
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        value <= stages[stage-1];
      end
    end

    assign stages[stage] = value;
  end

endmodule
