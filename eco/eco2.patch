ECO 2: a sticky delay-budget violation flag in each slice, read in bit 0 of a QOS_RSP.

diff --git a/constraints/qau_top_slices.sdc b/constraints/qau_top_slices.sdc
--- a/constraints/qau_top_slices.sdc
+++ b/constraints/qau_top_slices.sdc
@@ -1,7 +1,8 @@
 # qau_top around the hardened slices, in every mode
 
-# The slices tie their spare record bits low: al_data[3:0] are spare in both
+# The slices tie their spare record bits low: al_data[3:1] are spare in both
 # output records and al_data[78] is zero in both type codes. The slice's timing
 # view has no arc to a tied pin, so hold these at 0, or the top's al ports
-# behind them would read as unconstrained.
-set_case_analysis 0 [get_pins {g_slice*/al_data[0] g_slice*/al_data[1] g_slice*/al_data[2] g_slice*/al_data[3] g_slice*/al_data[78]}]
+# behind them would read as unconstrained. al_data[0] carries the violation
+# flag of a QOS_RSP and is timed.
+set_case_analysis 0 [get_pins {g_slice*/al_data[1] g_slice*/al_data[2] g_slice*/al_data[3] g_slice*/al_data[78]}]
diff --git a/designs/qau_slice.json b/designs/qau_slice.json
index 86066cb..0620f72 100644
--- a/designs/qau_slice.json
+++ b/designs/qau_slice.json
@@ -54,7 +54,8 @@
       "+test=resets",
       "+test=slots",
       "+test=bank_hot",
-      "+test=eco1_rounding"
+      "+test=eco1_rounding",
+      "+test=eco2_flag"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/designs/qau_top.json b/designs/qau_top.json
index 68ed309..a6f2ed4 100644
--- a/designs/qau_top.json
+++ b/designs/qau_top.json
@@ -70,7 +70,8 @@
       "+test=workload",
       "+test=counters",
       "+test=resets",
-      "+test=slot_crossing"
+      "+test=slot_crossing",
+      "+test=eco2_flag"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index ab9c8a3..a1edcf8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -296,8 +296,10 @@ QOS_WR and reserved records leave al_valid low in their output cycle.
      - averaging shift
    * - 6:4
      - priority
-   * - 3:0
+   * - 3:1
      - spare, zero
+   * - 0
+     - violation flag of the slice
 
 Latency and throughput
 ----------------------
@@ -552,6 +554,24 @@ cycle, at most 10 core_clk cycles after the tmg_clk edge that samples it,
 since it crosses an asynchronous boundary. Records sampled in that window
 may carry either epoch.
 
+Violation flag
+^^^^^^^^^^^^^^
+
+Each slice has one sticky violation flag, which is zero after reset. An ACK
+or TENT whose st_late is set sets it. A QOS_RD, on any channel, returns the
+flag in bit 0 of its QOS_RSP and clears it. For a QOS_RD sampled at edge n,
+bit 0 is 1 when an ACK or TENT sampled at edge n - 2 or earlier was late and
+no earlier QOS_RD has reported it. A late record sampled at edge n - 1 sets
+the flag in the same cycle as the read clears it. The set wins, so that
+record is not reported by this read but by the next one. For example, a late
+ACK at edge 100 and QOS_RD records at edges 101 and 102, with the flag clear
+before, give 0 and then 1, while a late ACK at edge 100 and one QOS_RD at
+edge 102 give 1 and leave the flag clear.
+
+A core reset clears the flag, and the records in flight are dropped with
+their late bits. A QOS_RSP that leaves in the cycle launched by the edge at
+which core_rst is first sampled high still carries the flag.
+
 Counters
 ^^^^^^^^
 
diff --git a/doc/specification.rst b/doc/specification.rst
index 43f05a0..236c4be 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -828,6 +828,13 @@ back-to-back ACK and TENT records, one a channel.
        of the log, so that the borrow shows in the weight, then s = 0, the
        top of the 35-bit range with and without saturation, and two channels
        that ack one byte in every slot until their averages settle.
