"""Reference model of the QoS rate and delay accounting unit."""

from collections import deque
from typing import NamedTuple

CHANNELS = 1024
LATENCY = 10
RESET_SWEEP = 256
EPOCH_LAST = 15
CURVE_POINTS = 8
SLICES = 8
CLASSES = 8

# Record codes
ACK = 1
TENT = 2
CSI = 3
QOS_WR = 4
QOS_RD = 5
ALLOC_TYPE = 1
QOS_RSP_TYPE = 5

# Field widths
BYTE_BITS = 20
BUFFERED_BITS = 24
AVG_BITS = 35
FRACTION_BITS = 15
WEIGHT_BITS = 11
LOG_OFFSET = 1120
SERVED_BITS = 48
VIOLATION_BITS = 32

# A curve write sampled at edge n is used by records sampled at n + 2 and
# later and by none sampled at n - 6 or earlier.
CURVE_SEEN = 2
CURVE_UNSEEN = 6

# A curve write this close before the last reset edge may land after the
# clear, because the clear and the write path have no stated order.
RESET_CURVE_WINDOW = 8

MANT = (0, 3, 5, 8, 10, 13, 15, 17, 19, 21, 22, 24, 26, 27, 29, 31)
RATE = (0, 156, 240, 386, 616, 898, 1204, 1512,
        1960, 2464, 2796, 3402, 3996, 4632, 5238, 5688)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def sat(value, width):
    return min(value, (1 << width) - 1)


def floor0(value):
    return max(value, 0)


def lg(x):
    if x == 0:
        return 0
    position = x.bit_length() - 1
    fraction = ((x << 4) >> position) & 15
    return 32 * position + MANT[fraction]


# Channel data

class QosEntry(NamedTuple):
    gbr: int = 0
    mbr: int = 0
    budget: int = 0
    shift: int = 0
    priority: int = 0


class ChannelState(NamedTuple):
    avg: int = 0
    deficit: int = 0
    tentative: int = 0
    cqi: int = 0
    tag: int = 0


class Record(NamedTuple):
    kind: int
    channel: int
    amount: int = 0
    buffered: int = 0
    delay: int = 0
    cqi: int = 0
    qos: QosEntry = QosEntry()
    new_bearer: bool = False


class AllocFields(NamedTuple):
    priority: int
    best: int
    best_weight: int
    second: int
    second_weight: int
    eligible: int


ZERO_ENTRY = QosEntry()
ZERO_STATE = ChannelState()
ZERO_CURVE = ((0, 0),) * CURVE_POINTS


# Record coding

def decode_record(data):
    kind = field(data, 79, 77)
    channel = field(data, 76, 67)
    if kind in (ACK, TENT):
        return Record(kind, channel,
                      amount=field(data, 66, 47),
                      buffered=field(data, 46, 23),
                      delay=field(data, 22, 7))
    if kind == CSI:
        return Record(kind, channel, cqi=field(data, 35, 0))
    if kind == QOS_WR:
        qos = QosEntry(gbr=field(data, 66, 47),
                       mbr=field(data, 46, 27),
                       budget=field(data, 26, 11),
                       shift=field(data, 10, 7),
                       priority=field(data, 6, 4))
        return Record(kind, channel, qos=qos, new_bearer=bool(field(data, 3, 3)))
    return Record(kind, channel)


def _put(value, width, low):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit {width} bits")
    return value << low


def _header(kind, channel):
    return _put(kind, 3, 77) | _put(channel, 10, 67)


def ack_record(channel, acked, buffered, delay):
    return (_header(ACK, channel) | _put(acked, 20, 47)
            | _put(buffered, 24, 23) | _put(delay, 16, 7))


def tent_record(channel, allocated, buffered, delay):
    return (_header(TENT, channel) | _put(allocated, 20, 47)
            | _put(buffered, 24, 23) | _put(delay, 16, 7))


def csi_record(channel, cqis):
    if len(cqis) > 9:
        raise ValueError("at most nine CQI fields")
    data = _header(CSI, channel)
    for subband, cqi in enumerate(cqis):
        data |= _put(cqi, 4, 4 * subband)
    return data


def qos_write_record(channel, gbr, mbr, budget, shift, priority, new_bearer=False):
    return (_header(QOS_WR, channel) | _put(gbr, 20, 47) | _put(mbr, 20, 27)
            | _put(budget, 16, 11) | _put(shift, 4, 7) | _put(priority, 3, 4)
            | _put(int(new_bearer), 1, 3))


