"""Unit tests of the reference model, worked by hand from the interface."""

import math
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qau_model as qm  # noqa: E402
import vectors  # noqa: E402


def idle():
    return dict(rst=0, fb_valid=0, fb_data=0, bc_valid=0, bc_index=0, bc_data=0, bc_slot=0)


class Bench:
    """Drives a SliceModel and keeps every output by launching edge."""

    def __init__(self, **options):
        self.model = qm.SliceModel(**options)
        self.outputs = []
        self.known = []

    def step(self, **inputs):
        stim = idle()
        stim.update(inputs)
        self.outputs.append(self.model.cycle(**stim))
        self.known.append(self.model.known)
        return self.model.edge

    def reset(self, cycles=qm.RESET_SWEEP):
        for _ in range(cycles):
            self.step(rst=1)

    def record(self, data, **inputs):
        return self.step(fb_valid=1, fb_data=data, **inputs)

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def result(self, sample_edge):
        while self.model.edge < sample_edge + qm.LATENCY:
            self.step()
        return self.outputs[sample_edge + qm.LATENCY], self.known[sample_edge + qm.LATENCY]

    def alloc(self, sample_edge):
        outputs, known = self.result(sample_edge)
        self.assert_alloc(outputs)
        return decode_alloc(outputs[1]), known

    @staticmethod
    def assert_alloc(outputs):
        if outputs[0] != 1 or qm.field(outputs[1], 79, 77) != qm.ALLOC_TYPE:
            raise AssertionError(f"no ALLOC in {outputs}")


def decode_alloc(data):
    return qm.AllocFields(priority=qm.field(data, 66, 64),
                          best=qm.field(data, 63, 60),
                          best_weight=qm.field(data, 59, 49),
                          second=qm.field(data, 48, 45),
                          second_weight=qm.field(data, 44, 34),
                          eligible=qm.field(data, 33, 14))


class LogTest(unittest.TestCase):

    def test_lg(self):
        # 0 by definition; 1 has p = 0 and f = 0
        self.assertEqual(qm.lg(0), 0)
        self.assertEqual(qm.lg(1), 0)
        # 5 = 101b: p = 2, f = 0100b (zero-filled) = 4, 64 + MANT[4] = 74
        self.assertEqual(qm.lg(5), 74)
        # 156 = 1001_1100b: p = 7, f = 0011b = 3, 224 + MANT[3] = 232
        self.assertEqual(qm.lg(156), 232)
        # 2^35 - 1: p = 34, f = 15, 1088 + 31 = 1119
        self.assertEqual(qm.lg(2**35 - 1), 1119)

    def test_mant_table(self):
        for fraction in range(16):
            self.assertEqual(qm.MANT[fraction], round(32 * math.log2(1 + fraction / 16)))

    def test_rate_table(self):
        # Spectral efficiency of 3GPP TS 38.214, section 5.2.2.1, 4-bit CQI table 1
        efficiency = (0, 0.1523, 0.2344, 0.3770, 0.6016, 0.8770, 1.1758, 1.4766,
                      1.9141, 2.4063, 2.7305, 3.3223, 3.9023, 4.5234, 5.1152, 5.5547)
        self.assertEqual(qm.RATE, tuple(round(value * 1024) for value in efficiency))

    def test_weight_range(self):
        # lg(RATE[15]) = lg(5688) = 32 * 12 + MANT[6] = 399, the largest rate log
        self.assertEqual(qm.lg(5688), 399)
        self.assertEqual(qm.weight(15, 0, 255), 399 + 1120 + 255)
        # smallest: lg(156) = 232 against lg of the largest average, 1119
        self.assertEqual(qm.weight(1, 2**35 - 1, 0), 232 + 1120 - 1119)
        self.assertEqual(qm.weight(0, 12345, 200), 0)