+   * - slice
+     - eco2_flag
+     - The violation flag of ECO 2. Set by a late ACK and a late TENT, left
+       clear by records on time, on the budget and without a budget,
+       cleared by a read, a late record 1 to 5 edges before a read with the
+       flag clear and set, alternating late records and reads, mixed traffic,
+       and a reset in mid-traffic with late records in flight.
    * - top
      - workload
      - All eight slices at full rate. It measures the latency and the round
@@ -849,6 +856,11 @@ back-to-back ACK and TENT records, one a channel.
      - slot_crossing
      - tmg_slot at each phase against core_clk, with a tmg reset in each
        cycle of the transfer. The strobe arrives once or is lost.
+   * - top
+     - eco2_flag
+     - The flag of each slice, set by its own late records in a pattern that
+       differs in every slice, a late record one edge before the read on the
+       odd slices, and mixed traffic with the counters read at the end.
 
 The mutation check of sign-off runs on both benches. The survivors below are
 kept as known weaknesses of the tests, because no input reaches them. In the
diff --git a/model/qau_model.py b/model/qau_model.py
index 3121a06..d13aa1a 100644
--- a/model/qau_model.py
+++ b/model/qau_model.py
@@ -39,6 +39,10 @@ CURVE_UNSEEN = 6
 # clear, because the clear and the write path have no stated order.
 RESET_CURVE_WINDOW = 8
 
+# The late bit of a record sampled at edge m sets the violation flag at edge
+# m + 11, so a QOS_RD sampled at edge n reads those sampled up to n - 2.
+FLAG_DELAY = 2
+
 MANT = (0, 3, 5, 8, 10, 13, 15, 17, 19, 21, 22, 24, 26, 27, 29, 31)
 RATE = (0, 156, 240, 386, 616, 898, 1204, 1512,
         1960, 2464, 2796, 3402, 3996, 4632, 5238, 5688)
@@ -286,11 +290,11 @@ def alloc_word(channel, fields):
             | _put(fields.eligible, 20, 14))
 
 
-def qos_response(channel, qos):
+def qos_response(channel, qos, flag=0):
     return (_header(QOS_RSP_TYPE, channel)
             | _put(qos.gbr, 20, 47) | _put(qos.mbr, 20, 27)
             | _put(qos.budget, 16, 11) | _put(qos.shift, 4, 7)
-            | _put(qos.priority, 3, 4))
+            | _put(qos.priority, 3, 4) | _put(flag, 1, 0))
 
 
 def late(delay, budget):
@@ -310,6 +314,7 @@ class _InFlight(NamedTuple):
     qos: QosEntry
     state: ChannelState
     known: bool
+    flag: int = 0
 
 
 # Marks a pipeline slot whose content is not known, before the first reset
@@ -355,6 +360,11 @@ class SliceModel:
         self._curve_writes = deque()
         self._writes_before_reset = []
 
+        # violation flag, and the late bits on their way to it
+        self.flag = 0
+        self.flag_known = False
+        self._lates = deque()
+
     def cycle(self, rst, fb_valid, fb_data, bc_valid, bc_index, bc_data, bc_slot):
         self.edge += 1
         edge = self.edge
@@ -372,8 +382,12 @@ class SliceModel:
         if bc_valid:
             self._curve_writes.append((edge, bc_index, curve_point(bc_data)))
 
+        self._collect_lates(edge - FLAG_DELAY)
         item = self._accept(fb_data) if fb_valid else None
         self._pipeline.append(item if self._reset_seen else _UNKNOWN)
+        if item is not None and item.record.kind in (ACK, TENT):
+            self._lates.append((edge, late(item.record.delay, item.qos.budget),
+                                self.entry_known[item.record.channel]))
 
         if bc_slot:
             self.epoch = 1 if self.epoch == EPOCH_LAST else self.epoch + 1
@@ -406,9 +420,20 @@ class SliceModel:
 
         known = self.entry_known[channel] and self.state_known[channel]
         if record.kind == QOS_RD:
