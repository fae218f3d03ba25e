module tsu_area_float (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [43:0] area,
  output logic [31:0] value
);

  // magnitude and leading one
  logic [42:0] magnitude_next;
  logic [5:0]  leading_next;

  assign magnitude_next = area[43] ? 43'(-area) : area[42:0];

  always_comb begin
    leading_next = 6'd42;
    for (int position = 0; position < 43; position++)
      if (magnitude_next[position])
        leading_next = 6'(42 - position);
  end

  logic        stage_clk;
  logic        sign;
  logic [42:0] magnitude;
  logic [5:0]  leading;

  tsu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sign      <= area[43];
    magnitude <= magnitude_next;
    leading   <= leading_next;
  end

  // normalize, round to nearest even, scale by 2^-16
  logic [42:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        sticky;
  logic [24:0] rounded;
  logic [7:0]  exponent;

  assign normalized = magnitude << leading;
  assign kept       = normalized[42:19];
  assign guard      = normalized[18];
  assign sticky     = normalized[17:0] != 18'd0;
  assign rounded    = 25'(kept) + 25'(guard && (sticky || kept[0]));
  assign exponent   = 8'd153 - 8'(leading) + 8'(rounded[24]);

  assign value = magnitude == 43'd0 ? 32'd0 : {sign, exponent, rounded[22:0]};

endmodule