class UpdateTest(unittest.TestCase):

    def test_full_ack_at_shift_zero(self):
        qos = qm.QosEntry(mbr=2**20 - 1, shift=0)
        ack = qm.Record(qm.ACK, 0, amount=2**20 - 1, buffered=100)

        # (2^20 - 1) << 15 = 2^35 - 2^15 fits 35 bits
        state = qm.update(qm.ZERO_STATE, qos, ack, epoch=1)
        self.assertEqual(state.avg, 2**35 - 2**15)
        self.assertEqual(state.tag, 1)

        # 2^35 - 2^15 has p = 34, f = 15: lg = 1119, weight of CQI 15 is 399 + 1120 - 1119
        self.assertEqual(qm.weight(15, state.avg, 0), 400)

        # a second ACK in the slot saturates
        self.assertEqual(qm.update(state, qos, ack, epoch=1).avg, 2**35 - 1)

        # the next slot at shift 0 decays the whole average, then adds the ACK
        self.assertEqual(qm.update(state, qos, ack, epoch=2).avg, 2**35 - 2**15)

    def test_small_acks_at_shift_15(self):
        qos = qm.QosEntry(mbr=5000, shift=15)
        ack = qm.Record(qm.ACK, 0, amount=100, buffered=100)

        # a << (15 - 15) adds 100 raw, and 100 >> 15 = 0 never decays it
        state = qm.update(qm.ZERO_STATE, qos, ack, epoch=1)
        self.assertEqual(state.avg, 100)
        state = qm.update(state, qos, ack, epoch=2)
        self.assertEqual(state.avg, 200)
        state = qm.update(state, qos, ack, epoch=3)
        self.assertEqual(state.avg, 300)

        # 300 = 1_0010_1100b: p = 8, f = 2, lg = 256 + 5, so the weight drops by 261
        self.assertEqual(qm.weight(15, 0, 0) - qm.weight(15, state.avg, 0), 261)

    def test_repeated_tent_within_slot(self):
        qos = qm.QosEntry(mbr=4000)
        state = qm.ChannelState(tag=1)
        self.assertEqual(qm.eligible(50000, qos, state), 4000)

        # tentative 1500, 3000, 4500 against the MBR of 4000: 2500, 1000, 0
        for expected in (2500, 1000, 0):
            tent = qm.Record(qm.TENT, 0, amount=1500, buffered=50000)
            state = qm.update(state, qos, tent, epoch=1)
            self.assertEqual(qm.eligible(50000, qos, state), expected)
        self.assertEqual(state.tentative, 4500)

    def test_tent_against_deficit(self):
        # GBR 3000 tops up to 3000, TENT 1000 leaves 2000, a further 2500 floors at 0
        qos = qm.QosEntry(gbr=3000, mbr=10000)
        state = qm.update(qm.ZERO_STATE, qos, qm.Record(qm.TENT, 0, amount=1000), epoch=1)
        self.assertEqual((state.deficit, state.tentative), (2000, 1000))
        self.assertEqual(qm.eligible(50000, qos, state), 2000)
        state = qm.update(state, qos, qm.Record(qm.TENT, 0, amount=2500), epoch=1)
        self.assertEqual((state.deficit, state.tentative), (0, 3500))
        self.assertEqual(qm.eligible(50000, qos, state), 0)

    def test_new_bearer_clear(self):
        used = qm.ChannelState(avg=5000 << 15, deficit=1200, tentative=6000, cqi=0x123, tag=3)
        entry = qm.QosEntry(gbr=2000, mbr=9000, budget=50, shift=3, priority=2)
        reuse = qm.Record(qm.QOS_WR, 300, qos=entry, new_bearer=True)
        keep = qm.Record(qm.QOS_WR, 300, qos=entry, new_bearer=False)

        self.assertEqual(qm.update(used, entry, keep, epoch=3), used)
        cleared = qm.update(used, entry, reuse, epoch=3)
        self.assertEqual(cleared, qm.ChannelState())

        # the tag is 0, so an ACK in the same epoch still tops up: deficit 2000
        ack = qm.Record(qm.ACK, 300, amount=0, buffered=7000)
        state = qm.update(cleared, entry, ack, epoch=3)
        self.assertEqual(state.deficit, 2000)
        self.assertEqual(qm.eligible(7000, entry, state), 2000)

    def test_new_slot_clears_tentative_and_decays_once(self):
        qos = qm.QosEntry(gbr=1000, mbr=9000, shift=2)
        state = qm.ChannelState(avg=1 << 20, deficit=500, tentative=2000, tag=1)
        tent = qm.Record(qm.TENT, 0, amount=300, buffered=9000)

        # avg 2^20 - 2^18 = 786432, deficit 500 + 1000 - 300, tentative 0 + 300
        state = qm.update(state, qos, tent, epoch=2)
        self.assertEqual(state, qm.ChannelState(avg=786432, deficit=1200, tentative=300, tag=2))

        # same slot: no decay and no top-up
        state = qm.update(state, qos, tent, epoch=2)
        self.assertEqual(state, qm.ChannelState(avg=786432, deficit=900, tentative=600, tag=2))

    def test_csi_takes_slot_step(self):
        qos = qm.QosEntry(gbr=700)
        csi = qm.decode_record(qm.csi_record(9, [1, 2, 3]))
        state = qm.update(qm.ChannelState(tentative=50, tag=4), qos, csi, epoch=5)
        self.assertEqual(state, qm.ChannelState(deficit=700, cqi=0x321, tag=5))

    def test_deficit_saturates(self):
        qos = qm.QosEntry(gbr=2**20 - 1)
        state = qm.ChannelState(deficit=10, tag=1)
        state = qm.update(state, qos, qm.Record(qm.ACK, 0), epoch=2)
        self.assertEqual(state.deficit, 2**20 - 1)


