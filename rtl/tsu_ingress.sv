module tsu_ingress #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // position port
  input  logic         pos_valid,
  input  logic [127:0] pos_data,
  output logic         pos_ready,

  // admission
  input  logic         triangle_ready_next,
  input  logic         config_ready,
  output logic         launch,
  output logic         launch_possible,

  // to the datapath
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [127:0] beat_data
);

  localparam int PHASE_BITS = $clog2(K);

  logic [PHASE_BITS-1:0] phase;
  logic [1:0]            vertex;
  logic [1:0]            vertex_next;
  logic                  accept;
  logic                  pos_ready_next;
  logic                  port_clock;

  // frame phase
  always_ff @(posedge clk) begin
    if (rst || phase == PHASE_BITS'(K - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // vertex count
  assign accept          = pos_valid && pos_ready;
  assign launch          = accept && vertex == 2'd2;
  assign launch_possible = pos_ready && vertex == 2'd2;

  always_comb begin
    vertex_next = vertex;
    if (accept) begin
      vertex_next = vertex == 2'd2 ? 2'd0 : vertex + 2'd1;
    end
  end

  // vertex 2 is offered only in phase 0 and only with a credit, a slot and
  // a loaded configuration
  assign pos_ready_next = vertex_next != 2'd2
                       || (phase == PHASE_BITS'(K - 1) && triangle_ready_next && config_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex     <= 2'd0;
      pos_ready  <= 1'b0;
      beat_valid <= 1'b0;
      beat_index <= 2'd0;
    end else begin
      vertex     <= vertex_next;
      pos_ready  <= pos_ready_next;
      beat_valid <= accept;
      beat_index <= vertex;
    end
  end

  // port register
  tsu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    beat_data <= pos_data;
  end

endmodule