-            known = self.entry_known[channel]
+            known = self.entry_known[channel] and self.flag_known
+            flag = self.flag
+            self.flag, self.flag_known = 0, True
+            return _InFlight(record, qos, state, known, flag)
         return _InFlight(record, qos, state, known)
 
+    def _collect_lates(self, last_edge):
+        while self._lates and self._lates[0][0] <= last_edge:
+            _, is_late, known = self._lates.popleft()
+            if known and is_late:
+                self.flag, self.flag_known = 1, True
+            elif not known and not (self.flag_known and self.flag):
+                self.flag_known = False
+
     def _launch(self, item, sample_edge):
         if item is _UNKNOWN:
             return IDLE_OUTPUTS, False
@@ -417,7 +442,7 @@ class SliceModel:
 
         record = item.record
         if record.kind == QOS_RD:
-            return (1, qos_response(record.channel, item.qos), 0, 0, 0, 0), item.known
+            return (1, qos_response(record.channel, item.qos, item.flag), 0, 0, 0, 0), item.known
 
         curve = apply_curve_writes(self._curve, self._visible_writes(sample_edge))
         fields = alloc_fields(item.state, item.qos, record, curve, self.subbands)
@@ -460,6 +485,8 @@ class SliceModel:
             self._start_reset()
         self._reset_seen = True
         self._reset_cycles += 1
+        self.flag, self.flag_known = 0, True
+        self._lates.clear()
         self._pipeline.append(None)
         self.epoch = 1
         self._curve = ZERO_CURVE
diff --git a/model/test_model.py b/model/test_model.py
index 0ce7332..6a5e47c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -447,6 +447,54 @@ class SliceResetTest(unittest.TestCase):
         self.assertEqual(bench.model.curve(), qm.ZERO_CURVE)
 
 
+class FlagTest(unittest.TestCase):
+
+    def setUp(self):
+        self.bench = Bench()
+        self.bench.reset()
+        # budget 100 on channel 50, none on channel 51
+        self.bench.record(qm.qos_write_record(50, 0, 9000, 100, 0, 1))
+        self.bench.record(qm.qos_write_record(51, 0, 9000, 0, 0, 2))
+
+    def read(self, edge):
+        outputs, known = self.bench.result(edge)
+        self.assertTrue(known)
+        self.assertEqual(qm.field(outputs[1], 79, 77), qm.QOS_RSP_TYPE)
+        return qm.field(outputs[1], 3, 0)
+
+    def test_late_ack_and_tent_set_and_read_clears(self):
+        bench = self.bench
+        for record in (qm.ack_record, qm.tent_record):
+            bench.record(record(50, 10, 100, 101))
+            bench.idle(1)
+            first = bench.record(qm.qos_read_record(7))
+            second = bench.record(qm.qos_read_record(7))
+            self.assertEqual((self.read(first), self.read(second)), (1, 0))
+
+    def test_on_time_and_no_budget_leave_it_clear(self):
+        bench = self.bench
+        bench.record(qm.ack_record(50, 10, 100, 100))
+        bench.record(qm.tent_record(51, 10, 100, 65535))
+        bench.idle(2)
+        self.assertEqual(self.read(bench.record(qm.qos_read_record(50))), 0)
+
+    def test_violation_just_before_the_read_stays(self):
+        bench = self.bench
+        bench.record(qm.ack_record(50, 10, 100, 200))
+        first = bench.record(qm.qos_read_record(7))
+        second = bench.record(qm.qos_read_record(7))
+        third = bench.record(qm.qos_read_record(7))
+        self.assertEqual([self.read(edge) for edge in (first, second, third)], [0, 1, 0])
+
+    def test_reset_clears(self):
+        bench = self.bench
+        bench.record(qm.ack_record(50, 10, 100, 200))
+        bench.idle(12)
+        # a short reset leaves written entries unknown, so an unwritten channel reads
+        bench.reset(3)
+        self.assertEqual(self.read(bench.record(qm.qos_read_record(52))), 0)
+
+
 class CurveTest(unittest.TestCase):
 
     def setUp(self):
