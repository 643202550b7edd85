#!/usr/bin/env python3
"""Nets of the routed U stage that the ECO 1 patch connects to, found by function.

Inputs: the routed netlist (write_verilog of the revision that ECO 1 starts
from) and the slow-corner Liberty files that give the cells' functions.
Output: a Tcl file that sets the array eco1_net (signal name to net name) and
eco1_pin (boundary name to instance and pin), which flow/eco/eco1.tcl reads.

The avg update's cone, from the registers around the U stage to the D pins
of state_u[0..34], is simulated on random register values, and each net is
named by the RTL signal whose values it carries (update_model.py). The
synthesized subtraction has no carry-in net: its +1 went into the logic of
bit 0, which hands bit 1 one carry of weight +2 and one borrow of weight -2.
These two pins are found by forcing each input pin of the next column and
watching the sum change. The patch is then simulated in full against the
model with the rounding, and the script fails if any vector differs.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netsim  # noqa: E402
import update_model  # noqa: E402

STATE = "u_core.u_update.state_u[{}]$_DFF_P_"


def leaf_values(netlist, leaves, values, mask):
    given = {}
    for leaf in leaves:
        instance, pin = netlist.driver[leaf]
        match = re.match(r"(.*?)(?:\[(\d+)\])?\$", instance)
        if not match or match.group(1) not in values:
            sys.exit(f"match_nets: leaf {leaf} ({instance}) is no register of the model")
        value = values[match.group(1)][int(match.group(2) or 0)]
        given[leaf] = mask ^ value if pin == "QN" else value
    return given


def find(simulated, signature, mask, what):
    """The first net that carries the signature, in the cone's order."""
    for net, value in simulated.items():
        if value == signature:
            return net
    sys.exit(f"match_nets: no net carries {what}")


