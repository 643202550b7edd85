ECO 1: the decay of the averaged rate rounds half up instead of truncating.

diff --git a/designs/qau_slice.json b/designs/qau_slice.json
index 99d8dd5..86066cb 100644
--- a/designs/qau_slice.json
+++ b/designs/qau_slice.json
@@ -53,7 +53,8 @@
       "+test=fields",
       "+test=resets",
       "+test=slots",
-      "+test=bank_hot"
+      "+test=bank_hot",
+      "+test=eco1_rounding"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index a8e4632..ab9c8a3 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -378,7 +378,10 @@ entry (g, m, b, s) as it stands after every earlier record.
 
 1. Slot step. If the stored tag differs from the record's epoch:
    ``deficit = sat(deficit + g, 20)``, ``tentative = 0``,
-   ``avg = avg - (avg >> s)``, and ``tag = epoch``. The shift truncates.
+   ``avg = avg - decay``, and ``tag = epoch``. The decay is avg / 2^s
+   rounded half up, ``(avg >> s) + avg[s - 1]`` for s of 1 or more, and
+   the whole of avg for s = 0. For example, an avg of 6 at s = 2 decays by
+   2 to 4, and an avg of 5 by 1 to 4.
 2. ACK with acked bytes a: ``avg = sat(avg + (a << (15 - s)), 35)``.
 3. TENT with allocated bytes t: ``tentative = sat(tentative + t, 20)`` and
    ``deficit = floor0(deficit - t)``.
@@ -393,6 +396,12 @@ for them. A tag that equals the epoch after exactly fifteen slots without a
 visit is taken as the current slot (the alias), which a running round never
 allows.
 
+Because the decay rounds half up, a channel that acks the same a bytes in
+every slot settles within 2^(s - 1) of ``a << 15``. It stops below that value
+when it rises to it and above it when it falls to it. At s = 4 and one byte a
+slot, for example, the average settles at 32,760 from zero and at 32,775 from
+65,536.
+
 A QOS_WR writes the QoS entry (GBR, MBR, budget, shift and priority). With
 the new-bearer bit set it also clears the channel's whole state word,
 including the tag and the CQI, so the next visit tops up the deficit at
diff --git a/doc/specification.rst b/doc/specification.rst
index 2f32de5..43f05a0 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -821,6 +821,13 @@ back-to-back ACK and TENT records, one a channel.
      - bank_hot
      - Record streams that stay in one bank and one QoS macro, each bank
        in turn, for the static IR runs of one bank at a time.
+   * - slice
+     - eco1_rounding
+     - The rounded decay of ECO 1. Each shift from 1 to 15 with the bit
+       below the shift set and clear, on averages whose decay ends on a step
+       of the log, so that the borrow shows in the weight, then s = 0, the
+       top of the 35-bit range with and without saturation, and two channels
+       that ack one byte in every slot until their averages settle.
    * - top
      - workload
      - All eight slices at full rate. It measures the latency and the round
diff --git a/model/qau_model.py b/model/qau_model.py
index 134e417..3121a06 100644
--- a/model/qau_model.py
+++ b/model/qau_model.py
@@ -194,6 +194,13 @@ def write_qos(qos, record):
     return record.qos if record.kind == QOS_WR else qos
 
 
+def decay(avg, shift):
+    """avg / 2^shift rounded half up, the bit below the shift acting as a borrow."""
+    if shift == 0:
+        return avg
+    return (avg >> shift) + ((avg >> (shift - 1)) & 1)
+
+
 def update(state, qos, record, epoch):
     if record.kind == QOS_WR:
         return ZERO_STATE if record.new_bearer else state
@@ -206,7 +213,7 @@ def update(state, qos, record, epoch):
     if tag != epoch:
         deficit = sat(deficit + qos.gbr, BYTE_BITS)
         tentative = 0
-        avg -= avg >> qos.shift
+        avg -= decay(avg, qos.shift)
         tag = epoch
 
     if record.kind == ACK:
diff --git a/model/test_model.py b/model/test_model.py
index f1353e1..0ce7332 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -185,6 +185,40 @@ class UpdateTest(unittest.TestCase):
         state = qm.update(state, qos, tent, epoch=2)
         self.assertEqual(state, qm.ChannelState(avg=786432, deficit=900, tentative=600, tag=2))
 
