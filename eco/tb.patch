diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,9 @@
 The testbench ``utiel_tsu_tb`` checks the block at its ports against the
 Utiel-TSU specification and interface document. It drives both west ports and
 the register ring, sinks both east ports, and compares every result with the
-reference model's vectors in ``tests/cases``. The block is instantiated once as
+reference model's vectors in the folder that ``+cases=DIR`` names
+(``tests/cases`` by default, relative to the folder the bench runs in). The
+block is instantiated once as
 ``dut`` with its default ``CYCLES_PER_TRIANGLE``, and nothing inside it is
 read. Assertions on the handshakes inside the block are bound into its modules
 in a separate build (see Bound checks).
@@ -44,7 +46,9 @@
 is sampled at the falling edge, where the values are those that the next rising
 edge takes. The core clock period comes from ``+period_ns`` (0.909 by default).
 The ring clock runs at 5 ns with its first edge at 1.37 ns. ``+k=N`` tells the
-bench which K the block was built with.
+bench which K the block was built with, and ``+cases=DIR`` where the vectors
+are. The release 1.3 configurations run every run with
+``+cases=build/eco1/src/tests/cases``, the cases that the patched model writes.
 
 Checks made in every run
 ========================
@@ -52,7 +56,11 @@
 * Each result is matched in launch order with the vectors, field by field,
   after the bench has varied the upper bits of each vertex 0 tag. A
   dropped or culled triangle must give no result, and the tag names the
-  triangle of a missing, extra or repeated result.
+  triangle of a missing, extra or repeated result. Beat 0 bit 234, the facing
+  under ``CULL_MODE`` bit 2, is compared in every result like the other
+  fields. A vector line whose expected bit 234 is not bit 232 xor bit 2 of its
+  case's ``CULL_MODE`` stops the run, so vectors written before release 1.3
+  are refused.
 * Each attribute group leaves in triangle order, beat for beat as it was taken
   on the west port, with ``aout_last`` where the group ended, and never before
   beat 1 of its result has been accepted. Groups of dropped and culled
@@ -121,9 +129,9 @@
        exactly 42 launches or groups with one stream alone (so no slot was
        freed twice or lost), ``ATTR_PROTOCOL_ERRORS`` reads 1
    * - ``+test=edges``
-     - ``band``, ``scissor``, ``backface`` and ``frontcull``, each with its
-       own settings written while idle
-     - every counter per file
+     - ``band``, ``scissor``, ``backface``, ``frontcull``, ``backface_select``
+       and ``frontcull_select``, each with its own settings written while idle
+     - every counter per file, ``CULL_FACE`` under the front-face select
    * - ``+test=fpspecial``
      - ``fpspecial``
      - every counter
@@ -133,7 +141,8 @@
        ``TRI_ACCEPTED`` read about every eight ring cycles, two clears in
        consecutive ring cycles with launches between their effects, and
        one launch swept across a clear in 40 trials
-     - reset values, ``STATUS`` reads 0x4 at idle, writable bits, read-only
+     - reset values, ``STATUS`` reads 0x4 at idle, writable bits (bits 2:0 of
+       ``CULL_MODE``), read-only
        and unmapped addresses, hop handling, ``STATUS`` bit 0 after a
        commit, a clear (once two) and a counter read in consecutive ring
        cycles, counter totals, ``TRI_ACCEPTED`` zero after the two clears,
@@ -147,18 +156,23 @@
        the first transfer waits for the drain, and a staging write behind
        them. Then 40 trials of a lead triangle, a racer launched just after
        the lead has left the datapath and a follower, with the ``COMMIT``
-       swept across the racer's launch
+       swept across the racer's launch. Then ``cfgselect_a`` streaming while
+       ``CULL_MODE`` bit 2 is set and committed, and ``cfgselect_b`` while it
+       is cleared
      - each result equals the model's under one setting or the other, never
        the old one after the new one, and all after the transfer use the new
        one, so neither the stray scale nor a staging write made after a
        commit ever reaches the core. The first triangle on new settings
        launches at least 38 cycles after the last one on old settings, and
        the sweep brackets the cycle in which the core sees the request to
