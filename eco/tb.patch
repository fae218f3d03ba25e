--- a/tb/README.rst
+++ b/tb/README.rst
@@ -181,14 +181,20 @@
      - ``ring_rst_n`` alone for 4 ring cycles with flits of every kind
        streaming and triangles flowing, then swept over twelve ring cycles
        after a ``COMMIT``, every other step after six ``select_reset_a``
-       triangles with bit 2 in use. A read with every data bit set waits at
+       triangles with bit 2 in use, and six triangles after each reset with
+       no write to ``CULL_MODE``, back- and front-facing in turn in the
+       ``select_reset_b`` steps. A read with every data bit set waits at
        ``ring_in`` through each reset
      - no flit taken in the window, none duplicated, each flit taken after
        it answered once, a flit taken at once after the window, staging reads
-       the reset values (``CULL_MODE`` 0x1), results switch once from the
+       the reset values (``CULL_MODE`` 0x0), results switch once from the
        ``workload`` vectors to the ``workload_reset`` ones and match them
        exactly, and after each reset of the sweep the triangles follow the
-       reset values (``workload_reset`` or ``select_reset_b``)
+       reset values (``workload_reset`` or ``select_reset_b``). Each of the
+       six gives a result, ``CULL_FACE`` reads the same before and after
+       them, and ``TRI_ACCEPTED`` and ``RESULTS_SENT`` rise by six. Both
+       faces must have given results over the sweep, and the ``.cfg`` files
+       of both reset cases must hold the register reset values
    * - ``+test=both_resets``
      - both resets together from time zero, then swept over twelve ring
        cycles after a ``COMMIT``, a third of them of ``cfgselect_b`` with
@@ -264,6 +270,15 @@
 reads left out around resets, ``+test=both_resets`` makes no counter read while
 launches go on.
 
+The counters live in the core and keep their counts through a ring reset, and
+the ring reset run culls triangles before each odd step's reset. ``CULL_FACE``
+is therefore held only to its change over the triangles sent after a reset,
+never to zero. The mid-traffic ring reset streams only front-facing
+``workload`` triangles, so a wrong reset cull mode shows there only in the
+staging read. The back-facing triangles come from the sweep's
+``select_reset_b`` steps, 18 in the run, and their facing is taken from bit
+234 of their expected results.
+
 With the clock inverted at ``wclk`` of the attribute SRAM
 ``u_attr_buffer.u_sram_a3``, each write happens half a cycle earlier with the
 same row and data. No row is ever read in the cycle in which it is written,
@@ -352,3 +367,8 @@
        applied to a copy by the ECO's patch
    * - 1.4
      - the bench of 1.3 in ``tb/``, reading ``tests/cases``
+   * - 1.6
+     - ``ID`` read as 0x54530002 and ``CULL_MODE`` as 0 after each ring
+       reset, and the ring reset sweep's triangles after each reset checked
+       for a result each with ``CULL_FACE`` unchanged; applied to a copy by
+       the ECO's patch
--- a/tb/tsu_tb_ring.svh
+++ b/tb/tsu_tb_ring.svh
@@ -14,10 +14,12 @@
   localparam logic [7:0]  ADDR_CULL_MODE = 8'h06;
   localparam logic [7:0]  ADDR_OFFSET_SCALE = 8'h07;
   localparam logic [7:0]  ADDR_TRI_ACCEPTED = 8'h10;
+  localparam logic [7:0]  ADDR_CULL_FACE = 8'h13;
+  localparam logic [7:0]  ADDR_RESULTS_SENT = 8'h15;
   localparam logic [7:0]  ADDR_PROTOCOL_ERRORS = 8'h17;
-  localparam logic [31:0] BLOCK_ID = 32'h54530001;
+  localparam logic [31:0] BLOCK_ID = 32'h54530002;
 
-  localparam config_t RESET_CONFIG = {32'h0, 32'h0, 32'h0, 32'h1, 32'h0FFF1000, 32'h0FFF1000};
+  localparam config_t RESET_CONFIG = {32'h0, 32'h0, 32'h0, 32'h0, 32'h0FFF1000, 32'h0FFF1000};
 
   // ring master state
   flit_t       ring_queue [$];
--- a/tb/tsu_tb_runs.svh
+++ b/tb/tsu_tb_runs.svh
@@ -1161,11 +1161,79 @@
     wait_config_loaded(what);
   endtask
 