def qos_read_record(channel):
    return _header(QOS_RD, channel)


def curve_data(threshold, boost_value):
    if not -512 <= threshold <= 511:
        raise ValueError("threshold is a signed 10-bit number")
    return _put(boost_value, 8, 10) | (threshold & 0x3FF)


def curve_point(data):
    threshold = field(data, 9, 0)
    if threshold & 0x200:
        threshold -= 0x400
    return threshold, field(data, 17, 10)


def apply_curve_writes(curve, writes):
    points = list(curve)
    for _, index, point in writes:
        points[index] = point
    return tuple(points)


# Update rules

def write_qos(qos, record):
    return record.qos if record.kind == QOS_WR else qos


def update(state, qos, record, epoch):
    if record.kind == QOS_WR:
        return ZERO_STATE if record.new_bearer else state
    if record.kind not in (ACK, TENT, CSI):
        return state

    avg, deficit, tentative, cqi, tag = state

    # slot step
    if tag != epoch:
        deficit = sat(deficit + qos.gbr, BYTE_BITS)
        tentative = 0
        avg -= avg >> qos.shift
        tag = epoch

    if record.kind == ACK:
        avg = sat(avg + (record.amount << (FRACTION_BITS - qos.shift)), AVG_BITS)
    elif record.kind == TENT:
        tentative = sat(tentative + record.amount, BYTE_BITS)
        deficit = floor0(deficit - record.amount)
    else:
        cqi = record.cqi

    return ChannelState(avg, deficit, tentative, cqi, tag)


# Outputs

def eligible(buffered, qos, state):
    value = min(buffered, floor0(qos.mbr - state.tentative))
    if qos.gbr:
        value = min(value, state.deficit)
    return value


def boost(delay, budget, curve):
    if budget == 0:
        return 0
    ratio = lg(delay) - lg(budget)
    value = 0
    for threshold, point_boost in curve:
        if ratio >= threshold:
            value = point_boost
    return value


def weight(cqi, avg, boost_value):
    if cqi == 0:
        return 0
    value = lg(RATE[cqi]) + LOG_OFFSET - lg(avg) + boost_value
    assert 0 < value < (1 << WEIGHT_BITS)
    return value


def top_two(weights):
    best = 0
    for subband in range(1, len(weights)):
        if weights[subband] > weights[best]:
            best = subband
    second = 1 if best == 0 else 0
    for subband in range(second + 1, len(weights)):
        if subband != best and weights[subband] > weights[second]:
            second = subband
    return best, weights[best], second, weights[second]


def alloc_fields(state, qos, record, curve, subbands):
    boost_value = boost(record.delay, qos.budget, curve)
    weights = [weight(field(state.cqi, 4 * i + 3, 4 * i), state.avg, boost_value)
               for i in range(subbands)]
    best, best_weight, second, second_weight = top_two(weights)
    return AllocFields(qos.priority, best, best_weight, second, second_weight,
                       eligible(record.buffered, qos, state))


def alloc_word(channel, fields):
    return (_header(ALLOC_TYPE, channel)
            | _put(fields.priority, 3, 64)
            | _put(fields.best, 4, 60)
            | _put(fields.best_weight, 11, 49)
            | _put(fields.second, 4, 45)
            | _put(fields.second_weight, 11, 34)
            | _put(fields.eligible, 20, 14))


def qos_response(channel, qos):
    return (_header(QOS_RSP_TYPE, channel)
            | _put(qos.gbr, 20, 47) | _put(qos.mbr, 20, 27)
            | _put(qos.budget, 16, 11) | _put(qos.shift, 4, 7)
            | _put(qos.priority, 3, 4))


def late(delay, budget):
    return budget != 0 and delay > budget


def st_event(qos, record):
    acked = record.amount if record.kind == ACK else 0
    return qos.priority, acked, int(late(record.delay, qos.budget))


IDLE_OUTPUTS = (0, 0, 0, 0, 0, 0)


class _InFlight(NamedTuple):
    record: Record
    qos: QosEntry
    state: ChannelState
    known: bool


# Marks a pipeline slot whose content is not known, before the first reset
_UNKNOWN = object()


