module tsu_product_tree #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24,
  parameter bit SIGNED  = 1'b0,
  parameter int WIDTH   = 48
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]   sum,
  output logic [WIDTH-1:0]   carry
);

  // radix-4 Booth digits of b, partial products of a as signed values
  localparam int AW     = A_WIDTH + (SIGNED ? 0 : 1);
  localparam int DIGITS = (B_WIDTH + (SIGNED ? 0 : 1) + 1) / 2;
  localparam int BW     = 2 * DIGITS;
  localparam int ROWS   = DIGITS + 1;

  // each row carries its sign as an inverted top bit, and this constant
  // takes back the offset that the inversion adds
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] offset;
    offset = '0;
    for (int digit = 0; digit < DIGITS; digit++)
      offset = offset - (WIDTH'(1) << (AW + 2 * digit));
    return offset;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET = sign_offset();

  logic [AW:0]                  a_wide;
  logic [BW:0]                  b_wide;
  logic [DIGITS-1:0]            negative;
  logic [ROWS-1:0][WIDTH-1:0]   rows;

  if (SIGNED) begin : g_signed
    assign a_wide = {a[A_WIDTH-1], a};
  end else begin : g_unsigned
    assign a_wide = {2'b00, a};
  end

  assign b_wide = SIGNED ? {BW'(signed'(b)), 1'b0} : {BW'(b), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic [AW:0] magnitude;
    logic [AW:0] partial;

    assign bits      = b_wide[2*digit +: 3];
    assign one       = bits[1] ^ bits[0];
    assign two       = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign magnitude = one ? a_wide : (two ? {a_wide[AW-1:0], 1'b0} : '0);
    assign partial   = magnitude ^ {(AW+1){bits[2]}};
    assign negative[digit] = bits[2];

    // the +1 of a negated row sits in the free low bits of the next row
    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'({~partial[AW], partial[AW-1:0]});
    end else begin : g_next
      assign rows[digit] = WIDTH'({~partial[AW], partial[AW-1:0], 1'b0, negative[digit-1]}) << (2 * digit - 2);
    end
  end

  assign rows[DIGITS] = OFFSET + (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

  tsu_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
