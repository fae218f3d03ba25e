diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -16,8 +16,8 @@
    * - File
      - Content
    * - ``tsu_model.py``
-     - FP32 add and multiply, snap, edges, box, cull, reciprocal, depth plane,
-       result packing, counters
+     - FP32 add and multiply, snap, edges, box, facing and cull, reciprocal,
+       depth plane, result packing, counters
    * - ``check_model.py``
      - the model's own checks
    * - ``gen_vectors.py``
@@ -44,8 +44,9 @@
 
 The checks need numpy and take a few seconds. They cover the reciprocal over
 all 2^23 significands, FP add and multiply against IEEE single precision where
-the two agree, typed special cases, triangles worked by hand, the top-left rule
-on shared edges, and the modulo schedule for every K from 3 to 6.
+the two agree, typed special cases, triangles worked by hand, the face cull
+under each of the eight cull modes, the top-left rule on shared edges, and the
+modulo schedule for every K from 3 to 6.
 
 Vector files
 ============
@@ -127,6 +128,28 @@
      - 1000
      - the ``workload`` triangles under the register reset values, for the
        results that follow a ring reset
+   * - ``backface_select``
+     - 300
+     - cull mode 4 (front-face select, no face cull), both orientations
+   * - ``frontcull_select``
+     - 200
+     - cull mode 6, both orientations, so triangles with area2 < 0 are culled
+   * - ``cfgselect_a``, ``cfgselect_b``
+     - 400 each
+     - the same triangles of both orientations under cull mode 1 and 5, with
+       the other settings of ``cfgchange_a``, so each setting culls the
+       triangles that the other keeps
+   * - ``select_reset_a``, ``select_reset_b``
+     - 200 each
+     - triangles of both orientations under the ``workload`` settings with
+       cull mode 5, and the same triangles under the register reset values
 
 The files are generated and committed together with the generator. They must
 not be edited by hand, and ``make vectors-check`` holds them to the generator.