+    def test_decay_rounds_half_up(self):
+        # 7 / 4 = 1.75 rounds to 2, 5 / 4 = 1.25 to 1, 6 / 4 = 1.5 up to 2
+        self.assertEqual(qm.decay(7, 2), 2)
+        self.assertEqual(qm.decay(5, 2), 1)
+        self.assertEqual(qm.decay(6, 2), 2)
+        # the whole average at shift 0, and bit 14 at shift 15
+        self.assertEqual(qm.decay(2**35 - 1, 0), 2**35 - 1)
+        self.assertEqual(qm.decay(3 << 14, 15), 2)
+        self.assertEqual(qm.decay(1 << 15, 15), 1)
+
+    def test_rounded_decay_at_the_top(self):
+        qos = qm.QosEntry(mbr=2**20 - 1, shift=1)
+        full = qm.ChannelState(avg=2**35 - 1, tag=1)
+
+        # 2^35 - 1 less 2^34 - 1 and the borrow leaves 2^34 - 1, one below the power of two
+        state = qm.update(full, qos, qm.Record(qm.TENT, 0), epoch=2)
+        self.assertEqual(state.avg, 2**34 - 1)
+        self.assertEqual(qm.lg(state.avg), 1087)
+
+        # the largest ACK at shift 1 then stays below saturation: 2^34 - 1 + (2^20 - 1) << 14
+        ack = qm.Record(qm.ACK, 0, amount=2**20 - 1)
+        self.assertEqual(qm.update(full, qos, ack, epoch=2).avg, 2**35 - 2**14 - 1)
+
+    def test_low_rate_settles_within_half_a_step(self):
+        # one byte a slot at s = 4 adds 2^11, and the rounded decay stops
+        # 2^3 below the true rate from below and 2^3 - 1 above it from above
+        qos = qm.QosEntry(mbr=5000, shift=4)
+        ack = qm.Record(qm.ACK, 0, amount=1)
+        for start, settled in ((0, 2**15 - 8), (2**16, 2**15 + 7)):
+            state = qm.ChannelState(avg=start, tag=1)
+            for epoch in range(200):
+                state = qm.update(state, qos, ack, epoch=2 + epoch % 2)
+            self.assertEqual(state.avg, settled)
+
     def test_csi_takes_slot_step(self):
         qos = qm.QosEntry(gbr=700)
         csi = qm.decode_record(qm.csi_record(9, [1, 2, 3]))
diff --git a/rtl/qau_update.sv b/rtl/qau_update.sv
index 94a33f9..3e7af0c 100644
--- a/rtl/qau_update.sv
+++ b/rtl/qau_update.sv
@@ -55,6 +55,7 @@ module qau_update
   logic                         slot_step;
 
   logic [AVG_BITS-1:0]          decay;
+  logic                         round_up;
   logic [AVG_BITS-1:0]          ack_term;
   logic [AVG_BITS:0]            avg_sum;
   logic [AVG_BITS-1:0]          avg_next;
@@ -90,10 +91,11 @@ module qau_update
   // slot step
   assign slot_step = updates & (tag != epoch_o);
 
-  // averaged rate: decay on the slot step, then the acked bytes
+  // averaged rate: decay on the slot step, rounded half up, then the acked bytes
   assign decay = slot_step ? (avg >> shift_o) : '0;
+  assign round_up = slot_step & (shift_o != '0) & avg[shift_o - 1'b1];
   assign ack_term = is_ack ? (AVG_BITS'(bytes) << (QE_SHIFT_BITS'(AVG_FRACTION) - shift_o)) : '0;
-  assign avg_sum = {1'b0, avg} - {1'b0, decay} + {1'b0, ack_term};
+  assign avg_sum = {1'b0, avg} - {1'b0, decay} - (AVG_BITS + 1)'(round_up) + {1'b0, ack_term};
   assign avg_next = avg_sum[AVG_BITS] ? '1 : avg_sum[AVG_BITS-1:0];
 
   // deficit: top-up on the slot step, then the allocated bytes
diff --git a/tests/gen_slice_cases.py b/tests/gen_slice_cases.py
index 7f57c08..7c5012b 100644
--- a/tests/gen_slice_cases.py
+++ b/tests/gen_slice_cases.py
@@ -587,7 +587,7 @@ def fields():
     for _ in range(16):
         case.record(ack(stepped, 2, 8000, 20))
 
-    # an average of 6 decays to 5 once the shift drops to 2
+    # an average of 6 decays by 1.5, rounded up to 2, once the shift drops to 2
     decayed = stepped + 1
     case.record(qos_wr(decayed, gbr=0, mbr=20000, budget=0, shift=15, priority=5))
     case.record(csi(decayed, [9, 9, 3, 14, 1, 6, 12, 8, 5]))
@@ -848,6 +848,123 @@ def bank_hot():
     return case.edges
 
 