+  // the cases that follow a ring reset must carry the register reset values
+  task automatic load_reset_case_b(input string name);
+    load_case_b(name);
+    if (words_to_config(words_b) != RESET_CONFIG) begin
+      fail($sformatf("%s.cfg does not hold the register reset values", name));
+      end_run();
+    end
+  endtask
+
+  function automatic int facing_line(input int from, input bit back);
+    for (int step = 0; step < count_b; step++) begin
+      int line;
+      line = (from + step) % count_b;
+      if (vec_b[line][386:384] == 0 && vec_b[line][746] == back)
+        return line;
+    end
+    fail($sformatf("%s holds no %s-facing line with a result", name_b, back ? "back" : "front"));
+    end_run();
+    return 0;
+  endfunction
+
+  localparam logic [7:0] RESET_COUNTERS [3] = '{ADDR_TRI_ACCEPTED, ADDR_CULL_FACE, ADDR_RESULTS_SENT};
+
+  int reset_back_results = 0;
+  int reset_front_results = 0;
+
+  // The reset values cull no face, so every triangle after a ring reset gives
+  // a result and CULL_FACE stands still. The counters are in the core and
+  // keep their counts through a ring reset, so only the change is checked.
+  task automatic stream_after_ring_reset(input string what, input int from, input bit both_faces);
+    logic [31:0] counts_before [3];
+    logic [31:0] counts_after [3];
+    int          first;
+    int          line;
+    foreach (RESET_COUNTERS[i])
+      ring_read(RESET_COUNTERS[i], counts_before[i]);
+
+    // Back- and front-facing in turn, the last one front-facing, so that a
+    // block that culls the others still drains and reaches the counter check.
+    first = tri_planned;
+    line = from;
+    for (int n = 0; n < 6; n++) begin
+      if (both_faces)
+        line = facing_line(line, n % 2 == 0);
+      plan_triangle(line, 3, 0);
+      line++;
+    end
+    drain(what, 4000 + 6 * 40);
+
+    for (int n = first; n < tri_planned; n++) begin
+      if (tri_status[n] != 1)
+        fail($sformatf("%s: %s gave no result under the reset values, which cull no face", what, triangle_text(n)));
+      else if (tri_result[1][n][234])
+        reset_back_results++;
+      else
+        reset_front_results++;
+    end
+    wait_ring_cycles(40);
+    foreach (RESET_COUNTERS[i])
+      ring_read(RESET_COUNTERS[i], counts_after[i]);
+    if (counts_after[1] != counts_before[1])
+      fail($sformatf("%s: CULL_FACE went from %0d to %0d over %0d triangles sent with no write to CULL_MODE",
+                     what, counts_before[1], counts_after[1], tri_planned - first));
+    if (int'(counts_after[0] - counts_before[0]) != tri_planned - first || int'(counts_after[2] - counts_before[2]) != tri_planned - first)
+      fail($sformatf("%s: TRI_ACCEPTED rose by %0d and RESULTS_SENT by %0d over %0d triangles", what,
+                     counts_after[0] - counts_before[0], counts_after[2] - counts_before[2], tri_planned - first));
+  endtask
+
   task automatic run_ring_reset();
     int commit_id;
     start_up();
     load_case_a("workload");
-    load_case_b("workload_reset");
+    load_reset_case_b("workload_reset");
     configure(words_to_config(words_a), "ring reset");
     compare_mode = 1;
     plan_lines(0, 400, 1'b1);
@@ -1194,7 +1262,7 @@
     // sweep over a configuration transfer, odd steps with bit 2 in use before the reset
     for (int step = 0; step < 12; step++) begin
       load_case_a(step % 2 ? "select_reset_a" : "workload");
-      load_case_b(step % 2 ? "select_reset_b" : "workload_reset");
+      load_reset_case_b(step % 2 ? "select_reset_b" : "workload_reset");
       if (step % 2) begin
         compare_mode = 0;
         configure(words_to_config(words_a), "front-face select before the ring reset");
@@ -1208,8 +1276,12 @@
       ring_reset_checked($sformatf("ring reset %0d ring cycles after a COMMIT", step));
       wait_ring_cycles(4);
       mark_late_from(tri_planned);
-      stream_lines($sformatf("after ring reset %0d", step), (step % 2 ? 0 : 400) + step * 6, 6, 1'b1);
+      stream_after_ring_reset($sformatf("after ring reset %0d", step), (step % 2 ? 0 : 400) + step * 6, step % 2);
     end
+    $display("ring reset: %0d back-facing and %0d front-facing triangles gave results after a ring reset",
+             reset_back_results, reset_front_results);
+    if (reset_back_results == 0 || reset_front_results == 0)
+      fail("ring reset: the sweep did not send both faces after a ring reset");
     wait_ring_cycles(20);
     if (ring_expect.size() != 0)
       fail($sformatf("ring reset: %0d flits owed at the end", ring_expect.size()));
