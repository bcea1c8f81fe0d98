diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6c481f8..636f42b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -972,8 +972,63 @@ def reset_edges(frames_per_fetch):
     return case
 
 
+def constant_gaussian(constant, precision=0):
+    return model.Gaussian([0] * 39, [precision] + [0] * 38, constant)
+
+
+def rounding(frames_per_fetch):
+    case = Case("rounding", frames_per_fetch, 21, junk=False, watchdog_cycles=40000)
+    rng = case.rng
+    segment = case.segment()
+
+    # steps of +41 and -81 in turn, and -1441 after the last entry, so that r = 16 always splits the two rules
+    table = [2000 - 20 * i + (61 if i % 2 else 0) for i in range(32)]
+
+    # Feature 0 of frame k is k and the second component weighs it by 1, so that component scores
+    # k * k lower and one state meets four neighbouring offsets.
+    segment.frame_set([[[k] + [0] * 39 for k in range(frames_per_fetch)]])
+
+    def pairs(index_shift):
+        step = 1 << index_shift
+        states = []
+        for i in range(32):
+            high = -9000 + 900 * i
+            states.append((high, high - step * (32 * i + 16)))
+            states.append((high - step * (32 * i + 16), high))
+            if i % 8 == 3:
+                states.append((high, high - step * 32 * i))
+        return states
+
+    # limit at 32767: interval 0 at r = 16 adds 2020 rounded down and 2021 to nearest
+    limit = [(30746, 30730), (30747, 30731), (30731, 30747), (32767, 32751), (32000, 31990), (32767, 32767)]
+    # far apart, the last interval, and both scores at the bottom
+    edges = [(0, -1024), (0, -1023), (-1008, 0), (-32700, -32716), (-32768, -32768), (-32768, -31000)]
+
+    blocks = [(0, pairs(0)[:40] + limit), (0, pairs(0)[40:] + edges), (3, pairs(3)[:48]), (3, pairs(3)[48:])]
+    segment.packet(case.table(table))
+    number = 0
+    for index_shift, states in blocks:
+        number += 1
+        segment.packet(case.scaling(0, index_shift))
+        segment.packet(case.layout(2, len(states)))
+        gaussians = []
+        for first, second in states:
+            gaussians += [constant_gaussian(first), constant_gaussian(second, 1)]
+        segment.packet(case.parameter_set(number, gaussians))
+        all_slots(case, segment, number, len(states), RELEASE_WORKING)
+
+    # 31 merges a state, with scores spread over the first intervals
+    number += 1
+    segment.packet(case.scaling(0, 0))
+    segment.packet(case.layout(32, 3))
+    gaussians = [constant_gaussian(rng.randint(-300, 300), rng.randrange(4)) for _ in range(96)]
+    segment.packet(case.parameter_set(number, gaussians))
+    all_slots(case, segment, number, 3, RELEASE_WORKING | RELEASE_FRAMES)
+    return case
+
+
 CASES = [workload, workload_small, configuration, malformed, stall, reset_fabric, reset_core,
-         reset_both, reset_random, reset_edges]
+         reset_both, reset_random, reset_edges, rounding]
 
 
 def main():
diff --git a/model/gmm_model.py b/model/gmm_model.py
index 3aef441..c41f337 100644
--- a/model/gmm_model.py
+++ b/model/gmm_model.py
@@ -202,7 +202,7 @@ def log_add(a, b, table, index_shift):
         r = w & 31
         t0 = table[i]
         t1 = table[i + 1] if i < TABLE_ENTRIES - 1 else 0
-        c = t0 + ((t1 - t0) * r) // 32
+        c = t0 + ((t1 - t0) * r + 16) // 32
     return min(h + c, 32767)
 
 