diff --git a/rtl/qau_egress.sv b/rtl/qau_egress.sv
index ffd1450..13d1fa1 100644
--- a/rtl/qau_egress.sv
+++ b/rtl/qau_egress.sv
@@ -3,6 +3,7 @@
 // G places the top-two result into the fields of an ALLOC record and registers
 // the record and its st event. E holds the al and st port registers. They load
 // zero whenever no result leaves, so the ports read zero while their valid is low.
+// A sticky flag collects the late st events, and a QOS_RSP reads and clears it.
 module qau_egress
   import qau_pkg::*;
 #(
@@ -44,6 +45,9 @@ module qau_egress
   logic e_response;
   logic [CHANNEL_HI-CHANNEL_LO:0] e_channel;
   logic [GBR_HI:PRIORITY_LO] e_fields;
+  logic violation_flag;
+  logic flag_read;
+  logic e_flag;
 
   // valids
   always_ff @(posedge clk) begin
@@ -88,6 +92,18 @@ module qau_egress
   assign al_next = g_valid && !rst;
   assign st_next = al_next && !g_response;
 
+  // A QOS_RSP that leaves through E reads and clears the flag, and a late st
+  // event in the same cycle sets it again, so no violation is lost.
+  assign flag_read = al_next && g_response;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      violation_flag <= 1'b0;
+    end else begin
+      violation_flag <= st_late || (violation_flag && !flag_read);
+    end
+  end
+
   // The port registers are also clocked in reset, so they read zero from the
   // first cycle after reset rather than whatever they powered up with.
   assign e_enable = g_valid || al_valid || rst;
@@ -106,10 +122,11 @@ module qau_egress
     st_class <= st_next ? g_fields[ALLOC_PRIORITY_HI:ALLOC_PRIORITY_LO] : '0;
     st_bytes <= st_next ? g_stat_bytes : '0;
     st_late <= st_next && g_late;
+    e_flag <= flag_read && violation_flag;
   end
 
   // Both output codes are odd (ALLOC 1, QOS_RSP 5), so bit 77 of the type is
   // the valid itself and bit 78 stays low.
-  assign al_data = {e_response, 1'b0, al_valid, e_channel, e_fields, 4'b0000};
+  assign al_data = {e_response, 1'b0, al_valid, e_channel, e_fields, 3'b000, e_flag};
 
 endmodule
diff --git a/tb/qau_slice_tb.sv b/tb/qau_slice_tb.sv
index 8ef57cc..a52d60a 100644
--- a/tb/qau_slice_tb.sv
+++ b/tb/qau_slice_tb.sv
@@ -80,6 +80,8 @@ module qau_slice_tb;
     logic [15:0] delay;
     logic        qos_known;
     logic [62:0] qos;
+    logic        flag_known;
+    logic        flag;
     logic        round_end;
     int unsigned round_start;
   } pending_t;
@@ -93,6 +95,13 @@ module qau_slice_tb;
   logic          reset_seen;
   logic          last_rst;
 
+  // violation flag as the QOS_RD records read it, and the late bits of the
+  // records sampled one and two edges back, which it has not taken yet
+  logic          flag_seen;
+  logic          flag_seen_known;
+  logic [1:0]    late_recent;
+  logic [1:0]    late_recent_known;
+
   // round tracking
   logic [1023:0] round_seen;
   int unsigned   round_length;
@@ -159,7 +168,8 @@ module qau_slice_tb;
       compare_field(edge_index, "qos_rsp.budget", 80'(want[26:11]), 80'(al_data[26:11]));
       compare_field(edge_index, "qos_rsp.shift", 80'(want[10:7]), 80'(al_data[10:7]));
       compare_field(edge_index, "qos_rsp.priority", 80'(want[6:4]), 80'(al_data[6:4]));