class OutputTest(unittest.TestCase):

    def test_top_two_ties(self):
        self.assertEqual(qm.top_two([5, 7, 7, 3]), (1, 7, 2, 7))
        self.assertEqual(qm.top_two([0, 0, 0]), (0, 0, 1, 0))
        self.assertEqual(qm.top_two([9, 4, 9, 9]), (0, 9, 2, 9))
        self.assertEqual(qm.top_two([1, 2]), (1, 2, 0, 1))

    def test_boost(self):
        # thresholds -64, 0, 32 with boosts 10, 20, 30, the rest never reached
        curve = ((-64, 10), (0, 20), (32, 30)) + ((511, 99),) * 5
        # budget 500: lg = 287. delay 700: lg = 301, ratio 14, highest point met is 1
        self.assertEqual(qm.boost(700, 500, curve), 20)
        # delay 100: lg = 213, ratio -74 meets none
        self.assertEqual(qm.boost(100, 500, curve), 0)
        # delay 2000: lg = 320 + MANT[15] = 351, ratio 64
        self.assertEqual(qm.boost(2000, 500, curve), 30)
        self.assertEqual(qm.boost(2000, 0, curve), 0)

    def test_boost_takes_highest_index(self):
        # not sorted: point 6 is met after point 7 is not, so point 6 wins
        curve = ((0, 1),) + ((0, 0),) * 5 + ((-10, 77), (400, 5))
        self.assertEqual(qm.boost(100, 100, curve), 77)

    def test_boost_at_threshold(self):
        # equal delay and budget give a ratio of 0, which meets a threshold of 0
        curve = ((0, 12),) + ((511, 0),) * 7
        self.assertEqual(qm.boost(300, 300, curve), 12)
        # 250 = 1111_1010b: lg = 224 + 31 = 255 against lg(300) = 261
        self.assertEqual(qm.boost(250, 300, curve), 0)

    def test_late(self):
        self.assertEqual(qm.late(501, 500), True)
        self.assertEqual(qm.late(500, 500), False)
        self.assertEqual(qm.late(9000, 0), False)

    def test_alloc_word(self):
        fields = qm.AllocFields(priority=3, best=2, best_weight=1000, second=6,
                                second_weight=999, eligible=4321)
        expected = ((1 << 77) | (5 << 67) | (3 << 64) | (2 << 60) | (1000 << 49)
                    | (6 << 45) | (999 << 34) | (4321 << 14))
        self.assertEqual(qm.alloc_word(5, fields), expected)

    def test_qos_response(self):
        entry = qm.QosEntry(gbr=0xABCDE, mbr=0x12345, budget=0xFFFF, shift=9, priority=6)
        expected = ((5 << 77) | (1023 << 67) | (0xABCDE << 47) | (0x12345 << 27)
                    | (0xFFFF << 11) | (9 << 7) | (6 << 4))
        self.assertEqual(qm.qos_response(1023, entry), expected)

    def test_record_coding(self):
        data = qm.qos_write_record(77, 1, 2, 3, 4, 5, new_bearer=True)
        self.assertEqual(data, (4 << 77) | (77 << 67) | (1 << 47) | (2 << 27)
                         | (3 << 11) | (4 << 7) | (5 << 4) | (1 << 3))
        record = qm.decode_record(data)
        self.assertEqual(record.qos, qm.QosEntry(1, 2, 3, 4, 5))
        self.assertTrue(record.new_bearer)
        ack = qm.decode_record(qm.ack_record(3, 2**20 - 1, 2**24 - 1, 2**16 - 1))
        self.assertEqual((ack.amount, ack.buffered, ack.delay), (2**20 - 1, 2**24 - 1, 2**16 - 1))

    def test_curve_point(self):
        # bits 9:0 = 0x3E0 is -32, bits 17:10 = 40
        self.assertEqual(qm.curve_point((40 << 10) | 0x3E0), (-32, 40))
        self.assertEqual(qm.curve_data(-32, 40), (40 << 10) | 0x3E0)


