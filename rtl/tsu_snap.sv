module tsu_snap (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              beat_valid,
  input  logic [1:0]        beat_index,
  input  logic [127:0]      beat_data,
  output logic              shift_valid,
  output logic [2:0][20:0]  x,
  output logic [2:0][20:0]  y,
  output logic [2:0][31:0]  z,
  output logic [31:0]       tag,
  output logic              dropped
);

  // shift to 1/256 pixel with guard and sticky bits
  logic [1:0]        sign_next;
  logic [1:0]        nonfinite_next;
  logic [1:0]        beyond_next;
  logic [1:0][20:0]  integer_next;
  logic [1:0]        guard_next;
  logic [1:0]        sticky_next;

  for (genvar axis = 0; axis < 2; axis++) begin : g_shift
    logic [31:0] value;
    logic [7:0]  exponent;
    logic [4:0]  distance;
    logic [48:0] shifted;

    assign value    = beat_data[32*axis +: 32];
    assign exponent = value[30:23];

    // exponents from 140 up give at least 2^21 and are out of the band,
    // exponents below 118 give less than one half and round to zero
    assign distance = exponent < 8'd118 ? 5'd25 : 5'(8'd142 - exponent);
    assign shifted  = {exponent == 8'd0 ? 24'd0 : {1'b1, value[22:0]}, 25'd0} >> distance;

    assign sign_next[axis]      = value[31];
    assign nonfinite_next[axis] = exponent == 8'd255;
    assign beyond_next[axis]     = exponent >= 8'd140;
    assign integer_next[axis]   = shifted[45:25];
    assign guard_next[axis]     = shifted[24];
    assign sticky_next[axis]    = shifted[23:0] != 24'd0;
  end

  logic              shift_clk;
  logic [1:0]        shift_index;
  logic [1:0]        sign;
  logic [1:0]        nonfinite;
  logic [1:0]        beyond;
  logic [1:0][20:0]  whole;
  logic [1:0]        guard;
  logic [1:0]        sticky;
  logic [31:0]       shift_z;
  logic [31:0]       shift_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
      shift_index <= 2'd0;
    end else begin
      shift_valid <= beat_valid;
      shift_index <= beat_index;
    end
  end

  tsu_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    sign      <= sign_next;
    nonfinite <= nonfinite_next;
    beyond     <= beyond_next;
    whole     <= integer_next;
    guard     <= guard_next;
    sticky    <= sticky_next;
    shift_z   <= beat_data[95:64];
    shift_tag <= beat_data[127:96];
  end

  // round to nearest even, band test and sign
  logic [1:0][20:0] snapped;
  logic [1:0]       outside;

  for (genvar axis = 0; axis < 2; axis++) begin : g_round
    logic [21:0] magnitude;
    logic        in_band;

    assign magnitude = 22'(whole[axis]) + 22'(guard[axis] && (sticky[axis] || whole[axis][0]));
    assign in_band   = !beyond[axis] && (sign[axis] ? magnitude <= 22'h100000 : magnitude <= 22'h0FFFFF);

    assign snapped[axis] = sign[axis] ? 21'(-magnitude) : magnitude[20:0];
    assign outside[axis] = nonfinite[axis] || !in_band;
  end

  // vertex registers, one per vertex number
  logic [2:0] vertex_outside;
  logic [2:0] vertex_load;

  for (genvar vertex = 0; vertex < 3; vertex++) begin : g_vertex
    logic        vertex_clk;
    logic        outside_flag;
    logic [20:0] vertex_x;
    logic [20:0] vertex_y;
    logic [31:0] vertex_z;

    tsu_clock_gate u_vertex_gate (
      .clk         (clk),
      .enable      (vertex_load[vertex]),
      .test_enable (scan_en),
      .gated_clk   (vertex_clk)
    );

    always_ff @(posedge vertex_clk) begin
      vertex_x     <= snapped[0];
      vertex_y     <= snapped[1];
      vertex_z     <= shift_z;
      outside_flag <= |outside;
    end

    assign vertex_load[vertex]    = shift_valid && shift_index == 2'(vertex);
    assign vertex_outside[vertex] = outside_flag;

    assign x[vertex] = vertex_x;
    assign y[vertex] = vertex_y;
    assign z[vertex] = vertex_z;

    if (vertex == 0) begin : g_tag
      always_ff @(posedge vertex_clk) begin
        tag <= shift_tag;
      end
    end
  end

  assign dropped = |vertex_outside;

endmodule
