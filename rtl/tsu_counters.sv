module tsu_counters (
  input  logic         clk,
  input  logic         counter_clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         launch,
  input  logic         decide_valid,
  input  logic [2:0]   decide_outcome,
  input  logic         decide_nonfinite_z,
  input  logic         result_sent,
  input  logic         protocol_error,
  input  logic         clear,
  input  logic         snapshot_load,
  output logic         counting,
  output logic [255:0] snapshot
);

  logic [7:0]       events;
  logic [7:0]       counted;
  logic [7:0][31:0] counts;
  logic             snapshot_clock;

  // one event line per counter, in ring address order
  assign events[0] = launch;
  assign events[1] = decide_valid && decide_outcome == 3'd1;
  assign events[2] = decide_valid && decide_outcome == 3'd2;
  assign events[3] = decide_valid && decide_outcome == 3'd3;
  assign events[4] = decide_valid && decide_outcome == 3'd4;
  assign events[5] = result_sent;
  assign events[6] = decide_valid && decide_outcome == 3'd0 && decide_nonfinite_z;
  assign events[7] = protocol_error;

  // events are registered first because several arrive late from the
  // ports; one that meets a clear is dropped, as it would be if it counted
  // in that cycle
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      counted <= '0;
    end else begin
      counted <= events;
    end
  end

  assign counting = |counted;

  always_ff @(posedge counter_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst || clear) begin
        counts[i] <= '0;
      end else if (counted[i]) begin
        counts[i] <= counts[i] + 32'd1;
      end
    end
  end

  tsu_clock_gate u_snapshot_gate (
    .clk         (counter_clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= counts;
  end

endmodule