class SliceTimingTest(unittest.TestCase):

    def setUp(self):
        self.bench = Bench()
        self.bench.reset()

    def test_latency(self):
        self.bench.record(qm.qos_write_record(4, 0, 1000, 0, 0, 6))
        edge = self.bench.record(qm.ack_record(4, 10, 300, 0))
        self.bench.idle(qm.LATENCY + 1)
        launched = [n for n, outputs in enumerate(self.bench.outputs) if outputs[0]]
        self.assertEqual(launched, [edge + qm.LATENCY])
        outputs, known = self.bench.result(edge)
        self.assertTrue(known)
        # MBR 1000 caps buffered 300 at 300, class 6, 10 bytes acked
        self.assertEqual(decode_alloc(outputs[1]).eligible, 300)
        self.assertEqual(outputs[2:], (1, 6, 10, 0))

    def test_reserved_and_csi_give_no_output(self):
        edges = [self.bench.record((code << 77) | (1 << 67)) for code in (0, 6, 7)]
        edges.append(self.bench.record(qm.csi_record(1, [5])))
        edges.append(self.bench.record(qm.qos_write_record(1, 0, 10, 0, 0, 0)))
        for edge in edges:
            self.assertEqual(self.bench.result(edge), (qm.IDLE_OUTPUTS, True))

    def test_first_gbr_visit_after_reset(self):
        # epoch 1 against the cleared tag 0 tops the deficit up without a strobe
        self.bench.record(qm.qos_write_record(12, 3000, 10000, 0, 0, 1))
        fields, known = self.bench.alloc(self.bench.record(qm.ack_record(12, 0, 50000, 0)))
        self.assertTrue(known)
        self.assertEqual(fields.eligible, 3000)

    def test_epoch_wraps_to_one(self):
        bench = self.bench
        bench.record(qm.qos_write_record(1, 1000, 5000, 0, 0, 0))
        bench.record(qm.qos_write_record(2, 1000, 5000, 0, 0, 0))

        # channel 1: top-up 1000 at epoch 1, spent by a TENT
        fields, _ = bench.alloc(bench.record(qm.tent_record(1, 1000, 8000, 0)))
        self.assertEqual(fields.eligible, 0)

        epochs = []
        for _ in range(15):
            bench.step(bc_slot=1)
            epochs.append(bench.model.epoch)
        self.assertEqual(epochs, list(range(2, 16)) + [1])

        # channel 2 was never visited (tag 0), so epoch 1 tops it up
        fields, _ = bench.alloc(bench.record(qm.ack_record(2, 0, 8000, 0)))
        self.assertEqual(fields.eligible, 1000)

        # channel 1 holds tag 1 after fifteen slots: the alias, no top-up
        fields, _ = bench.alloc(bench.record(qm.ack_record(1, 0, 8000, 0)))
        self.assertEqual(fields.eligible, 0)

    def test_slot_strobe_takes_effect_next_edge(self):
        bench = self.bench
        bench.record(qm.qos_write_record(3, 500, 5000, 0, 0, 0))
        bench.record(qm.tent_record(3, 500, 8000, 0))

        # sampled with the strobe: old epoch, deficit stays 0
        fields, _ = bench.alloc(bench.record(qm.ack_record(3, 0, 8000, 0), bc_slot=1))
        self.assertEqual(fields.eligible, 0)
        fields, _ = bench.alloc(bench.record(qm.ack_record(3, 0, 8000, 0)))
        self.assertEqual(fields.eligible, 500)

    def test_back_to_back_records(self):
        bench = self.bench
        bench.record(qm.qos_write_record(7, 0, 4000, 0, 0, 0))
        edges = [bench.record(qm.tent_record(7, 1500, 50000, 0)) for _ in range(3)]
        self.assertEqual([bench.alloc(edge)[0].eligible for edge in edges], [2500, 1000, 0])

    def test_qos_read(self):
        bench = self.bench
        bench.record(qm.qos_write_record(9, 10, 20, 30, 4, 5))
        outputs, known = bench.result(bench.record(qm.qos_read_record(9)))
        self.assertTrue(known)
        self.assertEqual(outputs, (1, qm.qos_response(9, qm.QosEntry(10, 20, 30, 4, 5)), 0, 0, 0, 0))


