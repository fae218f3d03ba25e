module tsu_recip (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  advance,
  input  logic [31:0] value,
  output logic [31:0] reciprocal
);

  // T[i] = round(2^24 / (2048 + 2i + 1)), 4097 to 8188
  function automatic logic [1023:0][12:0] seed_table();
    logic [1023:0][12:0] table_value;
    for (int index = 0; index < 1024; index++)
      table_value[index] = 13'((2 ** 25 / (2049 + 2 * index) + 1) / 2);
    return table_value;
  endfunction

  localparam logic [1023:0][12:0] SEED = seed_table();

  logic operand_clk;
  logic seed_clk;
  logic error_clk;
  logic quotient_clk;

  tsu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (advance[0]),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  tsu_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (advance[1]),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  tsu_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (advance[2]),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  tsu_clock_gate u_quotient_gate (
    .clk         (clk),
    .enable      (advance[3]),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  // operand
  logic [31:0] operand;

  always_ff @(posedge operand_clk) begin
    operand <= value;
  end

  // seed lookup
  logic        seed_sign;
  logic [7:0]  seed_exponent;
  logic [23:0] significand;
  logic [12:0] seed;

  always_ff @(posedge seed_clk) begin
    seed_sign     <= operand[31];
    seed_exponent <= operand[30:23];
    significand   <= {1'b1, operand[22:0]};
    seed          <= SEED[operand[22:13]];
  end

  // error term D = 2^37 - M T, low ten bits dropped
  logic [37:0] error_sum;
  logic [37:0] error_carry;
  logic [36:0] error_next;

  tsu_product_tree #(
    .A_WIDTH (24),
    .B_WIDTH (13),
    .SIGNED  (1'b0),
    .WIDTH   (38)
  ) u_error_tree (
    .a     (significand),
    .b     (seed),
    .sum   (error_sum),
    .carry (error_carry)
  );

  // -(S + C) is ~S + ~C + 2, which keeps the negation inside one adder
  assign error_next = 37'(~error_sum) + 37'(~error_carry) + 37'd2;

  logic        error_sign;
  logic [7:0]  error_exponent;
  logic [12:0] error_seed;
  logic [26:0] error;

  always_ff @(posedge error_clk) begin
    error_sign     <= seed_sign;
    error_exponent <= seed_exponent;
    error_seed     <= seed;
    error          <= error_next[36:10];
  end

  // Q = T Dt in carry-save form
  logic [39:0] quotient_sum_next;
  logic [39:0] quotient_carry_next;

  tsu_product_tree #(
    .A_WIDTH (27),
    .B_WIDTH (13),
    .SIGNED  (1'b0),
    .WIDTH   (40)
  ) u_quotient_tree (
    .a     (error),
    .b     (error_seed),
    .sum   (quotient_sum_next),
    .carry (quotient_carry_next)
  );

  logic        quotient_sign;
  logic [7:0]  quotient_exponent;
  logic [39:0] quotient_sum;
  logic [39:0] quotient_carry;

  always_ff @(posedge quotient_clk) begin
    quotient_sign     <= error_sign;
    quotient_exponent <= error_exponent;
    quotient_sum      <= quotient_sum_next;
    quotient_carry    <= quotient_carry_next;
  end

  // normalize at bit 38 or 37 and round to nearest even
  logic [39:0] quotient;
  logic        top;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign quotient = quotient_sum + quotient_carry;
  assign top      = quotient[38];
  assign kept     = top ? quotient[38:15] : quotient[37:14];
  assign guard    = top ? quotient[14] : quotient[13];
  assign sticky   = top ? quotient[13:0] != 14'd0 : quotient[12:0] != 13'd0;
  assign rounded  = 25'(kept) + 25'(guard && (sticky || kept[0]));
  assign exponent = 8'd252 - quotient_exponent + 8'(top) + 8'(rounded[24]);

  assign reciprocal = {quotient_sign, exponent, rounded[22:0]};

endmodule
