module tsu_fp_mul
  import tsu_setup_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        advance,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  logic        operand_clk;
  logic        stage_clk;
  logic [31:0] a_operand;
  logic [31:0] b_operand;

  tsu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_operand <= a;
    b_operand <= b;
  end

  // operand classes, denormals read as zero
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic nan_next;
  logic infinite_next;
  logic zero_next;

  assign a_zero    = a_operand[30:23] == 8'd0;
  assign b_zero    = b_operand[30:23] == 8'd0;
  assign a_special = a_operand[30:23] == 8'd255;
  assign b_special = b_operand[30:23] == 8'd255;
  assign a_nan     = a_special && a_operand[22:0] != 23'd0;
  assign b_nan     = b_special && b_operand[22:0] != 23'd0;

  assign nan_next      = a_nan || b_nan || (a_special && b_zero) || (a_zero && b_special);
  assign infinite_next = a_special || b_special;
  assign zero_next     = a_zero || b_zero;

  // significand product in carry-save form
  logic [47:0] sum_next;
  logic [47:0] carry_next;

  tsu_product_tree #(
    .A_WIDTH (24),
    .B_WIDTH (24),
    .SIGNED  (1'b0),
    .WIDTH   (48)
  ) u_tree (
    .a     ({1'b1, a_operand[22:0]}),
    .b     ({1'b1, b_operand[22:0]}),
    .sum   (sum_next),
    .carry (carry_next)
  );

  logic signed [9:0] exponent_next;

  assign exponent_next = 10'(a_operand[30:23]) + 10'(b_operand[30:23]) - 10'sd127;

  // product stage
  logic              sign;
  logic              nan;
  logic              infinite;
  logic              zero;
  logic signed [9:0] exponent;
  logic [47:0]       partial_sum;
  logic [47:0]       partial_carry;

  tsu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sign          <= a_operand[31] ^ b_operand[31];
    nan           <= nan_next;
    infinite      <= infinite_next;
    zero          <= zero_next;
    exponent      <= exponent_next;
    partial_sum   <= sum_next;
    partial_carry <= carry_next;
  end

  // final add, normalize and round to nearest even
  logic [47:0]       full;
  logic              top;
  logic [23:0]       kept;
  logic              guard;
  logic              sticky;
  logic [24:0]       rounded;
  logic signed [9:0] biased;

  assign full    = partial_sum + partial_carry;
  assign top     = full[47];
  assign kept    = top ? full[47:24] : full[46:23];
  assign guard   = top ? full[23] : full[22];
  assign sticky  = top ? full[22:0] != 23'd0 : full[21:0] != 22'd0;
  assign rounded = 25'(kept) + 25'(guard && (sticky || kept[0]));
  assign biased  = exponent + 10'(top) + 10'(rounded[24]);

  always_comb begin
    if (nan)
      product = QUIET_NAN;
    else if (infinite || biased >= 10'sd255)
      product = {sign, 8'd255, 23'd0};
    else if (zero || biased <= 10'sd0)
      product = {sign, 31'd0};
    else
      product = {sign, biased[7:0], rounded[22:0]};
  end

endmodule