+
+The cases from ``backface_select`` on are new in release 1.3, which adds the
+front-face select (``CULL_MODE`` bit 2) and the facing bit of result beat 0
+(bit 234). The cases before them keep their triangles and settings, and their
+expected results now have bit 234 set wherever area2 < 0. Release 1.3 writes
+its cases into the copy of the sources that its build patches, so the
+committed ``tests/cases`` stay those of release 1.2.
diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -265,7 +265,7 @@
 
 @hand(model.Config(), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
       a0=-2048, b0=-2048, c0=3670015, a1=2048, b1=0, c1=262144, a2=0, b2=2048, c2=262144,
-      cx0=0, cx1=7, cy0=0, cy1=7, back_facing=0, nonfinite=0,
+      cx0=0, cx1=7, cy0=0, cy1=7, negated=0, nonfinite=0, back_facing=0,
       z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
 def right_triangle():
     """X = (0, 2048, 0), Y = (0, 0, 2048), area2 = 2048 * 2048 = 2^22.
@@ -283,7 +283,7 @@
 
 @hand(model.Config(cull_mode=0), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
       a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
-      cx0=0, cx1=7, cy0=0, cy1=7, back_facing=1, nonfinite=0,
+      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=1,
       z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
 def right_triangle_swapped():
     """Vertices 1 and 2 swapped, area2 = 0 * 0 - 2048 * 2048 = -2^22, kept by cull mode 0.
@@ -297,7 +297,7 @@
 @hand(model.Config(offset_scale=0x40000000, offset_bias=0x3A800000),
       [(2, 2, 0.25), (6, 2, 0.5), (4, 5, 1.0)], model.RESULT,
       a0=-768, b0=-512, c0=622591, a1=768, b1=-512, c1=32768, a2=0, b2=1024, c2=131072,
-      cx0=2, cx1=5, cy0=2, cy1=4, back_facing=0, nonfinite=0,
+      cx0=2, cx1=5, cy0=2, cy1=4, negated=0, nonfinite=0, back_facing=0,
       z=0x3F4D9554, dzdx=0x3D7FFFFF, dzdy=0x3E555554, tag=0x1234)
 def horizontal_top_edge():
     """X = (512, 1536, 1024), Y = (512, 512, 1280), area2 = 1024 * 768 = 786432.
@@ -319,7 +319,7 @@
 @hand(model.Config(scissor_x=0x00050002, scissor_y=0x00031000),
       [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
       a0=-2048, b0=-2048, c0=2621439, a1=2048, b1=0, c1=1310720, a2=0, b2=2048, c2=262144,
-      cx0=2, cx1=5, cy0=0, cy1=3, back_facing=0, nonfinite=0,
+      cx0=2, cx1=5, cy0=0, cy1=3, negated=0, nonfinite=0, back_facing=0,
       z=0x3F100000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
 def scissor_clipped():
     """The right triangle with the scissor x in [2, 5] and y in [-4096, 3].
@@ -334,7 +334,7 @@
       model.RESULT,
       a0=-4096, b0=-1048575, c0=8455188607, a1=4096, b1=-1048576, c1=-133693440,
       a2=0, b2=2097151, c2=268435328,
-      cx0=-4096, cx1=4095, cy0=0, cy1=15, back_facing=0, nonfinite=0,
+      cx0=-4096, cx1=4095, cy0=0, cy1=15, negated=0, nonfinite=0, back_facing=0,
       z=0x3F000000, dzdx=0x00000000, dzdy=0x00000000, tag=0x1234)
 def guard_band_inside():
     """x0 = -4096 - 1/512 is -1048576.5 units, a tie to even at -2^20, inside.
@@ -363,6 +363,39 @@
     """area2 = -2^22 under the reset cull mode 1 is culled as back-facing."""
 
 
+@hand(model.Config(cull_mode=4), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.RESULT,
+      a0=-2048, b0=-2048, c0=3670015, a1=2048, b1=0, c1=262144, a2=0, b2=2048, c2=262144,
+      cx0=0, cx1=7, cy0=0, cy1=7, negated=0, nonfinite=0, back_facing=1,
+      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
+def right_triangle_front_select():
+    """area2 = 2^22 with cull mode bit 2 set is back-facing but not culled. Bit 234 is set,
+    while bit 232 and every other field stay those of the right triangle."""
+
+
+@hand(model.Config(cull_mode=5), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.RESULT,
+      a0=-2048, b0=-2048, c0=3670015, a1=0, b1=2048, c1=262144, a2=2048, b2=0, c2=262144,
+      cx0=0, cx1=7, cy0=0, cy1=7, negated=1, nonfinite=0, back_facing=0,
+      z=0x3F000000, dzdx=0x3CFFFFFC, dzdy=0xBCFFFFFC, tag=0x1234)
+def right_triangle_swapped_front_select():
+    """area2 = -2^22 with bit 2 set is front-facing and survives the back-face cull of bit 0.
+    The edges are still negated (bit 232), and bit 234 is clear."""
+
+
+@hand(model.Config(cull_mode=5), [(0, 0, 0.5), (8, 0, 0.75), (0, 8, 0.25)], model.FACE_CULL)
+def right_triangle_front_select_culled():
+    """area2 = 2^22 with bit 2 set is back-facing, so bit 0 culls it."""
+
+
+@hand(model.Config(cull_mode=6), [(0, 0, 0.5), (0, 8, 0.25), (8, 0, 0.75)], model.FACE_CULL)
+def right_triangle_swapped_front_culled():
+    """area2 = -2^22 with bit 2 set is front-facing, so bit 1 culls it."""
+
+
+@hand(model.Config(cull_mode=7), [(1, 1, 0.5), (3, 3, 0.5), (5, 5, 0.5)], model.ZERO_AREA)
+def collinear_every_face_culled():
+    """area2 = 0 is a zero-area cull before any face cull is looked at."""
+
+
 @hand(model.Config(), [(1, 1, 0.5), (3, 3, 0.5), (5, 5, 0.5)], model.ZERO_AREA)
 def collinear():
     """dx1 = dy1 = 512, dx2 = dy2 = 1024, area2 = 512 * 1024 - 1024 * 512 = 0."""
@@ -385,7 +418,7 @@
             for field, value in fields.items():
                 if unpacked[field] != value:
                     problems.append(f"{field} {unpacked[field]:#x} not {value:#x}")
-            spare0 = setup.beats[0] >> 234
+            spare0 = setup.beats[0] >> 235
             spare1 = setup.beats[1] >> 218
             if spare0 or spare1:
                 problems.append("reserved bits set")
@@ -394,6 +427,46 @@
         report(f"hand triangle {name}", not problems, ", ".join(problems))
 
 
+# cull mode
+
+def check_cull_modes():
+    problems = []
+    for mode in range(8):
+        for area2 in (-(1 << 43), -1, 1, (1 << 43) - 1):
+            back = (area2 < 0) != bool(mode & 4)
+            culled = (mode & 1 and back) or (mode & 2 and not back)
+            want = model.FACE_CULL if culled else model.RESULT
+            got = model.cull_outcome(area2, mode, False)
+            if got != want:
+                problems.append(f"mode {mode} area2 {area2}: {model.OUTCOME_NAMES[got]}")
+        if model.cull_outcome(0, mode, False) != model.ZERO_AREA:
+            problems.append(f"mode {mode} area2 0")
+    report("face cull under every cull mode, bit 2 swapping the faces", not problems, "; ".join(problems))
+
+    config = model.Config(cull_mode=0xFFFFFFFF)
+    report("cull mode keeps bits 2:0", config.cull_mode == 7 and config.register_words()[2] == 7)
+
+    # bit 234 follows bit 232 while bit 2 is clear, and every other bit is unchanged by bit 2
+    generator = random.Random(7)
+    problems = []
+    checked = 0
+    while checked < 2000:
+        vertices = [(generator.uniform(-100, 100), generator.uniform(-100, 100), generator.random())
+                    for _ in range(3)]
+        plain = model.setup_triangle(triangle(vertices), model.Config(cull_mode=0))
+        swapped = model.setup_triangle(triangle(vertices), model.Config(cull_mode=4))
+        if plain.outcome != model.RESULT:
+            continue
+        checked += 1
+        beat0 = plain.beats[0]
+        if (beat0 >> 234) & 1 != (beat0 >> 232) & 1:
+            problems.append(f"bit 234 differs from bit 232 with bit 2 clear: {vertices}")
+        if swapped.beats != (beat0 ^ (1 << 234), plain.beats[1]):
+            problems.append(f"bit 2 changes more than bit 234: {vertices}")
+    report("bit 234 is bit 232 xor cull mode bit 2, the rest of the result unchanged",
+           not problems, "; ".join(problems[:3]))
+
+
 # coverage of a triangle fan
 
 def covered(setup, x, y):
@@ -599,6 +672,18 @@
     read = {address: counters.read(address) for address in expected}
     report("counters count each outcome and wrap at 32 bits",
            read == expected and outcomes == [case[1] for case in cases], str(read))
+
+    # with bit 2 set the other orientation is counted as a face cull
+    selected = model.Counters()
+    config = model.Config(cull_mode=5)
+    outcomes = []
+    for vertices, outcome in cases[:2]:
+        setup = model.setup_triangle(triangle(vertices), config)
+        outcomes.append(setup.outcome)
+        selected.launch(setup)
+    report("CULL_FACE counts the face cull under bit 2",
+           outcomes == [model.FACE_CULL, model.RESULT] and selected.read(0x13) == 1
+           and selected.read(0x16) == 0, str(outcomes))
     counters.clear()
     report("counter clear", all(counters.read(address) == 0 for address in expected))
 
@@ -609,6 +694,7 @@
     check_random_arithmetic()
     check_special_cases()
     check_hand_triangles()
+    check_cull_modes()
     check_fan_coverage()
     check_schedule()
     check_counters()
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -485,11 +485,68 @@
     return [case_a, case_b]
 
 
+def front_face_select():
+    backface = Case("backface_select", 11, model.Config(cull_mode=4, offset_scale=0x3F000000,
+                                                       offset_bias=power_of_two(-12), offset_clamp=0x3C800000))
+    generator = backface.generator
+    while len(backface.lines) < 300:
+        result_triangle(backface, -2000, 2000, -2000, 2000, front=generator.random() < 0.5)
+
+    # with bit 2 set, area2 < 0 is the front face that bit 1 culls
+    frontcull = Case("frontcull_select", 12, model.Config(cull_mode=6))
+    generator = frontcull.generator
+    while len(frontcull.lines) < 200:
+        negative = generator.random() < 0.5
+        wanted = (model.FACE_CULL,) if negative else (model.RESULT,)
+        result_triangle(frontcull, -1000, 1000, -1000, 1000, wanted=wanted, front=not negative)
+    return [backface, frontcull]
+
+
+def cfgselect():
+    settings = dict(scissor_x=model.Config.scissor_word(0, 511), scissor_y=model.Config.scissor_word(0, 511),
+                    offset_scale=0xC0000000, offset_bias=0, offset_clamp=power_of_two(-7, 1))
+    case_a = Case("cfgselect_a", 13, model.Config(cull_mode=1, **settings))
+    case_b = Case("cfgselect_b", 14, model.Config(cull_mode=5, **settings))
+    generator = case_a.generator
+    while len(case_a.lines) < 400:
+        size = random_size(generator, -1, 7)
+        vertices = random_triangle(generator, generator.randint(0, 512) * PIXEL,
+                                   generator.randint(0, 512) * PIXEL, size, random_depth(generator))
+        area = model.doubled_area(*snapped(vertices))
+        if area == 0:
+            continue
+        if (area > 0) != (generator.random() < 0.5):
+            vertices = swap_winding(vertices)
+        tags = [(13 << 24) | len(case_a.lines), generator.getrandbits(32), generator.getrandbits(32)]
+        case_a.add(vertices, tags)
+        case_b.add(vertices, tags)
+    return [case_a, case_b]
+
+
+def select_reset():
+    config = model.Config(scissor_x=model.Config.scissor_word(0, 1919),
+                          scissor_y=model.Config.scissor_word(0, 1079),
+                          cull_mode=5, offset_scale=0x3F800000,
+                          offset_bias=power_of_two(-16), offset_clamp=0x3C23D70A)
+    case = Case("select_reset_a", 15, config)
+    generator = case.generator
+    while len(case.lines) < 200:
+        result_triangle(case, 0, 1920, 0, 1080, wanted=(model.RESULT, model.FACE_CULL),
+                        front=generator.random() < 0.5)
+
+    # the same triangles under the register reset values, where bit 2 is clear
+    reset = Case("select_reset_b", 16, model.Config())
+    for vertices, tags in case.inputs:
+        reset.add(vertices, tags)
+    return [case, reset]
+
+
 def main():
     default = Path(__file__).resolve().parent.parent / "tests" / "cases"
     folder = Path(sys.argv[1]) if len(sys.argv) > 1 else default
     folder.mkdir(parents=True, exist_ok=True)
-    for build in (workload, mixed, orientation_cases, band, scissor, fpspecial, cfgchange):
+    for build in (workload, mixed, orientation_cases, band, scissor, fpspecial, cfgchange,
+                  front_face_select, cfgselect, select_reset):
         for case in build():
             case.write(folder)
             summary = ", ".join(f"{count} {name}" for name, count in sorted(case.outcomes.items()))
diff -ruN a/model/tsu_model.py b/model/tsu_model.py
--- a/model/tsu_model.py
+++ b/model/tsu_model.py
@@ -267,7 +267,7 @@
     REGISTER_MASKS = {
         "scissor_x": 0x1FFF1FFF,
         "scissor_y": 0x1FFF1FFF,
-        "cull_mode": 0x3,
+        "cull_mode": 0x7,
         "offset_scale": 0xFFFFFFFF,
         "offset_bias": 0xFFFFFFFF,
         "offset_clamp": 0xFFFFFFFF,
@@ -348,10 +348,16 @@
     return dx1 * dy2 - dx2 * dy1
 
 
+def back_facing(area2, cull_mode):
+    """Facing of a triangle of nonzero area, with bit 2 selecting area2 < 0 as the front face."""
+    return (area2 < 0) != bool(cull_mode & 4)
+
+
 def cull_outcome(area2, cull_mode, empty):
     if area2 == 0:
         return ZERO_AREA
-    if (area2 < 0 and cull_mode & 1) or (area2 > 0 and cull_mode & 2):
+    back = back_facing(area2, cull_mode)
+    if (back and cull_mode & 1) or (not back and cull_mode & 2):
         return FACE_CULL
     if empty:
         return EMPTY_BOX
@@ -419,7 +425,7 @@
     ("a0", 0, 22), ("b0", 22, 22), ("c0", 44, 46),
     ("a1", 90, 22), ("b1", 112, 22), ("c1", 134, 46),
     ("cx0", 180, 13), ("cx1", 193, 13), ("cy0", 206, 13), ("cy1", 219, 13),
-    ("back_facing", 232, 1), ("nonfinite", 233, 1),
+    ("negated", 232, 1), ("nonfinite", 233, 1), ("back_facing", 234, 1),
 )
 
 BEAT1_FIELDS = (
@@ -510,7 +516,8 @@
 
     fields = {
         "cx0": box[0], "cx1": box[1], "cy0": box[2], "cy1": box[3],
-        "back_facing": int(area2 < 0), "nonfinite": int(nonfinite),
+        "negated": int(area2 < 0), "nonfinite": int(nonfinite),
+        "back_facing": int(back_facing(area2, config.cull_mode)),
         "z": z, "dzdx": dzdx, "dzdy": dzdy, "tag": tag,
     }
     for index, (a, b, c) in enumerate(edges):
