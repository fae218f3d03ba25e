module tsu_int_mul (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [21:0] a,
  input  logic signed [21:0] b,
  output logic [45:0]        sum,
  output logic [45:0]        carry
);

  logic               operand_clk;
  logic signed [21:0] a_operand;
  logic signed [21:0] b_operand;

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

  // the product leaves in carry-save form, and each reader adds it into its own sum
  tsu_product_tree #(
    .A_WIDTH (22),
    .B_WIDTH (22),
    .SIGNED  (1'b1),
    .WIDTH   (46)
  ) u_tree (
    .a     (a_operand),
    .b     (b_operand),
    .sum   (sum),
    .carry (carry)
  );

endmodule