-       one core cycle
+       one core cycle. The two settings of ``cfgselect`` cull opposite faces,
+       so a triangle whose face cull and bit 234 came from different settings
+       matches neither, and ``CULL_MODE`` reads back bit 2 before and after
    * - ``+test=core_reset``
      - ``rst_n`` alone for 32 cycles in mid-traffic, then from four ring
        cycles before a ``COUNTER_CLEAR`` to six after it, then swept over
-       twelve ring cycles after a ``COMMIT``
+       twelve ring cycles after a ``COMMIT`` of ``cfgchange_b``,
+       ``cfgselect_b`` and ``cfgchange_a`` in turn
      - nothing taken or sent in the window, both west ports offering from
        inside it, the committed settings in use from the first launch, ring
        reads during the reset, ``STATUS`` bit 1, counters cleared, and after
@@ -167,16 +181,21 @@
    * - ``+test=ring_reset``
      - ``ring_rst_n`` alone for 4 ring cycles with flits of every kind
        streaming and triangles flowing, then swept over twelve ring cycles
-       after a ``COMMIT``
+       after a ``COMMIT``, every other step after six ``select_reset_a``
+       triangles with bit 2 in use. A read with every data bit set waits at
+       ``ring_in`` through each reset
      - no flit taken in the window, none duplicated, each flit taken after
        it answered once, a flit taken at once after the window, staging reads
-       the reset values, results switch once from the ``workload`` vectors to
-       the ``workload_reset`` ones and match them exactly
+       the reset values (``CULL_MODE`` 0x1), results switch once from the
+       ``workload`` vectors to the ``workload_reset`` ones and match them
+       exactly, and after each reset of the sweep the triangles follow the
+       reset values (``workload_reset`` or ``select_reset_b``)
    * - ``+test=both_resets``
      - both resets together from time zero, then swept over twelve ring
-       cycles after a ``COMMIT``
+       cycles after a ``COMMIT``, a third of them of ``cfgselect_b`` with
+       bit 2 set
      - staging reads the reset values, a new configuration and eight checked
-       triangles after each
+       triangles after each, a third of them under ``cfgselect_b``
 
 The core cycle in which a clear reaches the counters is not visible at the
 ports, so an event and a clear in one cycle are bracketed. A launch before the
@@ -258,6 +277,13 @@
 design gives, so the 38-cycle check of ``+test=config`` separates this fault
 from the design only at K = 3, 4 and 6.
 
+The commit sweep of ``+test=config`` runs on the ``cfgchange`` pair, whose
+cull modes are equal, so only settings other than ``CULL_MODE`` are bracketed
+to the cycle in which the core sees the request. The two ``cfgselect``
+settings cull opposite faces, so no triangle gives a result under both, and
+the sweep's racers cannot be told apart with them. Bit 2 changes by commit
+only in the two streaming changes that follow the sweep.
+
 Running
 =======
 
diff -ruN a/tb/tsu_tb_clocks.svh b/tb/tsu_tb_clocks.svh
--- a/tb/tsu_tb_clocks.svh
+++ b/tb/tsu_tb_clocks.svh
@@ -1,5 +1,6 @@
   // run settings
   string   test_name = "workload";
+  string   cases_dir = "tests/cases";
   int      seed = 1;
   int      k_cycles = 4;
   real     period_ns = 0.909;
@@ -40,6 +41,7 @@
   task automatic read_settings();
     int period_ps;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("k=%d", k_cycles));
     void'($value$plusargs("period_ns=%f", period_ns));
diff -ruN a/tb/tsu_tb_ring.svh b/tb/tsu_tb_ring.svh
--- a/tb/tsu_tb_ring.svh
+++ b/tb/tsu_tb_ring.svh
@@ -11,6 +11,7 @@
   localparam logic [7:0]  ADDR_COMMIT = 8'h02;
   localparam logic [7:0]  ADDR_CLEAR = 8'h03;
   localparam logic [7:0]  ADDR_SCISSOR_X = 8'h04;