+# Rounded decay of the averaged rate
+
+AVG_BITS = 35
+AVG_MAX = (1 << AVG_BITS) - 1
+
+
+def truncated(avg, shift):
+    return avg - (avg >> shift)
+
+
+def rounding_averages(shift, low, high):
+    """Averages in [low, high) whose truncated decay ends on a step of lg, so
+    that one less shows in the weight. Returns those with the bit below the
+    shift set and those with it clear."""
+    found = {0: [], 1: []}
+    for position in range(4, AVG_BITS):
+        for mantissa in range(16, 32):
+            result = mantissa << (position - 4)
+            first = result + result // ((1 << shift) - 1) - 2
+            for avg in range(max(first, low), min(first + 5, high)):
+                if truncated(avg, shift) == result and log2_fixed(result) != log2_fixed(result - 1):
+                    found[(avg >> (shift - 1)) & 1].append(avg)
+    return found[1], found[0]
+
+
+def build_average(case, channel, avg, shift, priority):
+    """A new bearer whose average is avg, by ACKs at shift 0 and 15 in one slot."""
+    entry = dict(gbr=0, mbr=50000, budget=0, priority=priority)
+    case.record(qos_wr(channel, shift=0, new_bearer=True, **entry))
+    case.record(csi(channel, [(channel + lane) % 15 + 1 for lane in range(9)]))
+    case.record(ack(channel, avg >> 15, 8000, 20))
+    case.record(qos_wr(channel, shift=15, **entry))
+    case.record(ack(channel, avg & 0x7FFF, 8000, 20))
+    case.record(qos_wr(channel, shift=shift, **entry))
+
+
+def eco1_rounding():
+    rng = random.Random(7)
+    case = Case()
+    case.reset(RESET_CYCLES)
+
+    # Each shift from 1 to 15 on two channels, with the bit below the shift
+    # set and clear, on averages whose decay lands on a step of the log
+    averages = {}
+    channel = 0
+    for shift in range(1, 16):
+        with_bit, without_bit = rounding_averages(shift, 1 << (shift + 1), 1 << min(shift + 22, AVG_BITS))
+        for choices in (with_bit, without_bit):
+            averages[channel] = (rng.choice(choices), shift)
+            channel += 1
+
+    # s = 0 decays the whole average, with bits 0 and 15 set
+    averages[channel] = ((1 << 20) - 1, 0)
+    averages[channel + 1] = ((1 << 20) - 1, 0)
+    zero_shift = (channel, channel + 1)
+    channel += 2
+
+    # the top of the range: all ones and the highest steps of the log
+    top_averages = [
+        (AVG_MAX, 1),
+        (AVG_MAX, 5),
+        (rounding_averages(11, 1 << 34, AVG_MAX + 1)[0][-1], 11),
+        (rounding_averages(8, 1 << 34, AVG_MAX + 1)[1][-1], 8),
+        (rounding_averages(15, 1 << 34, AVG_MAX + 1)[1][-1], 15),
+        (AVG_MAX, 15),
+        (AVG_MAX - (1 << 14), 15),
+    ]
+    top = list(range(channel, channel + len(top_averages)))
+    averages.update(zip(top, top_averages))
+    channel += len(top)
+
+    for index, (number, (avg, shift)) in enumerate(averages.items()):
+        build_average(case, number, avg, shift, index % 8)
+        if avg == AVG_MAX:
+            case.record(ack(number, BYTES_MAX, 8000, 20))
+    case.idle(2)
+
+    # Two slots of decay, each seen by a TENT that adds nothing. At s = 0 the
+    # decay leaves nothing, or only the ACK of the slot.
+    for _ in range(2):
+        case.slot()
+        for number in averages:
+            if number == zero_shift[1]:
+                case.record(ack(number, 3, 8000, 20))
+            else:
+                case.record(tent(number, 0, 8000, 20))
+        case.idle(2)
+
+    # From near the top, the largest ACKs of a slot saturate after the
+    # rounded decay, and without a decay
+    case.slot()
+    for number in top:
+        case.record(tent(number, 0, 8000, 20))
+        case.record(ack(number, BYTES_MAX, 8000, 20))
+        case.record(ack(number, BYTES_MAX, 8000, 20))
+    case.slot()
+    for number in top[-2:]:
+        case.record(ack(number, BYTES_MAX, 8000, 20))
+        case.record(ack(number, 1, 8000, 20))
+    case.idle(2)
+
+    # One byte acked in every slot at s = 4 is 2^15. The rounded average
+    # settles within half a decay step of it, at 2^15 - 8 from below and at
+    # 2^15 + 7 from above.
+    rising = channel
+    falling = channel + 1
+    for number, start in ((rising, 0), (falling, 1 << 16)):
+        build_average(case, number, start, 4, 3)
+    for _ in range(160):
+        case.slot()
+        case.record(ack(rising, 1, 8000, 20))
+        case.record(ack(falling, 1, 8000, 20))
+
+    case.drain()
+    return case.edges
+
+
 def cases():
     generated = {
         "workload": workload(),
@@ -856,6 +973,7 @@ def cases():
         "resets": resets(),
         "slots": slots(),
         "bank_hot": bank_hot(),
+        "eco1_rounding": eco1_rounding(),
     }
     for name, edges in generated.items():
         check_case(name, edges)
