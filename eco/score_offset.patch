diff --git a/model/gen_cases.py b/model/gen_cases.py
index 636f42b..978ee11 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -200,10 +200,19 @@ class Case:
         free = (0xC0 << 32) | (0xFFFF << 48)
         return [self.header(model.PACKET_LAYOUT, length, fields, free)] + self.filler(length)
 
-    def scaling(self, distance_shift, index_shift, length=0):
+    def scaling(self, distance_shift, index_shift, length=0, offset=None):
         fields = ((distance_shift & 0x1F) << 32) | ((index_shift & 0xF) << 40)
         free = (0xE0 << 32) | (0xFFFFF << 44)
-        return [self.header(model.PACKET_SCALING, length, fields, free)] + self.filler(length)
+        header = self.header(model.PACKET_SCALING, length, fields, free)
+
+        # A random offset keeps within 4,096 of zero, so that few scored words reach a limit and an
+        # unscored word still stands out. It takes the bits already drawn, so the rest of the case
+        # stays as it was.
+        if offset is None:
+            drawn = (header >> 48) & 0x1FFF
+            offset = drawn - 0x2000 if drawn & 0x1000 else drawn
+        header = (header & ~(0xFFFF << 48)) | ((offset & 0xFFFF) << 48)
+        return [header] + self.filler(length)
 
     def table(self, entries, length=2):
         beats = [self.header(model.PACKET_TABLE, length, 0, 0xFFFFFFFF << 32)]
@@ -640,9 +649,108 @@ def configuration(frames_per_fetch):
     segment.request(case.release(RELEASE_FRAMES))
     segment.frame_set(random_groups(rng, 1, frames_per_fetch, centre, 50))
     all_slots(case, segment, 24, 10, RELEASE_WORKING | RELEASE_FRAMES, first_slot=5)
+
+    # score offsets
+    offset_rails(case, segment)
+    offset_order(case, segment, centre)
+    offset_idle(case, segment, centre)
+    offset_reset(case, segment, centre)
     return case
 
 
