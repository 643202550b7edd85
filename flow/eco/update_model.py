"""The U stage's averaged-rate update (rtl/qau_update.sv) on bit planes.

A signal of n bits is a list of n integers, bit k of each integer being the
signal's value in vector k. The registers around the stage get random values,
and the model gives every RTL signal of the avg update from them, with or
without the rounding of ECO 1.
"""

import random

AVG_BITS = 35
AVG_FRACTION = 15
ST_TAG_LO = 111
EPOCH_BITS = 4
STATE_USED_BITS = ST_TAG_LO + EPOCH_BITS
BYTES_LO = 47
BYTES_BITS = 20
NEW_BEARER = 3
TYPE_ACK, TYPE_TENT, TYPE_CSI, TYPE_QOS_WR = 1, 2, 3, 4

# registers that feed the avg update, with their widths
REGISTERS = {
    "u_core.u_update.state_u": STATE_USED_BITS,
    "u_core.u_state_banks.state_o": STATE_USED_BITS,
    "u_core.u_forward.bypass_o": 1,
    "u_core.u_qos_store.shift_o": 4,
    "u_core.type_o": 3,
    "u_core.epoch_o": EPOCH_BITS,
    "u_core.payload_o": BYTES_LO + BYTES_BITS,
}


class Planes:
    def __init__(self, count, seed):
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)

    def word(self, width, ones=0.5):
        if ones == 0.5:
            return [self.random.getrandbits(self.count) for _ in range(width)]
        return [sum(1 << k for k in range(self.count) if self.random.random() < ones)
                for _ in range(width)]

    def const(self, value, width):
        return [self.mask if (value >> i) & 1 else 0 for i in range(width)]

    def inv(self, a):
        return [self.mask ^ x for x in a]

    def mux(self, select, when_one, when_zero):
        return [(select & x) | ((self.mask ^ select) & y) for x, y in zip(when_one, when_zero)]

    def equal(self, a, value):
        result = self.mask
        for i, x in enumerate(a):
            result &= x if (value >> i) & 1 else self.mask ^ x
        return result

    def differ(self, a, b):
        result = 0
        for x, y in zip(a, b):
            result |= x ^ y
        return result

    def add(self, a, b, carry=0):
        total = []
        for x, y in zip(a, b):
            total.append(x ^ y ^ carry)
            carry = (x & y) | (x & carry) | (y & carry)
        return total

    def shift_right(self, a, amount):
        """a >> amount, amount being a list of planes, least significant first."""
        for stage, select in enumerate(amount):
            step = 1 << stage
            shifted = a[step:] + [0] * min(step, len(a))
            a = self.mux(select, shifted, a)
        return a

    def shift_left(self, a, amount):
        for stage, select in enumerate(amount):
            step = 1 << stage
            shifted = ([0] * step + a)[:len(a)]
            a = self.mux(select, shifted, a)
        return a

    def pick(self, a, index):
        """a[index] for an index given as planes."""
        result = 0
        for position, bit in enumerate(a):
            result |= bit & self.equal(index, position)
        return result


def model(planes, values, rounding, offset=0):
    """Signals of the avg update from register values {name: planes}."""
    p = planes
    signals = {}
    operand = p.mux(values["u_core.u_forward.bypass_o"][0],
                    values["u_core.u_update.state_u"], values["u_core.u_state_banks.state_o"])
    avg = operand[:AVG_BITS]
    tag = operand[ST_TAG_LO:ST_TAG_LO + EPOCH_BITS]
    kind = values["u_core.type_o"]
    payload = values["u_core.payload_o"]
    shift = values["u_core.u_qos_store.shift_o"]
    is_ack = p.equal(kind, TYPE_ACK)
    updates = is_ack | p.equal(kind, TYPE_TENT) | p.equal(kind, TYPE_CSI)
    clears = p.equal(kind, TYPE_QOS_WR) & payload[NEW_BEARER]
    slot_step = updates & p.differ(tag, values["u_core.epoch_o"])
    decay = [slot_step & x for x in p.shift_right(avg, shift)]
    bytes_ = payload[BYTES_LO:BYTES_LO + BYTES_BITS] + [0] * (AVG_BITS - BYTES_BITS)
    # (AVG_FRACTION - shift) on four bits is the complement of shift
    ack_term = [is_ack & x for x in p.shift_left(bytes_, p.inv(shift))]
    nonzero = shift[0] | shift[1] | shift[2] | shift[3]
    below = p.add(shift, p.const(15, 4))
    round_up = slot_step & nonzero & p.pick(avg[:15], below) if rounding else 0
    # {0,avg} - {0,decay} - round_up + {0,ack_term} on 36 bits
    difference = p.add(avg + [0], p.inv(decay + [0]), p.mask ^ round_up)
    avg_sum = p.add(difference, ack_term + [0])
    if offset:
        avg_sum = p.add(avg_sum, p.const(offset % (1 << (AVG_BITS + 1)), AVG_BITS + 1))
    saturate = avg_sum[AVG_BITS]
    avg_next = [x | saturate for x in avg_sum[:AVG_BITS]]
    state_next = [x & (p.mask ^ clears) for x in avg_next]
    signals.update(operand=operand, avg=avg, shift=shift, slot_step=slot_step, decay=decay,
                   ack_term=ack_term, round_up=round_up, nonzero=nonzero, avg_sum=avg_sum,
                   avg_next=avg_next, state_next=state_next, clears=clears, is_ack=is_ack)
    return signals


def register_values(planes):
    values = {name: planes.word(width) for name, width in REGISTERS.items()}
    # Half of the vectors take a slot step, and a quarter of them are ACKs.
    kind = values["u_core.type_o"]
    step = planes.word(1)[0]
    ack = planes.word(1)[0] & step
    kind[0] = (kind[0] & ~step) | (step & planes.mask) & (ack | planes.word(1)[0])
    kind[1] = (kind[1] & ~step) | (step & ~ack & planes.mask & planes.word(1)[0])
    kind[2] = kind[2] & ~step
    return values