class SliceModel:
    """One slice, stepped once per core_clk edge.

    A curve write sampled at edge n is used by the model for records sampled
    at edge n + curve_delay and later (1 by default, from -5 to 2). In the
    slice, records sampled from n - 5 to n + 1 may see it or not, so an ALLOC
    whose boost differs between those choices is returned with known False. A curve write that
    meets a reset is lost in the model, and one close enough to the last
    reset edge to have survived makes dependent outputs unknown as well.
    """

    def __init__(self, subbands=8, curve_delay=1):
        if not 2 <= subbands <= 9:
            raise ValueError("SUBBANDS must be 2 to 9")
        if not 1 - CURVE_UNSEEN <= curve_delay <= CURVE_SEEN:
            raise ValueError("curve_delay must be -5 to 2")
        self.subbands = subbands
        self.curve_delay = curve_delay

        # memories, unknown until a full reset sweep
        self.entries = [ZERO_ENTRY] * CHANNELS
        self.states = [ZERO_STATE] * CHANNELS
        self.entry_known = [False] * CHANNELS
        self.state_known = [False] * CHANNELS
        self.cleared = False

        self.epoch = 1
        self.edge = -1
        self.known = False
        self._reset_seen = False
        self._reset_cycles = 0
        self._pipeline = deque([_UNKNOWN] * LATENCY)

        # curve as the model uses it, and every curve the slice may hold
        self._curve = ZERO_CURVE
        self._curve_choices = {ZERO_CURVE}
        self._curve_writes = deque()
        self._writes_before_reset = []

    def cycle(self, rst, fb_valid, fb_data, bc_valid, bc_index, bc_data, bc_slot):
        self.edge += 1
        edge = self.edge

        self._settle_curve(edge - LATENCY - CURVE_SEEN)
        outputs, self.known = self._launch(self._pipeline.popleft(), edge - LATENCY)

        if rst:
            self._reset_edge()
            return outputs

        if self._reset_cycles:
            self._leave_reset(edge)

        if bc_valid:
            self._curve_writes.append((edge, bc_index, curve_point(bc_data)))

        item = self._accept(fb_data) if fb_valid else None
        self._pipeline.append(item if self._reset_seen else _UNKNOWN)

        if bc_slot:
            self.epoch = 1 if self.epoch == EPOCH_LAST else self.epoch + 1

        return outputs

    def curve(self):
        """Curve that the model uses for the next record sampled."""
        return apply_curve_writes(self._curve, self._visible_writes(self.edge + 1))

    # record processing

    def _accept(self, data):
        record = decode_record(data)
        if record.kind not in (ACK, TENT, CSI, QOS_WR, QOS_RD):
            return None

        channel = record.channel
        qos = self.entries[channel]
        state = update(self.states[channel], qos, record, self.epoch)
        self.states[channel] = state
        self.entries[channel] = write_qos(qos, record)

        if record.kind == QOS_WR:
            self.entry_known[channel] = True
            if record.new_bearer:
                self.state_known[channel] = True
        elif record.kind != QOS_RD:
            self.state_known[channel] = self.state_known[channel] and self.entry_known[channel]

        known = self.entry_known[channel] and self.state_known[channel]
        if record.kind == QOS_RD:
            known = self.entry_known[channel]
        return _InFlight(record, qos, state, known)

    def _launch(self, item, sample_edge):
        if item is _UNKNOWN:
            return IDLE_OUTPUTS, False
        if item is None or item.record.kind in (CSI, QOS_WR):
            return IDLE_OUTPUTS, True

        record = item.record
        if record.kind == QOS_RD:
            return (1, qos_response(record.channel, item.qos), 0, 0, 0, 0), item.known

        curve = apply_curve_writes(self._curve, self._visible_writes(sample_edge))
        fields = alloc_fields(item.state, item.qos, record, curve, self.subbands)
        priority, acked, is_late = st_event(item.qos, record)
        outputs = (1, alloc_word(record.channel, fields), 1, priority, acked, is_late)
        known = item.known and self._boost_settled(sample_edge, record, item.qos)
        return outputs, known

    # curve bookkeeping

    def _visible_writes(self, sample_edge):
        last = sample_edge - self.curve_delay
        return [write for write in self._curve_writes if write[0] <= last]

    def _settle_curve(self, last_edge):
        settled = []
        while self._curve_writes and self._curve_writes[0][0] <= last_edge:
            settled.append(self._curve_writes.popleft())
        if settled:
            self._curve = apply_curve_writes(self._curve, settled)
            self._curve_choices = {apply_curve_writes(choice, settled)
                                   for choice in self._curve_choices}

    def _boost_settled(self, sample_edge, record, qos):
        if qos.budget == 0:
            return True
        window = [write for write in self._curve_writes
                  if write[0] < sample_edge + CURVE_UNSEEN]
        boosts = set()
        for choice in self._curve_choices:
            for count in range(len(window) + 1):
                curve = apply_curve_writes(choice, window[:count])
                boosts.add(boost(record.delay, qos.budget, curve))
        return len(boosts) == 1

    # reset

    def _reset_edge(self):
        if self._reset_cycles == 0:
            self._start_reset()
        self._reset_seen = True
        self._reset_cycles += 1
        self._pipeline.append(None)
        self.epoch = 1
        self._curve = ZERO_CURVE
        self._curve_choices = {ZERO_CURVE}

        if self._reset_cycles == RESET_SWEEP:
            self.entries = [ZERO_ENTRY] * CHANNELS
            self.states = [ZERO_STATE] * CHANNELS
            self.entry_known = [True] * CHANNELS
            self.state_known = [True] * CHANNELS
            self.cleared = True

    def _start_reset(self):
        # Records in flight are dropped, but how much of their write lands
        # before the reset takes hold is not stated.
        in_flight = [item.record.channel for item in self._pipeline
                     if isinstance(item, _InFlight)]
        self._pipeline = deque([None] * len(self._pipeline))

        # The sweep starts wherever it stands, so a short reset leaves any
        # channel that was not already zero either cleared or not.
        for channel in range(CHANNELS):
            if self.entries[channel] != ZERO_ENTRY:
                self.entry_known[channel] = False
            if self.states[channel] != ZERO_STATE:
                self.state_known[channel] = False
        for channel in in_flight:
            self.entry_known[channel] = False
            self.state_known[channel] = False
        self.cleared = False

        self._writes_before_reset = list(self._curve_writes)
        self._curve_writes.clear()

    def _leave_reset(self, edge):
        last_reset_edge = edge - 1
        late_writes = [write for write in self._writes_before_reset
                       if write[0] >= last_reset_edge - RESET_CURVE_WINDOW]
        self._curve_choices = {apply_curve_writes(ZERO_CURVE, late_writes[count:])
                               for count in range(len(late_writes) + 1)}
        self._writes_before_reset = []
        self._reset_cycles = 0


