module tsu_cull (
  input  logic        clk,
  input  logic        rst,
  input  logic        decide,
  input  logic        dropped,
  input  logic        nonfinite_z,
  input  logic [43:0] area,
  input  logic        empty,
  input  logic [2:0]  cull_mode,
  output logic        survive,
  output logic [2:0]  outcome,
  output logic        outcome_nonfinite_z
);

  localparam logic [2:0] OUTCOME_RESULT    = 3'd0;
  localparam logic [2:0] OUTCOME_DROPPED   = 3'd1;
  localparam logic [2:0] OUTCOME_ZERO_AREA = 3'd2;
  localparam logic [2:0] OUTCOME_FACE      = 3'd3;
  localparam logic [2:0] OUTCOME_EMPTY_BOX = 3'd4;

  logic       zero_area;
  logic       back_facing;
  logic [2:0] outcome_next;

  assign zero_area   = area == 44'd0;
  // bit 2 of the cull mode makes area2 < 0 the front face
  assign back_facing = area[43] ^ cull_mode[2];

  always_comb begin
    if (dropped)
      outcome_next = OUTCOME_DROPPED;
    else if (zero_area)
      outcome_next = OUTCOME_ZERO_AREA;
    else if (back_facing ? cull_mode[0] : cull_mode[1])
      outcome_next = OUTCOME_FACE;
    else if (empty)
      outcome_next = OUTCOME_EMPTY_BOX;
    else
      outcome_next = OUTCOME_RESULT;
  end

  assign survive = outcome_next == OUTCOME_RESULT;

  always_ff @(posedge clk) begin
    if (rst) begin
      outcome             <= OUTCOME_RESULT;
      outcome_nonfinite_z <= 1'b0;
    end else if (decide) begin
      outcome             <= outcome_next;
      outcome_nonfinite_z <= survive && nonfinite_z;
    end
  end

endmodule