class SliceResetTest(unittest.TestCase):

    def test_unknown_before_reset(self):
        bench = Bench()
        bench.idle(5)
        self.assertEqual(bench.known, [False] * 5)
        bench.reset(300)
        self.assertFalse(bench.known[5])
        self.assertTrue(all(bench.known[6:]))
        self.assertTrue(bench.model.cleared)

    def test_reset_in_traffic(self):
        bench = Bench()
        bench.reset()
        bench.record(qm.qos_write_record(20, 0, 9000, 0, 0, 3))
        edges = [bench.record(qm.ack_record(20, 1000, 5000, 0)) for _ in range(12)]
        start = bench.model.edge + 1
        bench.reset()

        # the record 10 before the first reset edge still leaves, none after it
        self.assertEqual(bench.outputs[start][0], 1)
        self.assertEqual(edges[-10] + qm.LATENCY, start)
        self.assertTrue(all(outputs == qm.IDLE_OUTPUTS for outputs in bench.outputs[start + 1:]))

        # the first edge with reset low is accepted and sees the cleared entry
        outputs, known = bench.result(bench.record(qm.ack_record(20, 1000, 5000, 0)))
        self.assertTrue(known)
        self.assertEqual(decode_alloc(outputs[1]).eligible, 0)
        self.assertEqual(outputs[2:], (1, 0, 1000, 0))
        self.assertTrue(all(outputs == qm.IDLE_OUTPUTS
                            for outputs in bench.outputs[start + 1:-1]))

    def test_short_reset_makes_state_unknown(self):
        bench = Bench()
        bench.reset()
        bench.record(qm.qos_write_record(30, 0, 9000, 0, 0, 3))
        bench.idle(20)
        bench.reset(255)
        self.assertFalse(bench.model.cleared)

        # channel 30 may or may not have been swept; channel 31 was zero either way
        self.assertFalse(bench.result(bench.record(qm.qos_read_record(30)))[1])
        self.assertTrue(bench.result(bench.record(qm.qos_read_record(31)))[1])
        self.assertFalse(bench.alloc(bench.record(qm.ack_record(30, 1, 1, 0)))[1])

        # a new bearer rewrites the entry and clears the state
        bench.record(qm.qos_write_record(30, 0, 9000, 0, 0, 3, new_bearer=True))
        self.assertTrue(bench.alloc(bench.record(qm.ack_record(30, 1, 1, 0)))[1])

    def test_reset_clears_epoch_and_curve(self):
        bench = Bench()
        bench.reset()
        bench.step(bc_valid=1, bc_index=0, bc_data=qm.curve_data(-100, 9))
        bench.step(bc_slot=1)
        bench.idle(20)
        self.assertEqual(bench.model.epoch, 2)
        self.assertEqual(bench.model.curve()[0], (-100, 9))
        bench.reset()
        self.assertEqual(bench.model.epoch, 1)
        self.assertEqual(bench.model.curve(), qm.ZERO_CURVE)

    def test_slot_and_curve_during_reset_lost(self):
        bench = Bench()
        bench.reset(qm.RESET_SWEEP - 1)
        bench.step(rst=1, bc_slot=1, bc_valid=1, bc_index=2, bc_data=qm.curve_data(5, 5))
        bench.idle(12)
        self.assertEqual(bench.model.epoch, 1)
        self.assertEqual(bench.model.curve(), qm.ZERO_CURVE)