+# every slot of a set, three unscored states under its offset, then the last slot with the flags
+def score_all(case, segment, number, count, flags, delayed=0):
+    for slot in range(count - 1):
+        segment.request(case.request(slot, number), delay=delayed if slot == count // 2 else 0)
+    for slot, other in ((count, number), (200, number), (0, number ^ 0x80)):
+        segment.request(case.request(slot, other))
+    segment.request(case.request(count - 1, number, flags))
+
+
+def offset_rails(case, segment):
+    # one mixture of constant components, with frame k lower by k * k, and a slot past the set
+    rails = [(1000, [32767, 31768, 31767, 31700, 0, -32768, -32000]),
+             (32767, [-32768, -1, 0, 1, 32767, -16000]),
+             (-1000, [-32768, -31767, -31768, -31700, 0, 32767, 32000]),
+             (-32768, [32767, 1, 0, -1, -32768, 16000])]
+    segment.barrier()
+    segment.packet(case.table(smooth_table(1400, 5.0)))
+    segment.frame_set([[[k] + [0] * 39 for k in range(case.frames_per_fetch)]])
+    for number, (offset, constants) in enumerate(rails, 60):
+        segment.packet(case.scaling(0, 2, offset=offset))
+        segment.packet(case.layout(1, len(constants) + 1))
+        segment.packet(case.parameter_set(number, [constant_gaussian(k, 1) for k in constants]))
+        flags = RELEASE_WORKING | (RELEASE_FRAMES if number == 63 else 0)
+        score_all(case, segment, number, len(constants), flags)
+
+
+def offset_order(case, segment, centre):
+    # Offsets change between headers and behind a header that waits for its working set. The second
+    # half of each set's requests waits 1,500 cycles, by which the later scaling packets are parsed.
+    rng = case.rng
+    segment.barrier()
+    segment.packet(case.table(smooth_table(1400, 5.0)))
+    segment.packet(case.layout(4, 10))
+    settings = ((10, 2, 701), (10, 2, -900), (11, 3, 1500), (11, 3, -2000))
+    for number, (distance_shift, index_shift, offset) in enumerate(settings, 64):
+        segment.packet(case.scaling(distance_shift, index_shift, offset=offset))
+        segment.packet(case.parameter_set(number, random_gaussians(rng, 40, "near", centre)))
+    segment.frame_set(random_groups(rng, 2, case.frames_per_fetch, centre, 50))
+    for number in range(64, 68):
+        flags = RELEASE_WORKING | (RELEASE_FRAMES if number == 67 else 0)
+        score_all(case, segment, number, 10, flags, delayed=1500)
+
+
+def offset_idle(case, segment, centre):
+    # one-beat scaling packets alone in an empty FIFO, each followed by a set
+    rng = case.rng
+    segment.barrier(("prm",))
+    segment.packet(case.table(smooth_table(1400, 5.0)))
+    segment.packet(case.layout(4, 10))
+    segment.packet(case.scaling(9, 1, offset=-1800), delay=300)
+    segment.packet(case.parameter_set(68, random_gaussians(rng, 40, "near", centre)), delay=300)
+    segment.packet(case.scaling(12, 2, offset=2100), delay=300)
+    segment.packet(case.layout(2, 20), delay=300)
+    segment.packet(case.parameter_set(69, random_gaussians(rng, 40, "near", centre)), delay=300)
+    segment.frame_set(random_groups(rng, 3, case.frames_per_fetch, centre, 50))
+    score_all(case, segment, 68, 10, RELEASE_WORKING)
+    score_all(case, segment, 69, 20, RELEASE_WORKING | RELEASE_FRAMES)
+
+
+def offset_reset(case, segment, centre):
+    # a scaling packet that no set follows, then an idle core reset
+    rng = case.rng
+    segment.barrier(("prm",))
+    segment.packet(case.scaling(10, 2, offset=3333))
+    case.event(CORE_RESET, AT_SEGMENT_END, len(case.segments) - 1, 0, 5000)
+
+    # the first sets after a reset take the offset loaded since, 0 here
+    segment = case.segment()
+    segment.packet(case.table(smooth_table(1400, 5.0)))
+    segment.packet(case.scaling(10, 2, offset=0))
+    segment.packet(case.layout(2, 10))
+    segment.packet(case.parameter_set(1, random_gaussians(rng, 20, "near", centre)))
+    segment.frame_set(random_groups(rng, 2, case.frames_per_fetch, centre, 50))
+    score_all(case, segment, 1, 10, RELEASE_WORKING)
+    segment.barrier(("prm",))
+    segment.packet(case.scaling(10, 2, offset=1111))
+    second = segment.packet(case.parameter_set(2, random_gaussians(rng, 20, "near", centre)))
+    score_all(case, segment, 2, 10, RELEASE_WORKING | RELEASE_FRAMES)
+    case.event(BOTH_RESETS, AT_PARAMETER_BEAT, len(case.segments) - 1, second + 5, 300)
+
+    # and a non-zero offset after both resets, with the set numbers used again
+    segment = case.segment()
+    segment.packet(case.table(smooth_table(1400, 5.0)))
+    segment.packet(case.scaling(11, 2, offset=-2222))
+    segment.packet(case.layout(2, 10))
+    segment.packet(case.parameter_set(1, random_gaussians(rng, 20, "near", centre)))
+    segment.packet(case.scaling(9, 1, offset=2345))
+    segment.packet(case.parameter_set(2, random_gaussians(rng, 20, "near", centre)))
+    segment.frame_set(random_groups(rng, 2, case.frames_per_fetch, centre, 50))
+    score_all(case, segment, 1, 10, RELEASE_WORKING)
+    score_all(case, segment, 2, 10, RELEASE_WORKING | RELEASE_FRAMES)
+
+
 def malformed(frames_per_fetch):
     case = Case("malformed", frames_per_fetch, 14, watchdog_cycles=40000)
     rng = case.rng
diff --git a/model/gmm_model.py b/model/gmm_model.py
index c41f337..d27984a 100644
--- a/model/gmm_model.py
+++ b/model/gmm_model.py
@@ -54,6 +54,7 @@ class ParameterSet:
     distance_shift: int
     index_shift: int
     table: list
+    score_offset: int = 0
 
 
 @dataclass
@@ -132,7 +133,7 @@ def parse_parameters(beats):
                 config.layout = (mixtures, slots)
         elif kind == PACKET_SCALING:
             if length == 0:
-                config.scaling = ((header >> 32) & 0x1F, (header >> 40) & 0xF)
+                config.scaling = ((header >> 32) & 0x1F, (header >> 40) & 0xF, signed16(header >> 48))
         elif kind == PACKET_TABLE:
             if length == 2:
                 table = []
@@ -153,9 +154,9 @@ def parse_parameters(beats):
                 continue
             last_number = number
             mixtures, slots = config.layout
-            distance_shift, index_shift = config.scaling
+            distance_shift, index_shift, score_offset = config.scaling
             loaded.append(ParameterSet(number, decode_gaussians(payload, count), mixtures, slots,
-                                       distance_shift, index_shift, list(config.table)))
+                                       distance_shift, index_shift, list(config.table), score_offset))
     return loaded
 
 
