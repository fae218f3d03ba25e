module tsu_live_chain
  import tsu_setup_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 launch,
  input  logic                 survive,
  output logic [LIVE_LAST:1]   live,
  output logic                 decide_valid
);

  logic [LIVE_LAST:2] later;

  assign live = {later, launch};

  // only survivors stay live after the outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      later        <= '0;
      decide_valid <= 1'b0;
    end else begin
      for (int cycle = 2; cycle <= LIVE_LAST; cycle++)
        later[cycle] <= cycle == OUTCOME_CYCLE + 1 ? live[cycle-1] && survive : live[cycle-1];
      decide_valid <= live[OUTCOME_CYCLE];
    end
  end

endmodule