+  localparam logic [7:0]  ADDR_CULL_MODE = 8'h06;
   localparam logic [7:0]  ADDR_OFFSET_SCALE = 8'h07;
   localparam logic [7:0]  ADDR_TRI_ACCEPTED = 8'h10;
   localparam logic [7:0]  ADDR_PROTOCOL_ERRORS = 8'h17;
diff -ruN a/tb/tsu_tb_runs.svh b/tb/tsu_tb_runs.svh
--- a/tb/tsu_tb_runs.svh
+++ b/tb/tsu_tb_runs.svh
@@ -321,6 +321,8 @@
     run_case_file("scissor");
     run_case_file("backface");
     run_case_file("frontcull");
+    run_case_file("backface_select");
+    run_case_file("frontcull_select");
   endtask
 
   task automatic run_fpspecial();
@@ -514,7 +516,7 @@
       ring_expect_read(UNMAPPED[i], 32'h0, "unmapped or write-only");
 
     // writable bits of the staging copy
-    masks = '{32'h1FFF1FFF, 32'h1FFF1FFF, 32'h00000003, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
+    masks = '{32'h1FFF1FFF, 32'h1FFF1FFF, 32'h00000007, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
     for (int round = 0; round < 5; round++) begin
       for (int r = 0; r < 6; r++)
         pattern[r] = round == 0 ? 32'hFFFFFFFF : round == 1 ? 32'h0 : $urandom;
@@ -697,6 +699,45 @@
 
     two_commits_in_flight(third);
     sweep_commit_and_drain("commit and drain");
+    face_select_change("front-face select set", "cfgselect_a", "cfgselect_b");
+    face_select_change("front-face select cleared", "cfgselect_b", "cfgselect_a");
+  endtask
+
+  // Only CULL_MODE changes, and each of its settings culls the faces that the
+  // other keeps, so a result whose face cull and bit 234 came from different
+  // settings matches neither side.
+  task automatic face_select_change(input string what, input string old_case, input string new_case);
+    int          first;
+    int          results_before;
+    int          side_b_before;
+    int          id;
+    logic [31:0] echo;
+    bit          lost;
+    load_case_a(old_case);
+    load_case_b(new_case);
+    configure(words_to_config(words_a), what);
+    ring_expect_read(ADDR_CULL_MODE, words_a[3], {what, ": CULL_MODE before the change"});
+    start_config_change();
+    first = tri_planned;
+    results_before = results_done;
+    side_b_before = results_side_b;
+    pos_gap_pct = 5;
+    plan_lines(0, count_a, 1'b0);
+    wait_launched(first + 100, 4000, what);
+    ring_post(1'b1, ADDR_CULL_MODE, words_b[3], 4'd0, id);
+    ring_post(1'b1, ADDR_COMMIT, 32'h1, 4'd0, id);
+    ring_wait(id, echo, lost);
+    wait_config_loaded(what);
+    mark_late_from(launched);
+    drain(what, 20000);
+    pos_gap_pct = 0;
+    check_config_gap(what);
+    if (config_side != 1)
+      fail($sformatf("%s: no result used the committed CULL_MODE", what));
+    $display("%s: %0d results used CULL_MODE 0x%0h, %0d used 0x%0h", what,
+             results_done - results_before - (results_side_b - side_b_before), words_a[3],
+             results_side_b - side_b_before, words_b[3]);
+    ring_expect_read(ADDR_CULL_MODE, words_b[3], {what, ": CULL_MODE after the commit"});
   endtask
 
   function automatic void start_config_change();
@@ -919,6 +960,8 @@
   endtask
 
   // core reset alone
+  localparam string CORE_RESET_CASES [3] = '{"cfgchange_b", "cfgselect_b", "cfgchange_a"};
+
   task automatic core_reset_with_ring_traffic(input string what, output bit saw_status);
     logic [31:0] value;
     saw_status = 1'b0;
@@ -1021,7 +1064,7 @@
       int          commit_id;
       logic [31:0] echo;
       bit          lost;
-      load_case_a(step % 2 ? "cfgchange_a" : "cfgchange_b");
+      load_case_a(CORE_RESET_CASES[step % 3]);
       post_config(words_to_config(words_a), commit_id);
       while (!ring_accept_cycle.exists(commit_id))
         @(negedge ring_clk);
@@ -1098,6 +1141,10 @@
   task automatic ring_reset_checked(input string what);
     longint window_end;
     int     taken;
+    int     id;
+    // a read with every data bit set waits at ring_in through the reset, so
+    // that a staging bit that loads the write data instead of its reset value shows
+    ring_post(1'b0, ADDR_ID, 32'hFFFFFFFF, 4'd0, id);
     reset_pulse(1'b0, 1'b1);
     while (ring_resetting())
       @(negedge ring_clk);
@@ -1144,8 +1191,16 @@
     if (ring_expect.size() != 0)
       fail($sformatf("ring reset: %0d flits taken after the reset got no response", ring_expect.size()));
 
-    // sweep over a configuration transfer
+    // sweep over a configuration transfer, odd steps with bit 2 in use before the reset
     for (int step = 0; step < 12; step++) begin
+      load_case_a(step % 2 ? "select_reset_a" : "workload");
+      load_case_b(step % 2 ? "select_reset_b" : "workload_reset");
+      if (step % 2) begin
+        compare_mode = 0;
+        configure(words_to_config(words_a), "front-face select before the ring reset");
+        stream_lines($sformatf("before ring reset %0d", step), 100 + step * 6, 6, 1'b1);
+        compare_mode = 1;
+      end
       post_config(words_to_config(words_a), commit_id);
       while (!ring_accept_cycle.exists(commit_id))
         @(negedge ring_clk);
@@ -1153,7 +1208,7 @@
       ring_reset_checked($sformatf("ring reset %0d ring cycles after a COMMIT", step));
       wait_ring_cycles(4);
       mark_late_from(tri_planned);
-      stream_lines($sformatf("after ring reset %0d", step), 400 + step * 6, 6, 1'b1);
+      stream_lines($sformatf("after ring reset %0d", step), (step % 2 ? 0 : 400) + step * 6, 6, 1'b1);
     end
     wait_ring_cycles(20);
     if (ring_expect.size() != 0)
@@ -1161,6 +1216,9 @@
   endtask
 
   // both resets together
+  localparam string BOTH_RESETS_BEFORE [3] = '{"cfgchange_a", "workload", "cfgselect_b"};
+  localparam string BOTH_RESETS_AFTER [3] = '{"workload", "cfgselect_b", "cfgchange_a"};
+
   task automatic run_both_resets();
     int commit_id;
     start_up();
@@ -1170,7 +1228,7 @@
 
     for (int step = 0; step < 12; step++) begin
       int flushes;
-      load_case_a(step % 2 ? "workload" : "cfgchange_a");
+      load_case_a(BOTH_RESETS_BEFORE[step % 3]);
       post_config(words_to_config(words_a), commit_id);
       while (!ring_accept_cycle.exists(commit_id))
         @(negedge ring_clk);
@@ -1183,7 +1241,7 @@
         fail("both resets: the core window was never seen");
       for (int r = 0; r < 6; r++)
         ring_expect_read(ADDR_SCISSOR_X + r, RESET_CONFIG[r], "staging after both resets");
-      load_case_a(step % 2 ? "cfgchange_a" : "workload");
+      load_case_a(BOTH_RESETS_AFTER[step % 3]);
       configure(words_to_config(words_a), $sformatf("both resets %0d", step));
       stream_lines($sformatf("after both resets %0d", step), step * 8, 8, 1'b0);
     end
diff -ruN a/tb/tsu_tb_scoreboard.svh b/tb/tsu_tb_scoreboard.svh
--- a/tb/tsu_tb_scoreboard.svh
+++ b/tb/tsu_tb_scoreboard.svh
@@ -38,8 +38,8 @@
   task automatic load_case_a(input string name);
     for (int line = 0; line < MAX_LINES; line++)
       vec_a[line] = NO_LINE;
-    $readmemh({"tests/cases/", name, ".vec"}, vec_a);
-    $readmemh({"tests/cases/", name, ".cfg"}, words_a);
+    $readmemh({cases_dir, "/", name, ".vec"}, vec_a);
+    $readmemh({cases_dir, "/", name, ".cfg"}, words_a);
     count_a = count_lines(name, words_a[0], vec_a[int'(words_a[0]) % MAX_LINES],
                           vec_a[(int'(words_a[0]) + MAX_LINES - 1) % MAX_LINES]);
     name_a = name;
@@ -48,21 +48,22 @@
   task automatic load_case_b(input string name);
     for (int line = 0; line < MAX_LINES; line++)
       vec_b[line] = NO_LINE;
-    $readmemh({"tests/cases/", name, ".vec"}, vec_b);
-    $readmemh({"tests/cases/", name, ".cfg"}, words_b);
+    $readmemh({cases_dir, "/", name, ".vec"}, vec_b);
+    $readmemh({cases_dir, "/", name, ".cfg"}, words_b);
     count_b = count_lines(name, words_b[0], vec_b[int'(words_b[0]) % MAX_LINES],
                           vec_b[(int'(words_b[0]) + MAX_LINES - 1) % MAX_LINES]);
     name_b = name;
   endtask
 
   // result fields, beat 1 from bit 256
-  localparam int FIELDS = 21;
+  localparam int FIELDS = 22;
+  localparam int TAG_FIELD = 20;
   string field_name [FIELDS] = '{"A_0", "B_0", "C_0", "A_1", "B_1", "C_1", "cx0", "cx1", "cy0", "cy1",
-                                 "back-facing", "non-finite", "beat 0 unused bits",
+                                 "edges negated", "non-finite", "back-facing", "beat 0 unused bits",
                                  "A_2", "B_2", "C_2", "z", "dzdx", "dzdy", "tag", "beat 1 unused bits"};
-  int field_low [FIELDS] = '{0, 22, 44, 90, 112, 134, 180, 193, 206, 219, 232, 233, 234,
+  int field_low [FIELDS] = '{0, 22, 44, 90, 112, 134, 180, 193, 206, 219, 232, 233, 234, 235,
                              256, 278, 300, 346, 378, 410, 442, 474};
-  int field_width [FIELDS] = '{22, 22, 46, 22, 22, 46, 13, 13, 13, 13, 1, 1, 22,
+  int field_width [FIELDS] = '{22, 22, 46, 22, 22, 46, 13, 13, 13, 13, 1, 1, 1, 21,
                                22, 22, 46, 32, 32, 32, 32, 38};
 
   function automatic logic [63:0] field_value(input logic [511:0] result, input int f);
@@ -157,6 +158,12 @@
       fail($sformatf("%s line %0d is not a valid vector line", name_a, line % count_a));
       end_run();
     end
+    // vectors written before the front-face select carry bit 234 clear
+    if ((a[386:384] == 0 && a[746] != (a[744] ^ words_a[3][2]))
+        || (compare_mode == 1 && b[386:384] == 0 && b[746] != (b[744] ^ words_b[3][2]))) begin
+      fail($sformatf("%s line %0d: bit 234 is not bit 232 xor CULL_MODE bit 2", name_a, line % count_a));
+      end_run();
+    end
     // The tag passes through untouched, so its upper bits are varied here to
     // reach the bits that the vectors leave at zero.
     salt = $urandom & 32'hFFFFF800;
@@ -223,10 +230,10 @@
   // every triangle of a case carries its own tag
   function automatic int tag_owner(input logic [511:0] got);
     for (int n = res_next; n < launched; n++)
-      if (tri_tag[n] == field_value(got, 19))
+      if (tri_tag[n] == field_value(got, TAG_FIELD))
         return n;
     for (int n = res_next - 1; n >= 0 && n >= res_next - 64; n--)
-      if (tri_tag[n] == field_value(got, 19))
+      if (tri_tag[n] == field_value(got, TAG_FIELD))
         return n;
     return -1;
   endfunction
@@ -275,7 +282,7 @@
     end
     if (found < 0) begin
       fail($sformatf("result %0d with no launched triangle left to give it (tag 0x%08h, launched %0d)",
-                     results_done - 1, field_value(got, 19), launched));
+                     results_done - 1, field_value(got, TAG_FIELD), launched));
       return;
     end
     for (int n = res_next; n < found; n++)