-      compare_field(edge_index, "qos_rsp.spare", 80'(want[3:0]), 80'(al_data[3:0]));
+      compare_field(edge_index, "qos_rsp.spare", 80'(want[3:1]), 80'(al_data[3:1]));
+      compare_field(edge_index, "qos_rsp.flag", 80'(want[0]), 80'(al_data[0]));
     end else begin
       compare_field(edge_index, "al_data", want, al_data);
     end
@@ -237,12 +247,16 @@ module qau_slice_tb;
   endtask
 
   task automatic check_qos_response(input int unsigned edge_index, input pending_t record);
-    if (al_data[3:0] != 4'd0) begin
-      report_bench(edge_index, $sformatf("QOS_RSP spare bits 0x%0h", al_data[3:0]));
+    if (al_data[3:1] != 3'd0) begin
+      report_bench(edge_index, $sformatf("QOS_RSP spare bits 0x%0h", al_data[3:1]));
     end
     if (record.qos_known && al_data[66:4] !== record.qos) begin
       report_bench(edge_index, $sformatf("QOS_RSP entry 0x%0h, last written 0x%0h", al_data[66:4], record.qos));
     end
+    if (record.flag_known && al_data[0] !== record.flag) begin
+      report_bench(edge_index, $sformatf("QOS_RSP flag %b, the late records since the last read give %b",
+                                         al_data[0], record.flag));
+    end
     if (st_valid !== 1'b0) begin
       report_bench(edge_index, "st_valid high in a QOS_RSP cycle");
     end
@@ -338,6 +352,7 @@ module qau_slice_tb;
     logic [79:0] data;
     logic [2:0]  kind;
     logic [9:0]  channel;
+    logic [15:0] budget;
     pending_t    record;
 
     rst = word[104];
@@ -361,10 +376,24 @@ module qau_slice_tb;
         qos_known = '1;
       end
       reset_seen = 1'b1;
+      flag_seen = 1'b0;
+      flag_seen_known = 1'b1;
+      late_recent = '0;
+      late_recent_known = '1;
       return;
     end
     reset_run = 0;
 
+    // the flag takes the late bit of the record sampled two edges back
+    if (late_recent_known[1] && late_recent[1]) begin
+      flag_seen = 1'b1;
+      flag_seen_known = 1'b1;
+    end else if (!late_recent_known[1] && !(flag_seen_known && flag_seen)) begin
+      flag_seen_known = 1'b0;
+    end
+    late_recent = {late_recent[0], 1'b0};
+    late_recent_known = {late_recent_known[0], 1'b1};
+
     if (!valid || !(kind == KIND_ACK || kind == KIND_TENT)) begin
       round_length = 0;
     end
@@ -383,6 +412,18 @@ module qau_slice_tb;
       record.qos_known = qos_known[channel];
       record.qos = qos_shadow[channel];
 
+      // a QOS_RD reads and clears the flag, and an ACK or TENT may set it
+      budget = qos_shadow[channel][26-4:11-4];
+      if (kind == KIND_QOS_RD) begin
+        record.flag = flag_seen;
+        record.flag_known = flag_seen_known;
+        flag_seen = 1'b0;
+        flag_seen_known = 1'b1;
+      end else begin
+        late_recent[0] = (budget != 16'd0) && (record.delay > budget);
+        late_recent_known[0] = qos_known[channel];
+      end
+
       // rounds of back-to-back ACK and TENT, one a channel
       if (kind != KIND_QOS_RD) begin
         if (round_length == 0 || edge_index != round_last_edge + 1 || round_seen[channel]) begin
@@ -504,6 +545,10 @@ module qau_slice_tb;
     bc_slot = 1'b0;
     last_rst = 1'b0;
     qos_known = '0;
+    flag_seen = 1'b0;
+    flag_seen_known = 1'b0;
+    late_recent = '0;
+    late_recent_known = '1;
     reset_run = 0;
     reset_seen = 1'b0;
     round_seen = '0;
diff --git a/tb/qau_top_tb.sv b/tb/qau_top_tb.sv
index 9a42cbf..8b28737 100644
--- a/tb/qau_top_tb.sv
+++ b/tb/qau_top_tb.sv
@@ -47,14 +47,14 @@ module qau_top_tb;
   localparam int FB_LOW = 113;
   localparam int FB_BITS = 81;
 
-  // expected word, per slice a skip flag, a data skip flag, al_valid and al_data[66:4]
+  // expected word, per slice a skip flag, a data skip flag, al_valid and al_data[66:0]
   localparam int GCFG_SKIP_BIT = 13;
   localparam int GCFG_DATA_SKIP_BIT = 14;
   localparam int GCFG_RVALID_BIT = 15;
   localparam int GCFG_RDATA_LOW = 16;
   localparam int AL_BROADCAST_BIT = 80;
   localparam int AL_LOW = 81;
-  localparam int AL_BITS = 66;
+  localparam int AL_BITS = 70;
 
   // tmg_clk operations
   localparam int OP_SLOT = 1;
@@ -515,7 +515,7 @@ module qau_top_tb;
       end
 
       // type and channel are checked against the record in flight
-      want = 80'(slot[AL_BITS-1:3]) << 4;
+      want = 80'(slot[AL_BITS-1:3]);
       got = al_data[k];
       if (got[79:77] == KIND_QOS_RSP) begin
         compare_field(edge_index, {name, " qos_rsp.gbr"}, 80'(want[66:47]), 80'(got[66:47]));
@@ -523,6 +523,7 @@ module qau_top_tb;
         compare_field(edge_index, {name, " qos_rsp.budget"}, 80'(want[26:11]), 80'(got[26:11]));
         compare_field(edge_index, {name, " qos_rsp.shift"}, 80'(want[10:7]), 80'(got[10:7]));
         compare_field(edge_index, {name, " qos_rsp.priority"}, 80'(want[6:4]), 80'(got[6:4]));
+        compare_field(edge_index, {name, " qos_rsp.flag"}, 80'(want[0]), 80'(got[0]));
       end else begin
         compare_field(edge_index, {name, " alloc.priority"}, 80'(want[66:64]), 80'(got[66:64]));
         compare_field(edge_index, {name, " alloc.best_subband"}, 80'(want[63:60]), 80'(got[63:60]));
@@ -671,7 +672,7 @@ module qau_top_tb;
         report_bench(edge_index, $sformatf("slice %0d: output type %0d for a record of type %0d",
                                            k, al_data[k][79:77], record.kind));
       end
-      if (al_data[k][79:77] == KIND_ALLOC ? al_data[k][13:0] != 14'd0 : al_data[k][3:0] != 4'd0) begin
+      if (al_data[k][79:77] == KIND_ALLOC ? al_data[k][13:0] != 14'd0 : al_data[k][3:1] != 3'd0) begin
         report_bench(edge_index, $sformatf("al%0d_data 0x%0h has spare bits set", k, al_data[k]));
       end
       if (record.round_end) begin
diff --git a/tests/gen_slice_cases.py b/tests/gen_slice_cases.py
index 7c5012b..e9c8001 100644
--- a/tests/gen_slice_cases.py
+++ b/tests/gen_slice_cases.py
@@ -965,6 +965,115 @@ def eco1_rounding():
     return case.edges
 
 
+# Sticky delay-budget violation flag, read in bit 0 of a QOS_RSP
+
+def eco2_flag():
+    rng = random.Random(8)
+    case = Case()
+    case.reset(RESET_CYCLES)
+
+    budgeted = 60
+    unbudgeted = 61
+    loose = 62
+    reader = 63
+    case.record(qos_wr(budgeted, gbr=0, mbr=40000, budget=100, shift=3, priority=2))
+    case.record(qos_wr(unbudgeted, gbr=0, mbr=40000, budget=0, shift=3, priority=5))
+    case.record(qos_wr(loose, gbr=2000, mbr=40000, budget=DELAY_MAX, shift=6, priority=7))
+    case.record(qos_wr(reader, gbr=0, mbr=1000, budget=50, shift=1, priority=0))
+    for channel in (budgeted, unbudgeted, loose, reader):
+        case.record(csi(channel, random_cqis(rng)))
+    case.idle(3)
+
+    def read(gap=3):
+        case.record(qos_rd(reader))
+        case.idle(gap)
+
+    # clear after reset, then set by a late ACK and by a late TENT
+    read()
+    for builder in (ack, tent):
+        case.record(builder(budgeted, 500, 30000, 101))
+        case.idle(3)
+        read(0)
+        read()
+
+    # on time, on the budget itself, without a budget and under the largest budget
+    case.record(ack(budgeted, 500, 30000, 100))
+    case.record(tent(budgeted, 500, 30000, 0))
+    case.record(ack(unbudgeted, 500, 30000, DELAY_MAX))
+    case.record(tent(unbudgeted, 500, 30000, DELAY_MAX))
+    case.record(ack(loose, 500, 30000, DELAY_MAX))
+    case.record(tent(loose, 500, 30000, DELAY_MAX - 1))
+    case.idle(2)
+    read()
+
+    # A late record 1 to 5 edges before the read. One edge before, it sets
+    # the flag in the same cycle as the read clears it, and stays for the next.
+    for distance in range(1, 6):
+        for builder in (ack, tent):
+            case.record(builder(budgeted, 100, 30000, 5000))
+            case.idle(distance - 1)
+            read(0)
+            read()
+
+    # the same with the flag already set, and a late record on every other edge
+    case.record(ack(budgeted, 100, 30000, 5000))
+    case.idle(2)
+    case.record(tent(budgeted, 100, 30000, 5000))
+    read(0)
+    read(0)
+    read()
+    for _ in range(4):
+        case.record(ack(budgeted, 100, 30000, 5000))
+        case.record(qos_rd(rng.choice((budgeted, unbudgeted, loose, reader))))
+    case.idle(2)
+    read(0)
+    read()
+
+    # reads of any channel in mixed traffic, with delays on both sides of the budgets
+    for _ in range(300):
+        channel = rng.choice((budgeted, unbudgeted, loose, reader))
+        kind = rng.choice(("ACK", "TENT", "ACK", "TENT", "QOS_RD", "CSI"))
+        delay = rng.choice((0, 49, 50, 51, 99, 100, 101, 3000, DELAY_MAX))
+        if kind == "ACK":
+            case.record(ack(channel, rng.randint(0, 3000), 30000, delay))
+        elif kind == "TENT":
+            case.record(tent(channel, rng.randint(0, 3000), 30000, delay))
+        else:
+            case.record(random_record(rng, kind, channel))
+        if rng.random() < 0.2:
+            case.idle(rng.randint(1, 3))
+    case.idle(2)
+    read()
+
+    # A reset in mid-traffic with late records in flight, at the first reset
+    # edge and ahead of a read whose QOS_RSP leaves at that edge
+    case.record(ack(budgeted, 100, 30000, 5000))
+    case.idle(2)
+    case.record(qos_rd(reader))
+    for _ in range(9):
+        case.record(ack(budgeted, 100, 30000, 5000))
+    case.reset(FULL_RESET_CYCLES, first=tent(budgeted, 100, 30000, 5000))
+    read()
+
+    # after the reset, the entries are zero until written again
+    case.record(qos_wr(budgeted, gbr=0, mbr=40000, budget=100, shift=3, priority=2))
+    case.record(qos_wr(reader, gbr=0, mbr=1000, budget=50, shift=1, priority=0))
+    case.record(ack(budgeted, 100, 30000, 5000))
+    case.idle(3)
+    read(0)
+    read()
+
+    # a short reset clears the flag too
+    case.record(tent(budgeted, 100, 30000, 5000))
+    case.idle(12)
+    case.reset(4)
+    case.record(qos_rd(reader + 1))
+    case.idle(3)
+
+    case.drain()
+    return case.edges
+
+
 def cases():
     generated = {
         "workload": workload(),
@@ -974,6 +1083,7 @@ def cases():
         "slots": slots(),
         "bank_hot": bank_hot(),
         "eco1_rounding": eco1_rounding(),
+        "eco2_flag": eco2_flag(),
     }
     for name, edges in generated.items():
         check_case(name, edges)
diff --git a/tests/gen_top_cases.py b/tests/gen_top_cases.py
index 6140477..520c445 100644
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -96,16 +96,16 @@ FB_LOW = 113
 FB_BITS = 81
 
 # Expected word. Each slice holds a skip flag, a data skip flag, al_valid and
-# al_data[66:4]. Type and channel are checked against the record in flight.
+# al_data[66:0]. Type and channel are checked against the record in flight.
 GCFG_SKIP_BIT = 13
 GCFG_DATA_SKIP_BIT = 14
 GCFG_RVALID_BIT = 15
 GCFG_RDATA_LOW = 16
 AL_BROADCAST_BIT = 80
 AL_LOW = 81
-AL_BITS = 66
-AL_FIELD_LOW = 4
-AL_FIELD_BITS = 63
+AL_BITS = 70
+AL_FIELD_LOW = 0
+AL_FIELD_BITS = 67
 
 # Probe channel: TENT records of one byte on a GBR channel with no other
 # cap, so its eligible bytes are its deficit and each slot top-up shows.
@@ -978,7 +978,55 @@ def slot_crossing():
     return case
 
 
-RUNS = {"workload": workload, "counters": counters, "resets": resets, "slot_crossing": slot_crossing}
+def eco2_flag():
+    """The violation flag of each slice, set by its own records only."""
+    case = TopCase("eco2_flag")
+    edge = opening(case)
+
+    late_channel = 100
+    open_channel = 101
+    reader = 102
+    case.everywhere(edge, qm.qos_write_record(late_channel, gbr=0, mbr=40000, budget=100, shift=3, priority=4))
+    case.everywhere(edge + 1, qm.qos_write_record(open_channel, gbr=0, mbr=40000, budget=0, shift=3, priority=5))
+    case.everywhere(edge + 2, qm.qos_write_record(reader, gbr=0, mbr=1000, budget=60, shift=1, priority=6))
+    for offset, channel in enumerate((late_channel, open_channel, reader)):
+        case.everywhere(edge + 3 + offset, qm.csi_record(channel, PROBE_CQI))
+    edge += 10
+
+    # Slice K sends a late ACK in round r when bit r of K is set, and an
+    # ACK on time otherwise, so every slice reads its own pattern.
+    for round_index in range(3):
+        for slice_index in range(SLICES):
+            delay = 101 if (slice_index >> round_index) & 1 else 100
+            case.record(edge, slice_index, qm.ack_record(late_channel, 50, 20000, delay))
+            case.record(edge + 1, slice_index, qm.ack_record(open_channel, 50, 20000, 60000))
+        case.everywhere(edge + 4, qm.qos_read_record(reader))
+        case.everywhere(edge + 5, qm.qos_read_record(reader))
+        edge += 8
+
+    # On the odd slices a late TENT meets the read that clears, one edge before it
+    for slice_index in range(1, SLICES, 2):
+        case.record(edge, slice_index, qm.tent_record(late_channel, 50, 20000, 2000))
+    case.everywhere(edge + 1, qm.qos_read_record(reader))
+    case.everywhere(edge + 2, qm.qos_read_record(reader))
+    case.everywhere(edge + 3, qm.qos_read_record(reader))
+    edge += 8
+
+    # mixed traffic with reads on every slice
+    traffic = [SliceTraffic(random.Random(4100 + slice_index),
+                            [200 + (29 * index + 7 * slice_index) % 800 for index in range(32)], 0.5)
+               for slice_index in range(SLICES)]
+    for slice_index, stream in enumerate(traffic):
+        place(case, edge, slice_index, stream.setup())
+    edge = fill(case, edge + 64, 200, traffic)
+
+    edge = final_reads(case, edge)
+    case.grow(edge)
+    return case
+
+
+RUNS = {"workload": workload, "counters": counters, "resets": resets, "slot_crossing": slot_crossing,
+        "eco2_flag": eco2_flag}
 
 
 def main(argv=None):