@@ -258,7 +259,8 @@ def execute(requests, parameter_sets, frame_sets, frames_per_fetch):
             result.groups = len(groups)
             for group_index, group in enumerate(groups):
                 if scored:
-                    values = [state_score(current, slot, features) for features in group]
+                    values = [sat16(state_score(current, slot, features) + current.score_offset)
+                              for features in group]
                 else:
                     values = [KILL_SCORE] * frames_per_fetch
                 word = pack_word(values)
diff --git a/rtl/gmm_loader.sv b/rtl/gmm_loader.sv
index d1a7026..461bbe3 100644
--- a/rtl/gmm_loader.sv
+++ b/rtl/gmm_loader.sv
@@ -24,6 +24,7 @@ module gmm_loader (
   output logic [1:0][7:0]         set_number,
   output logic [1:0][4:0]         distance_shift,
   output logic [1:0][3:0]         index_shift,
+  output logic [1:0][15:0]        score_offset,
   output logic [1:0][31:0][15:0]  table_entries
 );
 
@@ -97,6 +98,7 @@ module gmm_loader (
     .set_number(set_number),
     .distance_shift(distance_shift),
     .index_shift(index_shift),
+    .score_offset(score_offset),
     .table_entries(table_entries)
   );
 
diff --git a/rtl/gmm_logadd.sv b/rtl/gmm_logadd.sv
index 66cc373..44ad747 100644
--- a/rtl/gmm_logadd.sv
+++ b/rtl/gmm_logadd.sv
@@ -9,6 +9,7 @@ module gmm_logadd (
   input  logic                   in_kill,
   input  logic [15:0]            in_score,
   input  logic [1:0][3:0]        index_shift,
+  input  logic [1:0][15:0]       score_offset,
   input  logic [1:0][31:0][15:0] table_entries,
   output logic                   out_valid,
   output logic [15:0]            out_score
@@ -17,7 +18,7 @@ module gmm_logadd (
   logic [4:1]            valid;
   logic [4:1]            first;
   logic [4:1]            last;
-  logic [2:1]            set;
+  logic [4:1]            set;
   logic [4:1]            kill;
   logic                  state_killed;
   logic                  state_killed_next;
@@ -56,6 +57,11 @@ module gmm_logadd (
   logic                  overflow;
   logic [15:0]           merged;
   logic [15:0]           running;
+  logic                  word_scored;
+  logic                  word_set;
+  logic [15:0]           offset;
+  logic [16:0]           offset_sum;
+  logic [15:0]           offset_score;
 
   always_comb begin
     stage_load = {valid[4:1], in_valid};
@@ -75,7 +81,7 @@ module gmm_logadd (
       valid <= stage_load[4:1];
       first <= {first[3:1], in_first};
       last <= {last[3:1], in_last};
-      set <= {set[1], in_set};
+      set <= {set[3:1], in_set};
       kill <= {kill[3:1], in_kill};
       if (valid[4]) begin
         state_killed <= state_killed_next;
@@ -178,13 +184,23 @@ module gmm_logadd (
     state_killed_next = kill[4] | (state_killed & !first[4]);
   end
 
-  // a killed state reads -32768
+  // a killed state reads -32768 and takes no offset
   always_ff @(posedge stage_clk[5]) begin
     running <= (last[4] & state_killed_next) ? 16'h8000 : merged;
+    word_scored <= !(last[4] & state_killed_next);
+    word_set <= set[4];
   end
 
+  // score offset of the word's set, limited to the 16-bit range
   always_comb begin
-    out_score = running;
+    offset = score_offset[word_set];
+    offset_sum = {running[15], running} + {offset[15], offset};
+    if (offset_sum[16] != offset_sum[15]) begin
+      offset_score = offset_sum[16] ? 16'h8000 : 16'h7fff;
+    end else begin
+      offset_score = offset_sum[15:0];
+    end
+    out_score = word_scored ? offset_score : running;
   end
 
 endmodule
diff --git a/rtl/gmm_prm_parser.sv b/rtl/gmm_prm_parser.sv
index 0507a81..bea58b7 100644
--- a/rtl/gmm_prm_parser.sv
+++ b/rtl/gmm_prm_parser.sv
@@ -21,6 +21,7 @@ module gmm_prm_parser (
   output logic [1:0][7:0]         set_number,
   output logic [1:0][4:0]         distance_shift,
   output logic [1:0][3:0]         index_shift,
+  output logic [1:0][15:0]        score_offset,
   output logic [1:0][31:0][15:0]  table_entries
 );
 
@@ -104,6 +105,7 @@ module gmm_prm_parser (
   logic [7:0]        stream_slots;
   logic [4:0]        stream_distance_shift;
   logic [3:0]        stream_index_shift;
+  logic [15:0]       stream_score_offset;
   logic [31:0][15:0] stream_table;
   logic              have_layout;
   logic              have_scaling;
@@ -168,6 +170,7 @@ module gmm_prm_parser (
       stream_slots <= 8'd0;
       stream_distance_shift <= 5'd0;
       stream_index_shift <= 4'd0;
+      stream_score_offset <= 16'd0;
       loaded <= 2'b00;
       taken <= 2'b00;
       fill_set <= 1'b0;
@@ -184,6 +187,7 @@ module gmm_prm_parser (
       if (header && hold_scaling_ok) begin
         stream_distance_shift <= hold_data[36:32];
         stream_index_shift <= hold_data[43:40];
+        stream_score_offset <= hold_data[63:48];
         have_scaling <= 1'b1;
       end
 
@@ -272,6 +276,7 @@ module gmm_prm_parser (
     logic [7:0]        copy_number;
     logic [4:0]        copy_distance_shift;
     logic [3:0]        copy_index_shift;
+    logic [15:0]       copy_score_offset;
     logic [31:0][15:0] copy_table;
 
     always_ff @(posedge copy_clk) begin
@@ -281,6 +286,7 @@ module gmm_prm_parser (
       copy_number <= hold_data[47:40];
       copy_distance_shift <= stream_distance_shift;
       copy_index_shift <= stream_index_shift;
+      copy_score_offset <= stream_score_offset;
       copy_table <= stream_table;
     end
 
@@ -290,6 +296,7 @@ module gmm_prm_parser (
     assign set_number[s] = copy_number;
     assign distance_shift[s] = copy_distance_shift;
     assign index_shift[s] = copy_index_shift;
+    assign score_offset[s] = copy_score_offset;
     assign table_entries[s] = copy_table;
   end
 
diff --git a/rtl/gmm_slice.sv b/rtl/gmm_slice.sv
index f9b532e..43321fe 100644
--- a/rtl/gmm_slice.sv
+++ b/rtl/gmm_slice.sv
@@ -81,6 +81,7 @@ module gmm_slice (
   logic [1:0][7:0]        set_number;
   logic [1:0][4:0]        distance_shift;
   logic [1:0][3:0]        index_shift;
+  logic [1:0][15:0]       score_offset;
   logic [1:0][31:0][15:0] table_entries;
 
   gmm_loader u_loader (
@@ -109,6 +110,7 @@ module gmm_slice (
     .set_number(set_number),
     .distance_shift(distance_shift),
     .index_shift(index_shift),
+    .score_offset(score_offset),
     .table_entries(table_entries)
   );
 
@@ -308,6 +310,7 @@ module gmm_slice (
       .in_kill(gaussian_kill),
       .in_score(gaussian_score[f]),
       .index_shift(index_shift),
+      .score_offset(score_offset),
       .table_entries(table_entries),
       .out_valid(merged_valid[f]),
       .out_score(merged_score[f])
diff --git a/tb/README.rst b/tb/README.rst
index e42c065..61da902 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -9,6 +9,12 @@ with the reference model's. The stimulus and the expected words are read from
 ``model/gen_cases.py`` writes from ``model/gmm_model.py``. The bench writes no
 files, and only the bank-read check (below) reads inside the design.
 
+Most cases fill the header bits that a packet ignores with random values.
+The score offset of their scaling packets is drawn within 4,096 of zero, so
+that few scored words reach a limit and an unscored word still reads -32768.
+``workload``, ``workload_small``, ``reset_edges`` and ``rounding`` have no
+random fill and give the same words as the sources without the offset.
+
 A run is chosen by ``+test=NAME`` and its random timing by ``+seed=N``.
 ``+cases=DIR`` reads the cases from ``DIR/fN/RUN`` instead, which sign-off
 of the metal-only ECO uses to reach the patched copy's cases.
@@ -107,7 +113,12 @@ Runs
        working set is empty, extreme shifts, a working set shared by two frame
        sets (bounded wait for the first set's words), a set alone in each
        working set, the first handover of a busy block at 256 words, and a
-       decoder that waits for its words and releases between frame sets
+       decoder that waits for its words and releases between frame sets.
+       Then score offsets: both signs and both limits (offsets of 1000,
+       32767, -1000 and -32768 on constant components), unscored states
+       under each, offsets changed between set headers and behind a header
+       that waits, one-beat scaling packets alone in an empty FIFO before a
+       set, and the first sets after a core reset and after both resets
    * - ``malformed``
      - packets before a full configuration, unknown types (one of 8,200
        beats), wrong lengths, M and G out of range, a repeated set number,
@@ -139,3 +150,6 @@ Runs
        the next entry positive and negative, at index shifts 0 and 3, far
        apart, at the limit of 32767 and at -32768, then three states of 32
        mixtures
+
+The score offset traffic is part of ``config``, because sign-off takes at most
+twelve runs of the bench.
diff --git a/tb/gmm_slice_tb.sv b/tb/gmm_slice_tb.sv
index 21e615f..b220040 100644
--- a/tb/gmm_slice_tb.sv
+++ b/tb/gmm_slice_tb.sv
@@ -811,9 +811,6 @@ module gmm_slice_tb;
       work = window_field(w, 5);
       bound = window_field(w, 6);
       lower = window_field(w, 7);
-      if (window_field(w, 0) != core_segment) begin
-        continue;
-      end
       if (window_end_time[marker] == 0 || marker_time[marker] == 0) begin
         fail($sformatf("window %0d was never opened or closed", w));
         continue;