class TopModel:
    """Eight slices with the top's curve shadow and counters.

    Counters and the shadow are modelled per transaction. Within one cycle a
    read-and-clear is applied before that cycle's st events, so the read
    returns the count before the cycle and the counter keeps the cycle's
    increment. The slices are stepped by the caller with their own cycle().
    """

    CURVE_BASE = 0x000
    SERVED_BASE = 0x100
    VIOLATION_BASE = 0x200

    def __init__(self, subbands=8, curve_delay=1):
        self.slices = [SliceModel(subbands, curve_delay) for _ in range(SLICES)]
        self.reset()

    def reset(self):
        self.curve = [0] * CURVE_POINTS
        self.served = [[0] * CLASSES for _ in range(SLICES)]
        self.violations = [[0] * CLASSES for _ in range(SLICES)]

    def apply_st(self, slice_index, priority, acked, is_late):
        served = self.served[slice_index]
        served[priority] = sat(served[priority] + acked, SERVED_BITS)
        if is_late:
            violations = self.violations[slice_index]
            violations[priority] = sat(violations[priority] + 1, VIOLATION_BITS)

    def _counter(self, address):
        for base, table in ((self.SERVED_BASE, self.served),
                            (self.VIOLATION_BASE, self.violations)):
            offset = address - base
            if 0 <= offset < SLICES * CLASSES:
                return table[offset // CLASSES], offset % CLASSES
        return None

    def read(self, address):
        if not 0 <= address < 1024:
            raise ValueError("gcfg_addr is 10 bits")
        if address < CURVE_POINTS:
            return self.curve[address]
        counter = self._counter(address)
        if counter is None:
            return 0
        table, priority = counter
        value = table[priority]
        table[priority] = 0
        return value

    def write(self, address, data):
        """Returns the bc write (index, data) that a curve write broadcasts."""
        if not 0 <= address < 1024:
            raise ValueError("gcfg_addr is 10 bits")
        if address >= CURVE_POINTS:
            return None
        self.curve[address] = field(data, 17, 0)
        return address, self.curve[address]
