#!/usr/bin/env python3
"""Scenarios of the slice testbench, turned into vectors by the reference model."""

import argparse
import importlib.util
import itertools
import random
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

CHANNELS = 1024
BANK_CHANNELS = 128
LATENCY = 10
RESET_CYCLES = 300
FULL_RESET_CYCLES = 256

# Curve writes stay clear of every record's flight and of resets, because
# the specification leaves the order free close to a write.
CURVE_GUARD = 8

BYTES_MAX = (1 << 20) - 1
BUFFERED_MAX = (1 << 24) - 1
DELAY_MAX = (1 << 16) - 1

ACK = 1
TENT = 2
CSI = 3
QOS_WR = 4
QOS_RD = 5
RESERVED = (0, 6, 7)


# Record fields

def put(value, width, low):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value << low


def header(kind, channel):
    return put(kind, 3, 77) | put(channel, 10, 67)


def ack(channel, acked, buffered, delay, unused=0):
    return (header(ACK, channel) | put(acked, 20, 47) | put(buffered, 24, 23)
            | put(delay, 16, 7) | put(unused, 7, 0))


def tent(channel, allocated, buffered, delay, unused=0):
    return (header(TENT, channel) | put(allocated, 20, 47) | put(buffered, 24, 23)
            | put(delay, 16, 7) | put(unused, 7, 0))


def csi(channel, cqis, unused=0):
    data = header(CSI, channel) | put(unused, 31, 36)
    for subband, cqi in enumerate(cqis):
        data |= put(cqi, 4, 4 * subband)
    return data


def qos_wr(channel, gbr, mbr, budget, shift, priority, new_bearer=False, unused=0):
    return (header(QOS_WR, channel) | put(gbr, 20, 47) | put(mbr, 20, 27)
            | put(budget, 16, 11) | put(shift, 4, 7) | put(priority, 3, 4)
            | put(int(new_bearer), 1, 3) | put(unused, 3, 0))


def qos_rd(channel, unused=0):
    return header(QOS_RD, channel) | put(unused, 67, 0)


def reserved(channel, kind, payload):
    return header(kind, channel) | put(payload, 67, 0)


# Base-2 logarithm with five fraction bits, to place delays against a curve
MANT = (0, 3, 5, 8, 10, 13, 15, 17, 19, 21, 22, 24, 26, 27, 29, 31)


def log2_fixed(value):
    if value == 0:
        return 0
    position = value.bit_length() - 1
    return 32 * position + MANT[((value << 4) >> position) & 15]