diff --git a/rtl/gmm_logadd.sv b/rtl/gmm_logadd.sv
index 2e27dcf..66cc373 100644
--- a/rtl/gmm_logadd.sv
+++ b/rtl/gmm_logadd.sv
@@ -165,9 +165,9 @@ module gmm_logadd (
     maximum_4 <= maximum_3;
   end
 
-  // final add, (32 h + 32 t0 + r (t1 - t0)) >> 5 limited to 32767
+  // final add, (32 h + 32 t0 + r (t1 - t0) + 16) >> 5 limited to 32767
   always_comb begin
-    maximum_scaled = {{2{maximum_4[15]}}, maximum_4, 5'd0};
+    maximum_scaled = {{2{maximum_4[15]}}, maximum_4, 5'd16};
     interpolation_sum_wide = 23'({interpolation_sum, 4'd0});
     interpolation_carry_wide = 23'({interpolation_carry, 4'd0});
     total_sum = maximum_scaled ^ interpolation_sum_wide ^ interpolation_carry_wide;
diff --git a/tb/README.rst b/tb/README.rst
index 87b3a4a..e42c065 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,6 +10,8 @@ with the reference model's. The stimulus and the expected words are read from
 files, and only the bank-read check (below) reads inside the design.
 
 A run is chosen by ``+test=NAME`` and its random timing by ``+seed=N``.
+``+cases=DIR`` reads the cases from ``DIR/fN/RUN`` instead, which sign-off
+of the metal-only ECO uses to reach the patched copy's cases.
 ``+period_ns`` sets the core clock period (0.943 by default). The fabric clock
 runs at 1.25 ns with a phase drawn from the seed. ``tb/runs.txt`` lists the
 runs, ``tb/gmm_slice_tb.f`` the files in compile order, and
@@ -131,3 +133,9 @@ Runs
    * - ``reset_edges``
      - each reset and both at eight offsets across a period of the clock it
        is timed from, with beats open on every link
+   * - ``rounding``
+     - merges of two components whose correction rounds differently down and
+       to nearest, at ``r`` of 16 in every table interval, with the step to
+       the next entry positive and negative, at index shifts 0 and 3, far
+       apart, at the limit of 32767 and at -32768, then three states of 32
+       mixtures
diff --git a/tb/gmm_slice_tb.sv b/tb/gmm_slice_tb.sv
index 1c42aec..21e615f 100644
--- a/tb/gmm_slice_tb.sv
+++ b/tb/gmm_slice_tb.sv
@@ -89,6 +89,7 @@ module gmm_slice_tb;
   logic [159:0] evt_mem [EVT_DEPTH];
 
   string test_name = "workload";
+  string cases_folder = "tests/cases";
   int seed = 1;
   real core_period_ns = 0.943;
   longint core_period_ps = 0;
@@ -864,6 +865,7 @@ module gmm_slice_tb;
     core_rst_n = 1'b0;
     fab_rst_n = 1'b0;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period_ns));
     core_period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
@@ -876,7 +878,7 @@ module gmm_slice_tb;
     event_random = step(32'hD3A2646C ^ (seed << 15));
     fab_phase_ps = 100 + longint'(step(32'h1234567 ^ seed)) % 1000;
 
-    folder = $sformatf("tests/cases/f%0d/%s", F, test_name);
+    folder = $sformatf("%s/f%0d/%s", cases_folder, F, test_name);
     for (int i = 0; i < META_DEPTH; i++) begin
       meta_mem[i] = '0;
     end
diff --git a/tb/runs.txt b/tb/runs.txt
index da0ef23..5183e44 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -9,3 +9,4 @@
 +test=reset_both +seed=3
 +test=reset_random +seed=4
 +test=reset_edges
++test=rounding
diff --git a/tb/unit/datapath/datapath_model.sv b/tb/unit/datapath/datapath_model.sv
index 24135df..59af4d6 100644
--- a/tb/unit/datapath/datapath_model.sv
+++ b/tb/unit/datapath/datapath_model.sv
@@ -60,7 +60,7 @@ package datapath_model;
       r = w & 31;
       t0 = int'(table_entries[i]);
       t1 = (i < 31) ? int'(table_entries[i+1]) : 0;
-      c = t0 + (((t1 - t0) * r) >>> 5);
+      c = t0 + (((t1 - t0) * r + 16) >>> 5);
     end
     return (h + c > 32767) ? 32767 : h + c;
   endfunction