def weights(netlist, order, given, ends, planes, values, pins, base):
    """For each pin and weight, the vectors in which flipping the pin changes
    avg_sum by that weight, up where the pin rises and down where it falls."""
    deltas = (-2, -1, 1, 2)
    expected = {delta: update_model.model(planes, values, False, offset=delta)["state_next"]
                for delta in deltas}
    found = {}
    for pin, net in pins:
        flipped = dict(given)
        flipped["eco_flipped"] = planes.mask ^ base[net]
        result = netlist.evaluate(order, flipped, planes.mask, patch={pin: "eco_flipped"})
        agree = {}
        for delta in deltas:
            agree[delta] = planes.mask
            for bit, end in enumerate(ends):
                agree[delta] &= planes.mask ^ (result[end] ^ expected[delta][bit])
        rises = planes.mask ^ base[net]
        found[pin] = {weight: bin((agree[weight] & rises) | (agree[-weight] & base[net])).count("1")
                      for weight in deltas}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the starting revision")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--out", required=True, help="Tcl file of the nets and pins found")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cache", help="file that keeps the parsed Liberty functions")
    args = parser.parse_args()

    functions, sequential = netsim.read_liberty(args.lib, cache=args.cache)
    netlist = netsim.Netlist(args.netlist, functions, sequential)
    ends = [netlist.pin_net(STATE.format(bit), "D") for bit in range(update_model.AVG_BITS)]
    order = netlist.cone(ends)
    leaves = netlist.leaves(order, ends)
    planes = update_model.Planes(args.vectors, args.seed)
    mask = planes.mask
    values = update_model.register_values(planes)
    given = leaf_values(netlist, leaves, values, mask)
    base = netlist.evaluate(order, given, mask)
    model = update_model.model(planes, values, False)
    for bit, end in enumerate(ends):
        if base[end] != model["state_next"][bit]:
            sys.exit(f"match_nets: the model differs from the netlist at state_u[{bit}]")
    print(f"match_nets: {len(order)} cells and {len(leaves)} registers in the cone, "
          f"model equal on {args.vectors} vectors")

    # signals of the operand and the decay shifter, which stages by 8, 4, 2, 1
    avg = model["avg"]
    shift = model["shift"]
    inverse = [mask ^ bit for bit in shift]
    by8 = planes.mux(shift[3], avg[8:] + [0] * 8, avg)
    by4 = planes.mux(shift[2], by8[4:] + [0] * 4, by8)
    by2 = planes.mux(shift[1], by4[2:] + [0] * 2, by4)
    step = model["slot_step"]
    decay_n = mask ^ model["decay"][0]
    ack = model["ack_term"][0]
    wanted = {
        "avg_1": avg[1], "avg_7": avg[7], "avg_9": avg[9],
        "by8_3": by8[3], "by8_5": by8[5], "by2_0": by2[0],
        "shift_1": shift[1], "shift_2": shift[2], "shift_3": shift[3],
        "shift_1_n": inverse[1], "shift_2_n": inverse[2], "shift_3_n": inverse[3],
        "step_odd": step & shift[0], "step_even": step & inverse[0],
        "decay_0_n": decay_n,
        "avg_0": avg[0], "ack_0": ack,
        "avg_ack_0_n": mask ^ (avg[0] ^ ack),
        "avg_or_ack_0": avg[0] | ack,
    }
    # cells' outputs first, so that a register's own QN is taken last
    simulated = {net: base[net] for net in order}
    simulated.update(given)
    nets = {name: find(simulated, signature, mask, name) for name, signature in wanted.items()}

    # bit 0: the loads of the bit-0 nets that lie in the next column, with
    # the weight that each gives to the sum
    column = {nets["decay_0_n"], nets["avg_ack_0_n"], nets["avg_or_ack_0"]}
    inside = set(column)
    for net in order:
        instance, _ = netlist.driver[net]
        master, pins = netlist.instances[instance]
        inputs = {pins[pin] for pin in functions[master][netlist.driver[net][1]][1]}
        if inputs <= inside:
            inside.add(net)
    sum_0 = find({net: base[net] for net in inside}, model["avg_sum"][0], mask, "avg_sum[0]")
    boundary = []
    for net in inside:
        for instance, pin in netlist.loads.get(net, []):
            master, pins = netlist.instances[instance]
            outputs = [pins[out] for out in functions.get(master, {}) if out in pins]
            if outputs and not set(outputs) & inside:
                boundary.append(((instance, pin), net))
    found = weights(netlist, order, given, ends, planes, values, boundary, base)
    carry = borrow = None
    for (pin, net) in boundary:
        scores = found[pin]
        best = max(scores, key=scores.get)
        print(f"match_nets: {pin[0]}/{pin[1]} on {net} has weight {best:+d} "
              f"({scores[best]} of {args.vectors} vectors)")
        if best == 2 and net == nets["avg_or_ack_0"]:
            carry = pin
        elif best == -2:
            borrow = pin
    if carry is None or borrow is None:
        sys.exit("match_nets: bit 0 does not hand over one carry and one borrow")

    # The patch, simulated:
    #   by4_low = shift[2] ? by8[3] : (shift[3] & avg[7])
    #   by8_odd = shift[3] ? avg[9] : avg[1]
    #   by2_low = shift[1] ? (shift[2] ? by8[5] : by8_odd) : by4_low
    #   round_up = step & shift[0] & by2[0] | step & !shift[0] & by2_low
    #   borrow = !(!decay[0] & !(same & round_up) | !(same | round_up)),
    #     the majority of same = !(avg[0] ^ ack[0]), decay[0] and round_up
    # by2_low is bit -1 of the shifter's stage by 2, avg[shift - 1] for an
    # even shift. Bit 0 is then taken apart anew: avg[0] + ack[0] is
    # 2 (avg[0] & ack[0]) + (avg[0] ^ ack[0]), and the rest,
    # (avg[0] ^ ack[0]) - decay[0] - round_up, is a full subtractor with its
    # difference on the sum bit and its borrow on the borrow pin. The carry
    # pin then takes avg[0] & ack[0], which is early, and only the borrow
    # waits for the decay and the rounding, as it did for the decay alone.
    v = simulated
    by4_low = (v[nets["shift_2_n"]] & v[nets["shift_3"]] & v[nets["avg_7"]]) | (v[nets["shift_2"]] & v[nets["by8_3"]])
    by8_odd = (v[nets["shift_3"]] & v[nets["avg_9"]]) | (v[nets["shift_3_n"]] & v[nets["avg_1"]])
    by2_low = ((v[nets["shift_1"]] & v[nets["shift_2"]] & v[nets["by8_5"]])
               | (v[nets["shift_1"]] & v[nets["shift_2_n"]] & by8_odd)
               | (v[nets["shift_1_n"]] & by4_low))
    round_up = (v[nets["step_odd"]] & v[nets["by2_0"]]) | (v[nets["step_even"]] & by2_low)
    decay_0 = mask ^ v[nets["decay_0_n"]]
    same_0 = v[nets["avg_ack_0_n"]]
    patched = dict(given)
    patched["eco_sum_0"] = v[sum_0] ^ round_up
    both_n = mask ^ (same_0 & round_up)
    neither = mask ^ (same_0 | round_up)
    patched["eco_borrow_0"] = mask ^ ((v[nets["decay_0_n"]] & both_n) | neither)
    patched["eco_carry_0"] = v[nets["avg_0"]] & v[nets["ack_0"]]
    patch = {borrow: "eco_borrow_0", carry: "eco_carry_0"}
    for instance, pin in netlist.loads[sum_0]:
        patch[(instance, pin)] = "eco_sum_0"
    result = netlist.evaluate(order, patched, mask, patch=patch)
    rounded = update_model.model(planes, values, True)
    if round_up != rounded["round_up"]:
        sys.exit("match_nets: round_up differs from the model")
    wrong = [bit for bit, end in enumerate(ends) if result[end] != rounded["state_next"][bit]]
    if wrong:
        sys.exit(f"match_nets: the patched netlist differs from the rounding model at bits {wrong}")
    active = bin(rounded["round_up"]).count("1")
    print(f"match_nets: patch equal to the rounding model on {args.vectors} vectors, "
          f"{active} of them rounding up")

    with open(args.out, "w") as out:
        out.write("# nets and pins of the U stage for ECO 1, found by simulation\n")
        for name, net in sorted(nets.items()):
            out.write(f"set eco1_net({name}) {{{net}}}\n")
        out.write(f"set eco1_net(sum_0) {{{sum_0}}}\n")
        out.write(f"set eco1_pin(carry_0) {{{carry[0]} {carry[1]}}}\n")
        out.write(f"set eco1_pin(borrow_0) {{{borrow[0]} {borrow[1]}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