class CurveTest(unittest.TestCase):

    def setUp(self):
        self.bench = Bench()
        self.bench.reset()
        # budget 500 and delay 700 give a ratio of 14
        self.bench.record(qm.qos_write_record(40, 0, 9000, 500, 0, 0))
        self.bench.record(qm.csi_record(40, [15]))
        self.bench.idle(10)

    def late_ack(self):
        return qm.ack_record(40, 0, 100, 700)

    def test_window(self):
        bench = self.bench
        before = bench.record(self.late_ack())
        bench.idle(5)
        write = bench.step(bc_valid=1, bc_index=7, bc_data=qm.curve_data(10, 50))
        inside = bench.record(self.late_ack())
        after = bench.record(self.late_ack())
        self.assertEqual((before - write, inside - write, after - write), (-6, 1, 2))

        # weight of CQI 15 with zero average is 1519 before the boost
        fields, known = bench.alloc(before)
        self.assertEqual((fields.best_weight, known), (1519, True))
        fields, known = bench.alloc(inside)
        self.assertEqual((fields.best_weight, known), (1569, False))
        fields, known = bench.alloc(after)
        self.assertEqual((fields.best_weight, known), (1569, True))

    def test_window_without_effect_stays_known(self):
        bench = self.bench
        bench.step(bc_valid=1, bc_index=7, bc_data=qm.curve_data(100, 50))
        fields, known = bench.alloc(bench.record(self.late_ack()))
        self.assertEqual((fields.best_weight, known), (1519, True))

    def test_curve_delay(self):
        bench = Bench(curve_delay=-5)
        bench.reset()
        bench.record(qm.qos_write_record(40, 0, 9000, 500, 0, 0))
        bench.record(qm.csi_record(40, [15]))
        bench.idle(10)
        edge = bench.record(self.late_ack())
        bench.idle(4)
        bench.step(bc_valid=1, bc_index=7, bc_data=qm.curve_data(0, 7))
        fields, known = bench.alloc(edge)
        self.assertEqual((fields.best_weight, known), (1526, False))

    def test_write_just_before_short_reset(self):
        bench = Bench()
        bench.reset()
        bench.record(qm.qos_write_record(40, 0, 9000, 500, 0, 0, new_bearer=True))
        bench.record(qm.csi_record(40, [15]))
        bench.step(bc_valid=1, bc_index=7, bc_data=qm.curve_data(0, 7))
        bench.reset(3)
        bench.idle(10)
        self.assertEqual(bench.model.curve(), qm.ZERO_CURVE)

        # entry and state were not zero, so a short reset leaves them unknown
        self.assertFalse(bench.alloc(bench.record(self.late_ack()))[1])
        bench.record(qm.qos_write_record(40, 0, 9000, 500, 0, 0, new_bearer=True))
        bench.record(qm.csi_record(40, [15]))
        bench.idle(10)

        # the write may have landed after the clear
        fields, known = bench.alloc(bench.record(self.late_ack()))
        self.assertEqual((fields.best_weight, known), (1519, False))

        # a long reset settles it
        bench.reset()
        bench.record(qm.qos_write_record(40, 0, 9000, 500, 0, 0))
        bench.record(qm.csi_record(40, [15]))
        bench.idle(10)
        fields, known = bench.alloc(bench.record(self.late_ack()))
        self.assertEqual((fields.best_weight, known), (1519, True))