def delays_across(budget, thresholds):
    """Delays whose ratio to the budget falls just below, on and midway past each threshold."""
    first_delay = {}
    for delay in range(DELAY_MAX + 1):
        first_delay.setdefault(log2_fixed(delay) - log2_fixed(budget), delay)
    ratios = sorted(first_delay)
    bounds = sorted(thresholds) + [ratios[-1] + 1]
    chosen = []
    for low, high in zip(bounds, bounds[1:]):
        inside = [r for r in ratios if low <= r < high]
        below = [r for r in ratios if r < low]
        picks = ([below[-1]] if below else []) + ([inside[0], inside[len(inside) // 2]] if inside else [])
        chosen += [first_delay[r] for r in picks if first_delay[r] not in chosen]
    return chosen


def curve_data(threshold, boost):
    if not -512 <= threshold <= 511:
        raise ValueError(f"threshold {threshold} out of range")
    return put(threshold & 0x3FF, 10, 0) | put(boost, 8, 10)


# Random contents

def random_qos(rng, channel, new_bearer=False, gbr_share=0.5):
    gbr = rng.randint(500, 20000) if rng.random() < gbr_share else 0
    return qos_wr(channel,
                  gbr=gbr,
                  mbr=rng.randint(max(gbr, 2000), 60000),
                  budget=0 if rng.random() < 0.25 else rng.randint(200, 20000),
                  shift=rng.randint(0, 15),
                  priority=rng.randint(0, 7),
                  new_bearer=new_bearer)


def random_cqis(rng):
    return [rng.randint(0, 15) for _ in range(9)]


def random_ack(rng, channel):
    return ack(channel, rng.randint(0, 30000), rng.randint(0, 200000), rng.randint(0, 30000))


def random_tent(rng, channel):
    return tent(channel, rng.randint(100, 6000), rng.randint(0, 200000), rng.randint(0, 30000))


def random_record(rng, kind, channel):
    if kind == "ACK":
        return random_ack(rng, channel)
    if kind == "TENT":
        return random_tent(rng, channel)
    if kind == "CSI":
        return csi(channel, random_cqis(rng))
    if kind == "QOS_WR":
        return random_qos(rng, channel)
    if kind == "QOS_NEW":
        return random_qos(rng, channel, new_bearer=True)
    if kind == "QOS_RD":
        return qos_rd(channel)
    if kind == "RESERVED":
        return reserved(channel, rng.choice(RESERVED), rng.getrandbits(67))
    raise ValueError(kind)


# Per-edge stimulus

class Case:
    def __init__(self):
        self.edges = []

    def edge(self, rst=0, data=None, slot=0, curve=None):
        stimulus = {"rst": rst, "fb_valid": 0, "fb_data": 0, "bc_valid": 0,
                    "bc_index": 0, "bc_data": 0, "bc_slot": slot}
        if data is not None:
            stimulus["fb_valid"] = 1
            stimulus["fb_data"] = data
        if curve is not None:
            stimulus["bc_valid"] = 1
            stimulus["bc_index"], stimulus["bc_data"] = curve
        self.edges.append(stimulus)

    def reset(self, cycles, first=None, last=None):
        for cycle in range(cycles):
            data = first if cycle == 0 else last if cycle == cycles - 1 else None
            self.edge(rst=1, data=data)

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.edge()

    def record(self, data, slot=0):
        self.edge(data=data, slot=slot)

    def records(self, datas):
        for data in datas:
            self.record(data)

    def slot(self):
        self.edge(slot=1)

    def curve(self, points):
        self.idle(LATENCY + CURVE_GUARD)
        for index, (threshold, boost) in enumerate(points):
            self.edge(curve=(index, curve_data(threshold, boost)))
        self.idle(CURVE_GUARD)

    def drain(self):
        self.idle(LATENCY + 4)


def check_case(name, edges):
    records = [n for n, edge in enumerate(edges) if edge["fb_valid"]]
    resets = [n for n, edge in enumerate(edges) if edge["rst"]]
    if not resets or resets[0] != 0 or sum(1 for edge in edges[:FULL_RESET_CYCLES] if edge["rst"]) < FULL_RESET_CYCLES:
        raise ValueError(f"{name}: must open with a full reset")
    if any(edge["fb_valid"] or edge["rst"] for edge in edges[-(LATENCY + 2):]):
        raise ValueError(f"{name}: must end with idle cycles")
    for n, edge in enumerate(edges):
        if not edge["bc_valid"]:
            continue
        near = [m for m in records if n - LATENCY - CURVE_GUARD <= m <= n + CURVE_GUARD]
        near += [m for m in resets if abs(m - n) <= CURVE_GUARD]
        if near:
            raise ValueError(f"{name}: curve write at edge {n} too close to edge {near[0]}")


RISING_CURVE = [(-512, 0), (-64, 6), (0, 20), (32, 40), (64, 64), (128, 96), (192, 140), (256, 200)]


def set_up(case, rng, channels, gbr_share=0.5):
    for channel in channels:
        case.record(random_qos(rng, channel, gbr_share=gbr_share))
    for channel in channels:
        case.record(csi(channel, random_cqis(rng)))


# Sustained traffic: full rounds of ACK and TENT, one a channel

def workload():
    rng = random.Random(1)
    case = Case()
    case.reset(RESET_CYCLES)
    case.curve(RISING_CURVE)

    for channel in range(CHANNELS):
        gbr = rng.randint(500, 20000) if channel % 3 else 0
        budget = 0 if channel % 7 == 0 else rng.randint(200, 20000)
        case.record(qos_wr(channel, gbr=gbr, mbr=rng.randint(max(gbr, 2000), 60000),
                           budget=budget, shift=channel % 16, priority=(channel // 16) % 8))
    for channel in range(CHANNELS):
        case.record(csi(channel, random_cqis(rng)))

    for round_index in range(3):
        if round_index > 0:
            case.idle()
            case.slot()
            case.idle()
        order = list(range(CHANNELS))
        if round_index > 0:
            rng.shuffle(order)
        for channel in order:
            if rng.random() < 0.5:
                case.record(ack(channel, rng.randint(0, 20000), rng.randint(0, 300000), rng.randint(0, 30000)))
            else:
                case.record(tent(channel, rng.randint(0, 10000), rng.randint(0, 300000), rng.randint(0, 30000)))

    for channel in rng.sample(range(CHANNELS), 16):
        case.record(qos_rd(channel))
    case.drain()
    return case.edges


# Records that meet on one channel

PAIR_KINDS = ("ACK", "TENT", "CSI", "QOS_WR", "QOS_NEW", "QOS_RD", "RESERVED")
TRIPLE_KINDS = ("ACK", "TENT", "CSI", "QOS_WR", "QOS_NEW")


def hazards():
    rng = random.Random(2)
    case = Case()
    case.reset(RESET_CYCLES)
    case.curve(RISING_CURVE)

    # 32 channels a bank, spread over the words
    channels = [bank * BANK_CHANNELS + word for bank in range(8) for word in range(0, BANK_CHANNELS, 4)]
    by_bank = {bank: [c for c in channels if c // BANK_CHANNELS == bank] for bank in range(8)}
    fresh = [bank * BANK_CHANNELS + 1 for bank in range(8)]

    # first ACK of a GBR channel tops up before any slot strobe
    case.record(qos_wr(fresh[0], gbr=3000, mbr=10000, budget=2000, shift=4, priority=3))
    case.record(qos_wr(fresh[1], gbr=2500, mbr=10000, budget=0, shift=2, priority=6))
    case.record(ack(fresh[0], 1200, 50000, 1000))
    case.record(tent(fresh[0], 800, 48800, 1000))
    case.record(tent(fresh[1], 600, 50000, 500))
    case.record(tent(fresh[1], 600, 49400, 500))

    set_up(case, rng, channels)

    # CSI between ACKs of a late channel gives no output and keeps the boost
    late = fresh[2]
    case.record(qos_wr(late, gbr=0, mbr=40000, budget=1000, shift=3, priority=2))
    case.record(csi(late, [3, 5, 9, 9, 1, 0, 12, 4, 15]))
    case.idle(4)
    for distance in (1, 2, 3, 4):
        case.record(ack(late, 2000, 30000, 8000))
        case.records(random_ack(rng, rng.choice(channels)) for _ in range(distance - 1))
        case.record(csi(late, random_cqis(rng)))
        case.records(random_tent(rng, rng.choice(channels)) for _ in range(distance - 1))
        case.record(ack(late, 2000, 28000, 8000))
        case.idle(2)

    # repeated TENT within a slot runs eligible down to zero at the MBR
    capped = fresh[3]
    guaranteed = fresh[4]
    case.record(qos_wr(capped, gbr=0, mbr=4000, budget=500, shift=5, priority=1))
    case.record(qos_wr(guaranteed, gbr=2500, mbr=4000, budget=500, shift=5, priority=1))
    for spacing in (1, 1, 1, 2, 3, 5, 1):
        for channel in (capped, guaranteed):
            case.record(tent(channel, 1000, 50000, 200))
            case.idle(spacing - 1)

    # a new bearer reuses a channel in mid-traffic
    reused = fresh[5]
    case.record(qos_wr(reused, gbr=1500, mbr=30000, budget=3000, shift=6, priority=4))
    case.record(csi(reused, [7] * 9))
    case.record(tent(reused, 6000, 40000, 2500))
    case.record(ack(reused, 4000, 34000, 2600))
    case.record(qos_wr(reused, gbr=5000, mbr=20000, budget=800, shift=2, priority=7, new_bearer=True))
    case.record(ack(reused, 300, 25000, 900))
    case.record(tent(reused, 1000, 24700, 900))
    case.record(qos_wr(reused, gbr=0, mbr=9000, budget=0, shift=9, priority=0, new_bearer=True))
    case.record(tent(reused, 2000, 30000, 100))
    case.record(csi(reused, [15, 1] * 4 + [3]))
    case.record(ack(reused, 700, 28000, 100))
    case.idle(2)

    # every ordered pair at distances 1 to 5, other channels in between
    scenario = 0
    for first, second in itertools.product(PAIR_KINDS, repeat=2):
        for distance in range(1, 6):
            channel = channels[scenario % len(channels)]
            bank = channel // BANK_CHANNELS
            neighbours = [c for c in by_bank[bank] if c != channel]
            others = [c for c in channels if c // BANK_CHANNELS != bank]
            case.record(random_record(rng, first, channel))
            for gap in range(distance - 1):
                filler = rng.choice(neighbours if gap % 2 == 0 else others)
                case.record(random_record(rng, rng.choice(("ACK", "TENT", "CSI")), filler))
            case.record(random_record(rng, second, channel))
            case.record(random_ack(rng, rng.choice(others)))
            case.record(random_ack(rng, channel))
            case.record(qos_rd(channel))
            scenario += 1
            if scenario % 40 == 0:
                case.slot()

    # triples back to back, then a probe
    for index, kinds in enumerate(itertools.product(TRIPLE_KINDS, repeat=3)):
        channel = channels[(7 * index) % len(channels)]
        for kind in kinds:
            case.record(random_record(rng, kind, channel))
        case.record(random_tent(rng, channel))
        case.record(random_ack(rng, channel ^ 0x80))
        if index % 40 == 39:
            case.slot()

    # A QOS_RD or plain QOS_WR between a state writer and later readers of
    # the channel must leave the state as the writer left it. Fillers use the
    # same word in other banks and other words in the same bank.
    for index, (lead, passive, reader, distance) in enumerate(itertools.product(
            range(4), ("QOS_RD", "QOS_WR"), ("ACK", "TENT", "QOS_RD"), range(1, 6))):
        channel = channels[(11 * index + 3) % len(channels)]
        same_word = [channel ^ (bank << 7) for bank in range(1, 8)]
        same_bank = [c for c in by_bank[channel // BANK_CHANNELS] if c != channel]
        case.record(random_record(rng, rng.choice(("ACK", "TENT")), channel))
        case.records(random_record(rng, "ACK", rng.choice(same_bank)) for _ in range(lead))
        case.record(random_record(rng, passive, channel))
        for gap in range(distance - 1):
            filler = rng.choice(same_word if gap % 2 == 0 else same_bank)
            case.record(random_record(rng, rng.choice(("ACK", "TENT", "CSI", "QOS_RD")), filler))
        case.record(random_record(rng, reader, channel), slot=int(index % 6 == 5))
        case.record(random_tent(rng, channel))
        case.record(random_ack(rng, same_word[index % 7]))
        if index % 10 == 9:
            case.idle()

    # A QOS_WR that changes GBR and shift, then a strobe, then the first
    # visit: the top-up and decay must use the new entry exactly once.
    changed = fresh[7]
    case.record(qos_wr(changed, gbr=1000, mbr=60000, budget=900, shift=1, priority=2))
    case.record(csi(changed, [5, 9, 13, 2, 7, 11, 3, 15, 8]))
    for distance in range(1, 6):
        case.record(ack(changed, 40000, 90000, 600))
        case.record(qos_wr(changed, gbr=1000 + 700 * distance, mbr=60000, budget=900, shift=distance + 2, priority=2))
        case.record(qos_rd(changed))
        case.slot()
        case.records(random_ack(rng, changed ^ (bank << 7)) for bank in range(1, distance))
        case.record(tent(changed, 300, 90000, 600))
        case.record(qos_rd(changed))
        case.record(ack(changed, 0, 90000, 600))
        case.idle(2)

    # pairs across a slot strobe, the strobe 0 to 4 edges after the first
    crossing = fresh[6]
    case.record(qos_wr(crossing, gbr=4000, mbr=50000, budget=1000, shift=1, priority=5))
    case.record(csi(crossing, [2, 4, 6, 8, 10, 12, 14, 15, 1]))
    for distance in range(1, 5):
        for offset in range(0, distance + 1):
            for kind in ("TENT", "ACK"):
                builder = tent if kind == "TENT" else ack
                case.record(builder(crossing, 1500, 60000, 700))
                edges = [None] * distance
                for step in range(1, distance):
                    edges[step - 1] = random_ack(rng, rng.choice(channels))
                edges[distance - 1] = builder(crossing, 1500, 60000, 700)
                if offset == 0:
                    case.edges[-1]["bc_slot"] = 1
                for step, data in enumerate(edges, start=1):
                    case.edge(data=data, slot=int(step == offset))
                case.record(tent(crossing, 500, 60000, 700))
                case.idle(2)

    case.drain()
    return case.edges


# Field extremes

def fields():
    rng = random.Random(3)
    case = Case()
    case.reset(RESET_CYCLES)
    case.curve([(-512, 1), (-100, 10), (0, 30), (50, 60), (100, 90), (200, 130), (300, 180), (511, 255)])

    full_rate = 0
    small_ack = 1
    no_cqi = 2
    equal = 3
    no_budget = 4
    big_buffer = 5
    saturated = 6
    deficit = 7
    top_lane = 8
    extremes = 1023
    case.record(qos_wr(full_rate, gbr=0, mbr=BYTES_MAX, budget=100, shift=0, priority=7))
    case.record(qos_wr(small_ack, gbr=0, mbr=50000, budget=100, shift=15, priority=0))
    case.record(qos_wr(no_cqi, gbr=1000, mbr=5000, budget=65535, shift=7, priority=3))
    case.record(qos_wr(equal, gbr=0, mbr=5000, budget=1, shift=2, priority=4))
    case.record(qos_wr(no_budget, gbr=0, mbr=5000, budget=0, shift=2, priority=5))
    case.record(qos_wr(big_buffer, gbr=0, mbr=BYTES_MAX, budget=300, shift=3, priority=6))
    case.record(qos_wr(saturated, gbr=0, mbr=BYTES_MAX, budget=300, shift=3, priority=2))
    case.record(qos_wr(deficit, gbr=700000, mbr=BYTES_MAX, budget=300, shift=4, priority=1))
    case.record(qos_wr(top_lane, gbr=0, mbr=8000, budget=300, shift=4, priority=1))
    case.record(qos_wr(extremes, gbr=BYTES_MAX, mbr=BYTES_MAX, budget=DELAY_MAX, shift=15, priority=7, unused=7))
    case.record(qos_rd(extremes, unused=(1 << 67) - 1))
    case.record(csi(full_rate, [15] * 9))
    case.record(csi(small_ack, [1, 15, 2, 14, 3, 13, 4, 12, 5]))
    case.record(csi(no_cqi, [0] * 9, unused=(1 << 31) - 1))
    case.record(csi(equal, [9] * 9))
    case.record(csi(no_budget, [4, 8, 12, 15, 15, 12, 8, 4, 0]))
    case.record(csi(big_buffer, [6] * 9))
    case.record(csi(saturated, [11] * 9))
    case.record(csi(deficit, [5, 6, 7, 8, 9, 10, 11, 12, 13]))
    case.record(csi(top_lane, [1, 1, 1, 1, 1, 1, 1, 2, 15]))
    case.record(csi(extremes, [15] * 9))
    case.idle(2)

    # a zero average first, then the largest ACK twice at shift 0
    case.record(ack(full_rate, 0, 1000, 0))
    case.record(ack(full_rate, BYTES_MAX, 1000, 65535))
    case.record(ack(full_rate, BYTES_MAX, 1000, 65535))
    case.record(ack(full_rate, 0, 1000, 1))
    case.idle(3)
    case.record(ack(full_rate, BYTES_MAX, 0, 100))

    # small ACKs at shift 15 from zero
    for acked in (1, 1, 2, 100, 100, 100, 3000):
        case.record(ack(small_ack, acked, 10000, 50))
        case.idle(rng.randint(0, 4))

    # every lane at CQI 0, every lane equal, the ninth lane ignored
    case.record(ack(no_cqi, 10, 100, 0, unused=0x7F))
    case.record(tent(no_cqi, 0, 100, 65535))
    case.record(ack(equal, 10, 100, 0))
    case.record(ack(equal, 10, 100, 2))
    case.record(tent(equal, 0, 100, 1))
    case.record(ack(top_lane, 500, 20000, 300))
    case.record(ack(top_lane, 500, 20000, 301))

    # no budget gives no boost and never a late record
    case.record(ack(no_budget, 1000, 2000, 65535))
    case.record(tent(no_budget, 1000, 2000, 0))
    case.record(tent(no_budget, 1000, 2000, 1))

    # buffered bytes beyond 20 bits against the largest MBR
    for buffered in (BUFFERED_MAX, 1 << 20, (1 << 20) - 1, (1 << 20) + 5, 0):
        case.record(ack(big_buffer, 0, buffered, 300))
    case.record(tent(big_buffer, 1000, BUFFERED_MAX, 301))

    # tentative bytes saturate and the cap floors at zero
    case.record(tent(saturated, BYTES_MAX, BUFFERED_MAX, 10))
    case.record(tent(saturated, 5, BUFFERED_MAX, 10))
    case.record(tent(saturated, 0, BUFFERED_MAX, 10))
    case.idle(4)
    case.record(ack(saturated, 100, BUFFERED_MAX, 10))

    # the deficit saturates over slots and floors at zero
    case.record(tent(deficit, 500000, BUFFERED_MAX, 300))
    case.slot()
    case.record(tent(deficit, 100000, BUFFERED_MAX, 300))
    case.slot()
    case.record(tent(deficit, 0, BUFFERED_MAX, 300))
    case.record(tent(deficit, 1048000, BUFFERED_MAX, 300))
    case.record(tent(deficit, 1000, BUFFERED_MAX, 300))
    case.record(ack(deficit, 5, BUFFERED_MAX, 300))

    # the channel field and the QoS entry at their extremes
    case.record(ack(extremes, BYTES_MAX, BUFFERED_MAX, DELAY_MAX))
    case.record(tent(extremes, BYTES_MAX, BUFFERED_MAX, DELAY_MAX))
    case.record(qos_rd(extremes))
    case.record(qos_wr(extremes, gbr=0, mbr=0, budget=0, shift=0, priority=0))
    case.record(ack(extremes, 1, BUFFERED_MAX, DELAY_MAX))
    case.record(qos_rd(extremes))
    case.record(reserved(extremes, 0, (1 << 67) - 1))
    case.record(reserved(extremes, 6, (1 << 67) - 1))
    case.record(reserved(extremes, 7, (1 << 67) - 1))
    case.record(qos_rd(extremes))

    # delay ratios at both ends of the curve, each threshold on both sides
    ratio = 9
    case.record(qos_wr(ratio, gbr=0, mbr=30000, budget=1, shift=6, priority=3))
    case.record(csi(ratio, [10, 3] * 4 + [0]))
    case.record(qos_wr(ratio + 1, gbr=0, mbr=30000, budget=DELAY_MAX, shift=6, priority=3))
    case.record(csi(ratio + 1, [3, 10] * 4 + [0]))
    case.idle(4)
    case.record(ack(ratio, 10, 5000, DELAY_MAX))
    case.record(ack(ratio, 10, 5000, DELAY_MAX - 1))
    case.record(ack(ratio, 10, 5000, 1))
    case.record(ack(ratio, 10, 5000, 0))
    case.record(ack(ratio + 1, 10, 5000, 0))
    case.record(ack(ratio + 1, 10, 5000, 1))
    case.record(ack(ratio + 1, 10, 5000, DELAY_MAX))
    case.record(qos_wr(ratio + 2, gbr=0, mbr=30000, budget=256, shift=6, priority=3))
    case.record(csi(ratio + 2, [8] * 9))
    for delay in (64, 90, 91, 128, 180, 181, 256, 300, 362, 363, 512, 1000, 1448, 1449, 2048, 4096, 65534):
        case.record(ack(ratio + 2, 10, 5000, delay))

    # thresholds out of order: the highest index that passes wins
    case.curve([(511, 200), (-512, 3), (100, 50), (-512, 7), (511, 255), (0, 70), (-200, 20), (400, 240)])
    for delay in (0, 1, 100, 256, 257, 300, 2000, 20000, DELAY_MAX):
        case.record(ack(ratio + 2, 10, 5000, delay))
    case.record(ack(ratio, 10, 5000, DELAY_MAX))
    case.curve([(-512, 255)] * 8)
    case.record(ack(ratio + 1, 10, 5000, 0))
    case.record(ack(full_rate, 0, 5000, 0))
    case.record(ack(extremes, 0, 5000, 0))
    case.curve([(0, 0)] * 8)
    case.record(ack(ratio, 10, 5000, DELAY_MAX))

    # Ratios beyond +-256 against thresholds that a ratio 256 lower would
    # miss. The budgets of 1, 256 and 65535 shift the reachable ratios to
    # 0..511, -256..255 and -511..0.
    wide = 40
    budgets = (1, 256, DELAY_MAX)
    for offset, budget in enumerate(budgets):
        case.record(qos_wr(wide + offset, gbr=0, mbr=30000, budget=budget, shift=6, priority=offset))
        case.record(csi(wide + offset, [12, 4, 9, 1, 15, 7, 3, 11, 6][offset:] + [2] * offset))
    wide_curves = (
        [(-250, 11), (-150, 22), (-50, 33), (260, 44), (320, 55), (380, 66), (440, 77), (500, 88)],
        [(-512, 5), (-300, 15), (-200, 25), (-100, 35), (100, 45), (200, 55), (300, 65), (400, 75)],
    )
    for points in wide_curves:
        case.curve(points)
        thresholds = [threshold for threshold, _ in points]
        for offset, budget in enumerate(budgets):
            for delay in delays_across(budget, thresholds) + [1, 60000]:
                case.record(ack(wide + offset, 0, 5000, delay))
                case.record(tent(wide + offset, 0, 5000, delay))
    case.curve([(0, 0)] * 8)

    # Tiny odd averages at shift 15, where lg(avg) still reads bit 0
    tiny = 30
    tiny_acks = (3, 5, 7, 17, 31)
    for offset in range(len(tiny_acks)):
        case.record(qos_wr(tiny + offset, gbr=0, mbr=20000, budget=0, shift=15, priority=offset))
        case.record(csi(tiny + offset, [offset + 1, 15, 8, 2, 11, 5, 14, 9, 3]))
    case.idle(3)
    for offset, acked in enumerate(tiny_acks):
        case.record(ack(tiny + offset, acked, 8000, 20))
        case.record(tent(tiny + offset, 100, 8000, 20))

    stepped = tiny + len(tiny_acks)
    case.record(qos_wr(stepped, gbr=0, mbr=20000, budget=0, shift=15, priority=6))
    case.record(csi(stepped, [4, 13, 13, 1, 7, 10, 2, 6, 12]))
    case.idle(3)
    case.record(ack(stepped, 1, 8000, 20))
    for _ in range(16):
        case.record(ack(stepped, 2, 8000, 20))

    # an average of 6 decays to 5 once the shift drops to 2
    decayed = stepped + 1
    case.record(qos_wr(decayed, gbr=0, mbr=20000, budget=0, shift=15, priority=5))
    case.record(csi(decayed, [9, 9, 3, 14, 1, 6, 12, 8, 5]))
    case.idle(3)
    case.record(ack(decayed, 6, 8000, 20))
    case.record(qos_wr(decayed, gbr=0, mbr=20000, budget=0, shift=2, priority=5))
    case.slot()
    case.record(tent(decayed, 0, 8000, 20))
    case.record(ack(decayed, 0, 8000, 20))
    case.idle(2)

    # the epoch wraps from 15 to 1, and a cleared tag of 0 must still top up
    visited = 20
    aliased = 21
    cleared = 22
    case.record(qos_wr(visited, gbr=3000, mbr=60000, budget=0, shift=1, priority=2))
    case.record(qos_wr(aliased, gbr=3000, mbr=60000, budget=0, shift=1, priority=2))
    case.record(qos_wr(cleared, gbr=4000, mbr=60000, budget=0, shift=1, priority=2))
    case.record(csi(visited, [5] * 9))
    case.record(csi(aliased, [5] * 9))
    case.idle(2)
    case.slot()
    case.record(tent(aliased, 1000, 100000, 5))
    case.record(tent(cleared, 1000, 100000, 5))
    for strobe in range(16):
        case.record(tent(visited, 500, 100000, 5))
        case.record(ack(visited, 200, 100000, 5))
        case.slot()
        if strobe == 13:
            case.record(tent(cleared, 1000, 100000, 5))
            case.record(qos_wr(cleared, gbr=4000, mbr=60000, budget=0, shift=1, priority=2, new_bearer=True))
            case.record(tent(cleared, 1000, 100000, 5))
            case.record(tent(cleared, 1000, 100000, 5))
        if strobe == 14:
            case.record(tent(aliased, 1000, 100000, 5))
    case.record(tent(visited, 500, 100000, 5))
    case.record(tent(cleared, 1000, 100000, 5))
    case.record(tent(aliased, 1000, 100000, 5))

    case.drain()
    return case.edges


# Resets in mid-traffic, short and at the minimum length

def resets():
    rng = random.Random(4)
    case = Case()
    case.reset(RESET_CYCLES)

    # 256 channels that cover every QoS word and every bank word
    channels = [((word % 4) << 8) | word for word in range(256)]
    probe = channels[1]

    def dirty():
        for channel in channels:
            case.record(qos_wr(channel, gbr=rng.randint(1, 20000), mbr=rng.randint(20000, 60000),
                               budget=rng.randint(1, 20000), shift=rng.randint(0, 15),
                               priority=rng.randint(1, 7)))
        for channel in channels:
            case.record(csi(channel, [rng.randint(1, 15) for _ in range(9)]))
        for channel in channels:
            case.record(random_tent(rng, channel) if channel % 2 else random_ack(rng, channel))

    def traffic(count):
        for _ in range(count):
            channel = rng.choice(channels)
            kind = rng.choice(("ACK", "TENT", "TENT", "ACK", "QOS_RD", "CSI"))
            case.record(random_record(rng, kind, channel))

    def cleared_probe():
        case.record(qos_rd(probe))
        case.record(ack(probe, 100, 5000, 300))
        case.record(tent(channels[2], 100, 5000, 300))

    dirty()
    case.curve(RISING_CURVE)
    for _ in range(3):
        case.slot()
        traffic(8)

    # mid-traffic reset: records at the rising and falling reset edges
    traffic(40)
    case.idle()
    traffic(9)
    case.reset(RESET_CYCLES, first=random_ack(rng, probe), last=random_tent(rng, probe))
    cleared_probe()
    case.record(qos_wr(probe, gbr=2000, mbr=9000, budget=100, shift=3, priority=6))
    case.record(csi(probe, [12] * 9))
    case.record(ack(probe, 100, 5000, 30000))
    case.record(tent(probe, 100, 5000, 30000))
    traffic(30)

    # a short reset leaves the memories unknown
    case.idle()
    traffic(9)
    case.reset(100, first=random_tent(rng, probe))
    case.record(ack(probe, 100, 5000, 300))
    traffic(30)

    # the minimum reset clears every bank and QoS word
    dirty()
    case.curve(RISING_CURVE)
    traffic(12)
    case.idle()
    traffic(9)
    case.reset(FULL_RESET_CYCLES, first=qos_rd(probe), last=qos_rd(probe))
    cleared_probe()

    # Entries and CQI show at once. The average, deficit and tentative bytes
    # only show once the channel has an entry and CQI again, so they are
    # written without a new bearer, which would clear the state itself.
    for channel in channels:
        case.record(qos_rd(channel))
    for channel in channels:
        case.record(ack(channel, 100, 100000, 30000) if channel % 2 else tent(channel, 100, 100000, 30000))
    for channel in channels:
        case.record(qos_wr(channel, gbr=(channel % 3) * 4000, mbr=30000, budget=1000, shift=4, priority=channel % 8))
    for channel in channels:
        case.record(csi(channel, [(channel + lane) % 15 + 1 for lane in range(9)]))
    for channel in channels:
        case.record(tent(channel, 500, 100000, 800))
    case.idle(3)
    traffic(20)

    # a second minimum reset straight out of traffic
    case.idle()
    traffic(9)
    case.reset(FULL_RESET_CYCLES, first=random_ack(rng, probe), last=qos_rd(probe))
    cleared_probe()
    traffic(10)

    # Records that write no state just before, at and just after a minimum
    # reset. The state of the same word in five banks is made non-zero first.
    passive = [probe ^ (bank << 7) for bank in range(5)]
    for channel in passive:
        case.record(qos_wr(channel, gbr=3000, mbr=40000, budget=500, shift=3, priority=4))
        case.record(csi(channel, [6, 2, 9, 14, 1, 11, 7, 3, 12]))
        case.record(tent(channel, 1200, 40000, 700))
        case.record(ack(channel, 900, 40000, 700))
    case.record(tent(passive[0], 400, 40000, 700))
    case.record(qos_rd(passive[0]))
    case.record(qos_wr(passive[1], gbr=9000, mbr=50000, budget=800, shift=9, priority=1))
    case.record(qos_rd(passive[1]))
    case.record(qos_wr(passive[0], gbr=7000, mbr=30000, budget=200, shift=12, priority=5))
    case.reset(FULL_RESET_CYCLES, first=qos_rd(passive[0]),
               last=qos_wr(passive[2], gbr=5000, mbr=20000, budget=100, shift=7, priority=2))

    # first edge after the reset, then distances 1 to 5
    for distance, channel in enumerate(passive, start=1):
        if distance % 2:
            case.record(qos_rd(channel))
        else:
            case.record(qos_wr(channel, gbr=1000 * distance, mbr=20000, budget=300, shift=distance, priority=distance))
        case.records(qos_rd(passive[(distance + step) % 5]) for step in range(1, distance))
        case.record(ack(channel, 500, 30000, 400) if distance % 2 else tent(channel, 500, 30000, 400))
    for channel in passive:
        case.record(tent(channel, 100, 30000, 400))
        case.record(qos_rd(channel))
    traffic(10)

    case.drain()
    return case.edges


# Slot top-up, tentative reset and decay

def slots():
    rng = random.Random(5)
    case = Case()
    case.reset(RESET_CYCLES)
    case.curve(RISING_CURVE)

    guaranteed = 100
    second = 101
    case.record(qos_wr(guaranteed, gbr=2000, mbr=10000, budget=500, shift=2, priority=4))
    case.record(qos_wr(second, gbr=1200, mbr=3000, budget=0, shift=0, priority=1))
    case.record(csi(guaranteed, [9, 8, 7, 6, 5, 4, 3, 2, 1]))
    case.record(csi(second, [1, 2, 3, 4, 5, 6, 7, 8, 9]))

    # top-up and tentative reset at the exact edge of the epoch change
    for offset in (0, 1, 2, 5):
        case.record(tent(guaranteed, 500, 50000, 400))
        case.record(tent(second, 400, 50000, 400))
        case.record(tent(guaranteed, 500, 50000, 400))
        case.idle(offset)
        case.record(tent(guaranteed, 500, 50000, 400), slot=1)
        case.record(tent(guaranteed, 500, 50000, 400))
        case.record(tent(second, 400, 50000, 400))
        case.record(tent(guaranteed, 500, 50000, 400))
        case.idle(3)

    # several strobes without a visit top up once
    case.slot()
    case.idle()
    case.slot()
    case.idle()
    case.slot()
    case.record(tent(guaranteed, 0, 50000, 400))
    case.record(tent(second, 0, 50000, 400))

    # the average decays once a visited slot, at every shift
    decaying = list(range(200, 216))
    for shift, channel in enumerate(decaying):
        case.record(qos_wr(channel, gbr=0, mbr=50000, budget=1000, shift=shift, priority=shift % 8))
        case.record(csi(channel, [6, 7, 8, 9, 10, 11, 12, 13, 14]))
    for channel in decaying:
        case.record(ack(channel, 50000, 80000, 900))
        case.record(ack(channel, 30000, 80000, 900))
    for _ in range(3):
        case.slot()
        for channel in decaying:
            case.record(ack(channel, 0, 80000, 900))
            case.record(ack(channel, 0, 80000, 900))
    case.slot()
    case.idle()
    case.slot()
    for channel in decaying:
        case.record(ack(channel, 0, 80000, 900))
    for channel in decaying:
        case.record(ack(channel, rng.randint(0, 2000), 80000, 900), slot=int(channel == decaying[8]))

    case.drain()
    return case.edges


# Each bank in turn at full rate, with one QoS macro, for the static IR runs

BANK_SWEEPS = 4
PERIOD_NS = 0.909
bank_windows = {}


def edge_ns(edge):
    # the testbench samples word n at the rising edge half a period into cycle n
    return (edge + 0.5) * PERIOD_NS


def bank_hot():
    rng = random.Random(6)
    case = Case()
    case.reset(RESET_CYCLES)
    case.curve(RISING_CURVE)

    for bank in range(8):
        channels = list(range(bank * BANK_CHANNELS, (bank + 1) * BANK_CHANNELS))
        set_up(case, rng, channels)
        first = len(case.edges)
        for sweep in range(BANK_SWEEPS):
            order = channels[:]
            rng.shuffle(order)
            for index, channel in enumerate(order):
                kind = rng.choice(("ACK", "TENT", "ACK", "TENT", "ACK", "TENT", "QOS_RD"))
                case.record(random_record(rng, kind, channel), slot=int(sweep % 4 == 3 and index == 0))
        bank_windows[bank] = (edge_ns(first), edge_ns(len(case.edges) - 1))

    case.drain()
    return case.edges


def cases():
    generated = {
        "workload": workload(),
        "hazards": hazards(),
        "fields": fields(),
        "resets": resets(),
        "slots": slots(),
        "bank_hot": bank_hot(),
    }
    for name, edges in generated.items():
        check_case(name, edges)
    return generated


def main():
    parser = argparse.ArgumentParser(description="Write the slice testbench vectors.")
    parser.add_argument("--out", default=str(REPO / "tests" / "cases"))
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("vectors", REPO / "model" / "vectors.py")
    vectors = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(vectors)
    subbands = vectors.read_subbands()
    for name, edges in cases().items():
        checked = vectors.write_case(name, edges, args.out, subbands)
        print(f"slice_{name}: {len(edges)} cycles, {checked} checked")
    for bank, (first, last) in bank_windows.items():
        print(f"slice_bank_hot: bank {bank} from {first:.0f} to {last:.0f} ns")


if __name__ == "__main__":
    sys.exit(main())
