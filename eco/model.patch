--- a/model/README.rst
+++ b/model/README.rst
@@ -48,6 +48,10 @@
 under each of the eight cull modes, the top-left rule on shared edges, and the
 modulo schedule for every K from 3 to 6.
 
+The default ``Config`` holds the register reset values. Its cull mode is 0
+from release 1.6 (1 up to release 1.5), so a check or case that needs a face
+cull names its cull mode.
+
 Vector files
 ============
 
@@ -126,8 +130,8 @@
        positive clamp
    * - ``workload_reset``
      - 1000
-     - the ``workload`` triangles under the register reset values, for the
-       results that follow a ring reset
+     - the ``workload`` triangles under the register reset values (cull mode
+       0), for the results that follow a ring reset
    * - ``backface_select``
      - 300
      - cull mode 4 (front-face select, no face cull), both orientations
@@ -142,7 +146,8 @@
    * - ``select_reset_a``, ``select_reset_b``
      - 200 each
      - triangles of both orientations under the ``workload`` settings with
-       cull mode 5, and the same triangles under the register reset values
+       cull mode 5, and the same triangles under the register reset values,
+       where every triangle gives a result
 
 The files are generated and committed together with the generator. They must
 not be edited by hand, and ``make vectors-check`` holds them to the generator.
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -358,9 +358,18 @@
     """x0 = -4096 - 5/2048 is -1048576.625 units, rounds to -2^20 - 1, outside."""
 
 
-@hand(model.Config(), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.FACE_CULL)
+@hand(model.Config(cull_mode=1), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.FACE_CULL)
 def right_triangle_swapped_culled():
-    """area2 = -2^22 under the reset cull mode 1 is culled as back-facing."""
+    """area2 = -2^22 under cull mode 1 is culled as back-facing."""
+
+
+@hand(model.Config(), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
+      a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
+      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=1,
+      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
+def right_triangle_swapped_reset():
+    """The reset cull mode is 0, so area2 = -2^22 is back-facing and still gives the
+    result of the swapped right triangle. Up to release 1.5 the reset value culled it."""
 
 
 @hand(model.Config(cull_mode=4), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
@@ -446,6 +455,13 @@
     config = model.Config(cull_mode=0xFFFFFFFF)
     report("cull mode keeps bits 2:0", config.cull_mode == 7 and config.register_words()[2] == 7)
 
+    reset = model.Config()
+    report("reset configuration holds the register map's reset values and culls no face",
+           reset.register_words() == [0x0FFF1000, 0x0FFF1000, 0, 0, 0, 0]
+           and all(model.cull_outcome(area2, reset.cull_mode, False) == model.RESULT
+                   for area2 in (-(1 << 43), -1, 1, (1 << 43) - 1)),
+           " ".join(f"{word:#010x}" for word in reset.register_words()))
+
     # bit 234 follows bit 232 while bit 2 is clear, and every other bit is unchanged by bit 2
     generator = random.Random(7)
     problems = []
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -534,7 +534,7 @@
         result_triangle(case, 0, 1920, 0, 1080, wanted=(model.RESULT, model.FACE_CULL),
                         front=generator.random() < 0.5)
 
-    # the same triangles under the register reset values, where bit 2 is clear
+    # the same triangles under the register reset values, which cull no face
     reset = Case("select_reset_b", 16, model.Config())
     for vertices, tags in case.inputs:
         reset.add(vertices, tags)
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -273,7 +273,7 @@
         "offset_clamp": 0xFFFFFFFF,
     }
 
-    def __init__(self, scissor_x=0x0FFF1000, scissor_y=0x0FFF1000, cull_mode=1,
+    def __init__(self, scissor_x=0x0FFF1000, scissor_y=0x0FFF1000, cull_mode=0,
                  offset_scale=0, offset_bias=0, offset_clamp=0):
         self.scissor_x = scissor_x & self.REGISTER_MASKS["scissor_x"]
         self.scissor_y = scissor_y & self.REGISTER_MASKS["scissor_y"]