class CounterTest(unittest.TestCase):

    def setUp(self):
        self.top = qm.TopModel()

    def test_read_and_clear(self):
        top = self.top
        served = 0x100 + 8 * 2 + 5
        violations = 0x200 + 8 * 2 + 5
        top.apply_st(2, 5, 1500, 1)
        top.apply_st(2, 5, 0, 1)
        top.apply_st(2, 4, 700, 0)

        # a read in a cycle with its own ACK returns the count before that cycle
        self.assertEqual(top.read(served), 1500)
        top.apply_st(2, 5, 1500, 0)
        self.assertEqual(top.read(served), 1500)
        self.assertEqual(top.read(served), 0)
        self.assertEqual(top.read(violations), 2)
        self.assertEqual(top.read(violations), 0)
        self.assertEqual(top.read(0x100 + 8 * 2 + 4), 700)

    def test_saturation(self):
        top = self.top
        top.served[7][7] = 2**48 - 100
        top.apply_st(7, 7, 1000, 0)
        self.assertEqual(top.read(0x13F), 2**48 - 1)
        top.violations[0][0] = 2**32 - 1
        top.apply_st(0, 0, 0, 1)
        self.assertEqual(top.read(0x200), 2**32 - 1)

    def test_address_map(self):
        top = self.top
        self.assertEqual(top.write(3, (1 << 40) | 0x2ABCD), (3, 0x2ABCD))
        self.assertEqual(top.read(3), 0x2ABCD)
        self.assertIsNone(top.write(0x105, 99))
        self.assertIsNone(top.write(0x3FF, 99))
        top.apply_st(0, 0, 10, 0)
        for address in (0x008, 0x0FF, 0x140, 0x240, 0x3FF):
            self.assertEqual(top.read(address), 0)
        self.assertEqual(top.read(0x100), 10)


class VectorTest(unittest.TestCase):

    def test_subbands_from_package(self):
        with tempfile.TemporaryDirectory() as folder:
            package = Path(folder) / "qau_pkg.sv"
            package.write_text("package qau_pkg;\n  localparam int SUBBANDS = 6;\nendpackage\n")
            self.assertEqual(vectors.read_subbands(package), 6)
            package.write_text("package qau_pkg;\n  localparam int SUBBAND = 6;\nendpackage\n")
            with self.assertRaises(SystemExit):
                vectors.read_subbands(package)
            package.write_text("  localparam int SUBBANDS = 12;\n")
            with self.assertRaises(SystemExit):
                vectors.read_subbands(package)
            with self.assertRaises(SystemExit):
                vectors.read_subbands(Path(folder) / "missing.sv")

    def test_file_format(self):
        stims = [{"rst": 1}] * qm.RESET_SWEEP + [
            {"fb_valid": 1, "fb_data": qm.qos_read_record(1023)},
            {"bc_valid": 1, "bc_index": 7, "bc_data": 0x3FFFF, "bc_slot": 1},
        ] + [{}] * 10
        with tempfile.TemporaryDirectory() as folder:
            vectors.write_case("format", stims, folder, 8)
            stim_lines = (Path(folder) / "slice_format.stim").read_text().splitlines()
            expect_lines = (Path(folder) / "slice_format.expect").read_text().splitlines()

        self.assertTrue(stim_lines[0].startswith("// Generated by model/vectors.py"))
        self.assertTrue(expect_lines[0].startswith("// Generated by model/vectors.py"))
        stim_words = [int(line, 16) for line in stim_lines if not line.startswith("//")]
        expect_words = [int(line, 16) for line in expect_lines if not line.startswith("//")]
        self.assertTrue(all(len(line) == 27 for line in stim_lines + expect_lines
                            if not line.startswith("//")))
        self.assertEqual(len(stim_words), len(stims) + 1)
        self.assertEqual(len(expect_words), len(stims))
        self.assertEqual(stim_words[-1], 1 << 107)

        self.assertEqual(stim_words[0], 1 << 104)
        self.assertEqual(stim_words[256], (1 << 103) | (((5 << 77) | (1023 << 67)) << 23))
        self.assertEqual(stim_words[257], (1 << 22) | (7 << 19) | (0x3FFFF << 1) | 1)

        # edge 0 is before any reset; QOS_RD of a cleared channel leaves at edge 266
        self.assertEqual(expect_words[0] >> 107, 0)
        response = (5 << 77) | (1023 << 67)
        self.assertEqual(expect_words[266], (1 << 107) | (1 << 106) | (response << 26))
        for index in set(range(1, len(stims))) - {266}:
            self.assertEqual(expect_words[index], 1 << 107)

    def test_bad_stimulus_rejected(self):
        with tempfile.TemporaryDirectory() as folder:
            with self.assertRaises(ValueError):
                vectors.write_case("bad", [{"fb_vald": 1}], folder, 8)
            with self.assertRaises(ValueError):
                vectors.write_case("bad", [{"bc_index": 8}], folder, 8)


if __name__ == "__main__":
    unittest.main()
