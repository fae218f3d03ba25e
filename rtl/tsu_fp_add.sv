module tsu_fp_add
  import tsu_setup_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        advance,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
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
  logic a_special;
  logic b_special;
  logic a_nan;
  logic b_nan;
  logic nan_next;
  logic infinite_next;
  logic infinite_sign_next;

  assign a_special = a_operand[30:23] == 8'd255;
  assign b_special = b_operand[30:23] == 8'd255;
  assign a_nan     = a_special && a_operand[22:0] != 23'd0;
  assign b_nan     = b_special && b_operand[22:0] != 23'd0;

  assign nan_next           = a_nan || b_nan || (a_special && b_special && a_operand[31] != b_operand[31]);
  assign infinite_next      = a_special || b_special;
  assign infinite_sign_next = a_special ? a_operand[31] : b_operand[31];

  // larger magnitude first
  logic        swap;
  logic [31:0] major;
  logic [31:0] minor;
  logic [23:0] major_significand;
  logic [23:0] minor_significand;
  logic [7:0]  distance;

  assign swap  = b_operand[30:0] > a_operand[30:0];
  assign major = swap ? b_operand : a_operand;
  assign minor = swap ? a_operand : b_operand;

  assign major_significand = major[30:23] == 8'd0 ? 24'd0 : {1'b1, major[22:0]};
  assign minor_significand = minor[30:23] == 8'd0 ? 24'd0 : {1'b1, minor[22:0]};
  assign distance          = major[30:23] - (minor[30:23] == 8'd0 ? major[30:23] : minor[30:23]);

  // align with guard, round and sticky bits
  logic [49:0] shifted;
  logic [26:0] aligned;
  logic [27:0] magnitude_next;

  assign shifted        = {minor_significand, 26'd0} >> (distance > 8'd26 ? 8'd26 : distance);
  assign aligned        = {shifted[49:24], shifted[23:0] != 24'd0};
  assign magnitude_next = major[31] == minor[31] ? {1'b0, major_significand, 3'd0} + 28'(aligned)
                                                 : {1'b0, major_significand, 3'd0} - 28'(aligned);

  // sum stage
  logic        nan;
  logic        infinite;
  logic        infinite_sign;
  logic        sign;
  logic        zero_sign;
  logic [7:0]  exponent;
  logic [27:0] magnitude;

  tsu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    nan           <= nan_next;
    infinite      <= infinite_next;
    infinite_sign <= infinite_sign_next;
    sign          <= major[31];
    zero_sign     <= a_operand[31] && b_operand[31];
    exponent      <= major[30:23];
    magnitude     <= magnitude_next;
  end

  // normalize and round to nearest even
  logic [4:0]        leading;
  logic [27:0]       normalized;
  logic [23:0]       kept;
  logic              guard;
  logic              sticky;
  logic [24:0]       rounded;
  logic signed [9:0] biased;

  always_comb begin
    leading = 5'd27;
    for (int position = 0; position < 28; position++)
      if (magnitude[position])
        leading = 5'(27 - position);
  end

  assign normalized = magnitude << leading;
  assign kept       = normalized[27:4];
  assign guard      = normalized[3];
  assign sticky     = normalized[2:0] != 3'd0;
  assign rounded    = 25'(kept) + 25'(guard && (sticky || kept[0]));
  assign biased     = 10'(exponent) + 10'sd1 - 10'(leading) + 10'(rounded[24]);

  always_comb begin
    if (nan)
      sum = QUIET_NAN;
    else if (infinite)
      sum = {infinite_sign, 8'd255, 23'd0};
    else if (magnitude == 28'd0)
      sum = {zero_sign, 31'd0};
    else if (biased >= 10'sd255)
      sum = {sign, 8'd255, 23'd0};
    else if (biased <= 10'sd0)
      sum = {sign, 31'd0};
    else
      sum = {sign, biased[7:0], rounded[22:0]};
  end

endmodule
