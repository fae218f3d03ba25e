module tsu_gate_activity (
  input logic clk,
  input logic enable
);

  string gate_name = "";
  bit    counting = 1'b0;
  bit    sampled = 1'b0;
  logic  enable_before = 1'b0;
  int    cycles = 0;
  int    rises = 0;
  int    falls = 0;
  int    closed_cycles = 0;
  int    closed_run = 0;
  int    shortest_closed = 0;
  int    longest_closed = 0;

  string path;
  int    first_dot;
  int    second_dot;
  int    last_dot;

  // unit gates only, named below the block's top
  // these variables stay at module scope, because a begin-end block that declares its own adds a level to %m
  initial begin
    path = $sformatf("%m");
    first_dot = -1;
    second_dot = -1;
    last_dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        if (first_dot < 0)
          first_dot = i;
        else if (second_dot < 0)
          second_dot = i;
        last_dot = i;
      end
      if (i + 9 <= path.len() && path.substr(i, i + 8) == "unit_gate")
        counting = 1'b1;
    end
    if (second_dot > 0 && last_dot > second_dot)
      gate_name = path.substr(second_dot + 1, last_dot - 1);
    else
      gate_name = path;
  end

  // enable as the gate latches it, before this edge's updates
  always @(posedge clk) begin
    if (counting) begin
      cycles++;

      if (sampled && enable && !enable_before)
        rises++;
      if (sampled && !enable && enable_before)
        falls++;

      if (!enable) begin
        closed_cycles++;
        closed_run++;
        if (closed_run > longest_closed)
          longest_closed = closed_run;
      end else if (closed_run > 0) begin
        if (shortest_closed == 0 || closed_run < shortest_closed)
          shortest_closed = closed_run;
        closed_run = 0;
      end

      enable_before = enable;
      sampled = 1'b1;
    end
  end

  // an interval still closed at the end counts for the longest only, and 0 means no interval ended
  final begin
    if (counting)
      $display("GATE %s rises %0d falls %0d closed_cycles %0d shortest_closed %0d longest_closed %0d cycles %0d",
               gate_name, rises, falls, closed_cycles, shortest_closed, longest_closed, cycles);
  end

endmodule

bind tsu_clock_gate tsu_gate_activity u_gate_activity (
  .clk    (clk),
  .enable (enable)
);
