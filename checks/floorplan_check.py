#!/usr/bin/env python3
"""Floorplan and scan rules of a placed level, from its DEF and the flow's settings."""

import argparse
import fnmatch
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

# slice outline
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.1

# levels
TOP_LAYER = {"slice": 6, "top": 7}
SCAN_CHAINS = {"slice": 4, "top": 5}
SLICES = 8
SLICE_CHAINS = 4
TOP_CORE_CHAINS = range(32, 36)
TOP_TMG_CHAIN = 36
CHANNEL_MAX_UM = 10.0

# DEF orientations without a rotation by 90 degrees: R0, MY, MX, R180
LEGAL_ORIENTATIONS = {"N", "FN", "FS", "S"}
MIRRORED_SOUTH = {"FS", "S"}

# Only synchronizer and reset synchronizer stages stay plain flops.
SYNCHRONIZER_STAGE = re.compile(r"(^|\.)(first|second)_stage(_n)?(\\?\[|\$|$)")

SLICE_PIN_SIDES = [
    ("fb_*", "west"),
    ("scan_in*", "west"),
    ("al_*", "east"),
    ("scan_out*", "east"),
    ("bc_*", "south"),
    ("st_*", "south"),
    ("core_clk", "south"),
    ("core_rst", "south"),
    ("scan_en", "south"),
]

TOP_STRIP_WEST = ["tmg_clk", "core_rst_n", "tmg_rst_n", "tmg_slot", "gcfg_valid", "gcfg_write",
                  "gcfg_addr*", "gcfg_wdata*"]
TOP_STRIP_EAST = ["gcfg_rvalid", "gcfg_rdata*"]
TOP_WEST = ["scan_en", "test_mode", "scan_in*"]
TOP_EAST = ["scan_out*"]


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    def is_block(self):
        return self.kind.startswith("BLOCK")

    def is_flop(self):
        return "CLK" in self.pins and ("D" in self.pins or "SI" in self.pins)

    def is_scan_flop(self):
        return self.is_flop() and "SI" in self.pins and "SE" in self.pins

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    core: tuple = (0.0, 0.0, 0.0, 0.0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    layers: set = field(default_factory=set)


class CheckError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                master = Master(words[1], "SITE" if words[0] == "SITE" else "")
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def section(words, name):
    """The statements of one DEF section, each a list of words."""
    start = next((i for i, word in enumerate(words) if word == name and words[i - 1] != "END"), None)
    if start is None:
        return []
    result = []
    statement = []
    index = start + 3
    while index < len(words):
        word = words[index]
        if word == "END" and words[index + 1] == name:
            return result
        if word == ";":
            if statement:
                result.append(statement)
            statement = []
        else:
            statement.append(word)
        index += 1
    raise CheckError(f"DEF section {name} has no end")


def routed_layers(statement):
    layers = set()
    for index, word in enumerate(statement[:-1]):
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW", "NOSHIELD"):
            candidate = statement[index + 1]
            if re.fullmatch(r"[A-Za-z]+[0-9]+", candidate):
                layers.add(candidate)
    return layers


def read_def(path):
    text = Path(path).read_text()
    words = text.split()
    design = Design()
    units_at = words.index("UNITS") if "UNITS" in words else -1
    if units_at >= 0:
        design.units = float(words[units_at + 3])
    scale = design.units

    die_at = words.index("DIEAREA")
    corners = []
    index = die_at + 1
    while words[index] != ";":
        if words[index] == "(":
            corners.append((float(words[index + 1]) / scale, float(words[index + 2]) / scale))
            index += 4
        else:
            index += 1
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    design.die = (min(xs), min(ys), max(xs), max(ys))

    rows = [line.split() for line in text.splitlines() if line.startswith("ROW ")]
    return design, words, rows, scale


def load_design(def_path, masters):
    design, words, rows, scale = read_def(def_path)

    # core: the rows' bounding box
    row_boxes = []
    for row in rows:
        site = masters.get(row[2])
        if site is None:
            raise CheckError(f"no LEF for site {row[2]}")
        x = float(row[3]) / scale
        y = float(row[4]) / scale
        count_x = int(row[7])
        count_y = int(row[9])
        step_x = float(row[11]) / scale if len(row) > 11 and row[10] == "STEP" else site.width
        step_y = float(row[12]) / scale if len(row) > 12 and row[10] == "STEP" else site.height
        east = x + (count_x - 1) * step_x + site.width
        north = y + (count_y - 1) * step_y + site.height
        row_boxes.append((x, y, east, north))
    if row_boxes:
        design.core = (min(b[0] for b in row_boxes), min(b[1] for b in row_boxes),
                       max(b[2] for b in row_boxes), max(b[3] for b in row_boxes))

    for statement in section(words, "COMPONENTS"):
        if statement[0] != "-":
            continue
        name, master = statement[1], statement[2]
        x = y = 0.0
        orient = ""
        status = "UNPLACED"
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                status = word
                x = float(statement[index + 2]) / scale
                y = float(statement[index + 3]) / scale
                orient = statement[index + 5]
        design.components[name] = Component(name, master, x, y, orient, status)

    for statement in section(words, "PINS"):
        if statement[0] != "-":
            continue
        pin = Pin(statement[1], statement[statement.index("NET") + 1] if "NET" in statement else "")
        for index, word in enumerate(statement):
            if word == "LAYER":
                design.layers.add(statement[index + 1])
                pin.layer = pin.layer or statement[index + 1]
            if word == "DIRECTION":
                pin.direction = statement[index + 1]
            if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(" and not pin.placed:
                pin.x = float(statement[index + 2]) / scale
                pin.y = float(statement[index + 3]) / scale
                pin.placed = True
        if "SPECIAL" not in statement:
            design.pins[pin.name] = pin

    for statement in section(words, "NETS"):
        if statement[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(statement) and statement[index] == "(":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
        design.nets[statement[1]] = connections
        design.layers |= routed_layers(statement)

    for statement in section(words, "SPECIALNETS"):
        design.layers |= routed_layers(statement)
    return design


def read_settings(path):
    """Variables that a flow settings file sets, each as a list of words."""
    script = (
        "set before [info vars]\n"
        "source [lindex $argv 0]\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {$name in $before || $name eq \"before\" || [array exists $name]} continue\n"
        "  puts \"$name\\t[join [set $name] \\x1f]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, text=True,
                            capture_output=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings {path} could not be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if value else []
    return settings


def layer_number(layer):
    match = re.search(r"([0-9]+)$", layer)
    return int(match.group(1)) if match else 0


def unescape(name):
    return name.replace("\\", "")


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def rule(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Netlist:
    """Pin connections of a DEF, for tracing chains and clocks through buffers."""

    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master(self, instance):
        component = self.design.components.get(instance)
        return self.masters.get(component.master) if component else None

    def is_buffer(self, instance):
        master = self.master(instance)
        return (master is not None and not master.is_flop() and not master.is_block()
                and len(master.inputs()) == 1 and len(master.outputs()) == 1)

    def loads(self, net, seen=None):
        """Sinks of a net, seen through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        sinks = []
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                port = self.design.pins.get(pin)
                if port is not None and port.direction == "OUTPUT":
                    sinks.append(("PIN", pin))
                continue
            master = self.master(instance)
            if master is None or master.pins.get(pin) != "INPUT":
                continue
            if self.is_buffer(instance):
                output = self.net_of.get((instance, master.outputs()[0]))
                if output:
                    sinks.extend(self.loads(output, seen))
            else:
                sinks.append((instance, pin))
        return sinks

    def clock_source(self, instance, pin="CLK", depth=0):
        """The port, or the last cell, that a clock pin traces back to."""
        net = self.net_of.get((instance, pin))
        if net is None or depth > 64:
            return None
        for other, other_pin in self.design.nets.get(net, []):
            if other == "PIN":
                return other_pin
            master = self.master(other)
            if master is None or master.pins.get(other_pin) != "OUTPUT":
                continue
            if "CLK" in master.pins and not master.is_flop():
                return self.clock_source(other, "CLK", depth + 1)
            if self.is_buffer(other):
                return self.clock_source(other, master.inputs()[0], depth + 1)
            return other
        return None

    def chain(self, start_net, end_port):
        """Flops from a scan input net to a scan output port, following SI and Q or QN."""
        flops = []
        net = start_net
        seen = set()
        while True:
            sinks = self.loads(net)
            scan_sinks = [(i, p) for i, p in sinks if p == "SI"]
            ports = [p for i, p in sinks if i == "PIN"]
            if end_port in ports:
                return flops, None
            if len(scan_sinks) != 1:
                where = flops[-1] if flops else start_net
                return flops, f"{len(scan_sinks)} scan inputs after {unescape(where)}"
            flop = scan_sinks[0][0]
            if flop in seen:
                return flops, f"loop at {unescape(flop)}"
            seen.add(flop)
            flops.append(flop)
            master = self.master(flop)
            outputs = [p for p in ("QN", "Q") if p in master.pins]
            nets = [self.net_of.get((flop, p)) for p in outputs]
            nets = [n for n in nets if n]
            if not nets:
                return flops, f"{unescape(flop)} drives nothing"
            net = nets[0]


def port_net(design, port):
    pin = design.pins.get(port)
    if pin is None:
        raise CheckError(f"port {port} is missing")
    return pin.net


def side_of(design, pin, tolerance):
    west, south, east, north = design.die
    distances = {
        "west": abs(pin.x - west),
        "east": abs(east - pin.x),
        "south": abs(pin.y - south),
        "north": abs(north - pin.y),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"


def check_pin_sides(report, design, rules, tolerance=1.0):
    wrong = []
    unplaced = []
    unruled = []
    checked = 0
    for name, pin in sorted(design.pins.items()):
        rule = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            unruled.append(name)
            continue
        checked += 1
        if not pin.placed:
            unplaced.append(name)
        elif side_of(design, pin, tolerance) != rule:
            wrong.append(f"{name} on {side_of(design, pin, tolerance)}, not {rule}")
    report.rule("pins/placed", not unplaced and not unruled and checked > 0,
                f"{checked} pins by rule, {len(unplaced)} unplaced {unplaced[:5]}, "
                f"{len(unruled)} with no rule {unruled[:5]}")
    report.rule("pins/sides", not wrong and checked > 0,
                f"{len(wrong)} of {checked} on the wrong side {wrong[:5]}")


def check_layers(report, design, settings, level):
    limit = TOP_LAYER[level]
    used = sorted(design.layers, key=layer_number)
    over = [layer for layer in used if layer_number(layer) > limit]
    report.rule("layers/design", not over, f"highest {used[-1] if used else 'none'}, limit M{limit}")
    signal = settings.get("signal_layers", [])
    if not signal:
        report.rule("layers/settings", False, "signal_layers is not set")
    else:
        highest = max(layer_number(part) for part in re.split(r"[-\s]", " ".join(signal)) if part)
        report.rule("layers/settings", highest <= limit, f"signal_layers {' '.join(signal)}, limit M{limit}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def check_macros(report, design, masters, settings, level):
    blocks = [(c, masters[c.master]) for c in design.components.values()
              if c.master in masters and masters[c.master].is_block()]
    report.rule("macros/present", bool(blocks), f"{len(blocks)} macros")

    rotated = [f"{unescape(c.name)} {c.orient}" for c, _ in blocks if c.orient not in LEGAL_ORIENTATIONS]
    report.rule("macros/orientation", not rotated, f"{len(rotated)} rotated by 90 degrees {rotated[:5]}")

    unplaced = [unescape(c.name) for c, _ in blocks if c.status not in ("PLACED", "FIXED")]
    report.rule("macros/placed", not unplaced, f"{len(unplaced)} unplaced {unplaced[:5]}")

    halo_words = settings.get("macro_halo", [])
    if not halo_words:
        report.rule("macros/halo", False, "macro_halo is not set")
    else:
        halo = float(halo_words[0])
        cells = [(c, masters[c.master]) for c in design.components.values()
                 if c.master in masters and not masters[c.master].is_block() and c.status != "UNPLACED"]
        intruders = []
        for macro, macro_master in blocks:
            box = box_of(macro, macro_master)
            keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            for cell, cell_master in cells:
                if overlaps(keep_out, box_of(cell, cell_master)):
                    intruders.append(f"{unescape(cell.name)} by {unescape(macro.name)}")
        report.rule("macros/halo", not intruders,
                    f"{len(intruders)} cells within {halo} um of a macro {intruders[:3]}")

    if level != "slice":
        return
    bank = settings.get("bank_macro", [""])[0]
    qos = settings.get("qos_macro", [""])[0]
    middle = (design.core[1] + design.core[3]) / 2
    banks = [(c, m) for c, m in blocks if c.master == bank]
    wrong = []
    for component, master in banks:
        centre = component.y + master.height / 2
        south = centre < middle
        if south != (component.orient in MIRRORED_SOUTH):
            wrong.append(f"{unescape(component.name)} {component.orient} in the {'south' if south else 'north'} row")
    report.rule("macros/bank_rows", bool(banks) and not wrong,
                f"{len(banks)} bank macros, {len(wrong)} not mirrored as their row needs {wrong[:3]}")
    stores = [box_of(c, m) for c, m in blocks if c.master == qos]
    bank_west = min((box_of(c, m)[0] for c, m in banks), default=0.0)
    west_of_banks = bool(stores) and all(box[2] <= bank_west for box in stores)
    report.rule("macros/qos_west", west_of_banks,
                f"{len(stores)} QoS macros, east edge {max((b[2] for b in stores), default=0):.1f} um, "
                f"banks from {bank_west:.1f} um")


def check_outline(report, design, log):
    west, south, east, north = design.core
    width, height = east - west, north - south
    ratio = width / height if height else 0.0
    report.rule("outline/aspect", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
                f"core {width:.1f} x {height:.1f} um, {ratio:.2f}:1, goal {ASPECT_RATIO}:1 "
                f"within {ASPECT_TOLERANCE}")
    if log is None:
        report.rule("outline/utilization", False, "no placement log")
        return
    text = Path(log).read_text()
    placement = text.find("global_placement")
    match = re.compile(r"Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization").search(text, max(placement, 0))
    if placement < 0 or match is None:
        report.rule("outline/utilization", False, f"{log} has no design area after a global placement")
        return
    utilization = 100.0 * float(match.group(1)) / (width * height)
    report.rule("outline/utilization",
                abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                f"{float(match.group(1)):.0f} um2 over {width * height:.0f} um2, {utilization:.1f}%, "
                f"goal {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT}")


def check_flops(report, netlist, chains, excluded):
    design, masters = netlist.design, netlist.masters
    in_chain = {}
    for chain, flops in chains.items():
        for flop in flops:
            in_chain.setdefault(flop, []).append(chain)
    flops = [c for c in design.components.values() if c.master in masters and masters[c.master].is_flop()]
    plain = [c.name for c in flops if not masters[c.master].is_scan_flop()]
    left_plain = [unescape(n) for n in plain if not SYNCHRONIZER_STAGE.search(unescape(n))]
    report.rule("scan/flops", not left_plain,
                f"{len(flops)} flops, {len(plain)} plain, {len(left_plain)} of them not synchronizer stages "
                f"{left_plain[:3]}")
    stitched_synchronizers = [unescape(n) for n in in_chain if SYNCHRONIZER_STAGE.search(unescape(n))]
    stitched_synchronizers += [unescape(n) for n in in_chain
                               if any(fnmatch.fnmatchcase(unescape(n), p) for p in excluded)]
    report.rule("scan/synchronizers", not stitched_synchronizers,
                f"{len(stitched_synchronizers)} synchronizer or excluded flops in a chain "
                f"{stitched_synchronizers[:3]}")
    scan = [c.name for c in flops if masters[c.master].is_scan_flop()]
    missing = [unescape(n) for n in scan if n not in in_chain]
    twice = [unescape(n) for n, where in in_chain.items() if len(where) > 1]
    report.rule("scan/coverage", not missing and not twice,
                f"{len(scan)} scan flops, {len(missing)} in no chain {missing[:3]}, {len(twice)} in two")


def trace_chains(report, netlist, ports):
    chains = {}
    for chain, (input_port, output_port) in ports.items():
        try:
            flops, problem = netlist.chain(port_net(netlist.design, input_port), output_port)
        except CheckError as error:
            flops, problem = [], str(error)
        chains[chain] = flops
        report.rule(f"scan/chain{chain}", problem is None and bool(flops),
                    f"{input_port} to {output_port}, {len(flops)} flops" + (f", broken: {problem}" if problem else ""))
    return chains


def check_slice(report, design, masters, settings, log):
    check_outline(report, design, log)
    check_macros(report, design, masters, settings, "slice")
    check_pin_sides(report, design, SLICE_PIN_SIDES)

    clock = design.pins.get("core_clk")
    centre = (design.die[0] + design.die[2]) / 2
    tolerance = 0.01 * (design.die[2] - design.die[0])
    report.rule("pins/clock_centre", clock is not None and abs(clock.x - centre) <= tolerance,
                f"core_clk at x {clock.x if clock else 0:.1f} um, centre {centre:.1f} within {tolerance:.1f}")

    check_layers(report, design, settings, "slice")

    chains_set = settings.get("scan_chains", [])
    count = int(chains_set[0]) if chains_set else 0
    report.rule("scan/settings", count == SCAN_CHAINS["slice"],
                f"scan_chains {count}, the slice has {SCAN_CHAINS['slice']}")
    netlist = Netlist(design, masters)
    ports = {k: (f"scan_in[{k}]", f"scan_out[{k}]") for k in range(SCAN_CHAINS["slice"])}
    chains = trace_chains(report, netlist, ports)
    check_flops(report, netlist, chains, settings.get("scan_exclude", []))


def slice_instances(design):
    slices = {}
    for component in design.components.values():
        match = re.search(r"g_slice\\?\[([0-9]+)\\?\]", component.name)
        if component.master == "qau_slice" and match:
            slices[int(match.group(1))] = component
    return slices


def check_top(report, design, masters, settings):
    check_macros(report, design, masters, settings, "top")
    slices = slice_instances(design)
    report.rule("slices/count", sorted(slices) == list(range(SLICES)), f"slices {sorted(slices)}")
    if sorted(slices) != list(range(SLICES)):
        return
    slice_master = masters["qau_slice"]
    boxes = {k: box_of(c, slice_master) for k, c in slices.items()}

    not_r0 = [k for k, c in slices.items() if c.orient != "N"]
    report.rule("slices/orientation", not not_r0, f"slices not in R0: {not_r0}")
    order = sorted(boxes, key=lambda k: boxes[k][1])
    report.rule("slices/order", order == list(range(SLICES)), f"south to north {order}")
    columns = {round(box[0], 3) for box in boxes.values()}
    report.rule("slices/column", len(columns) == 1, f"west edges {sorted(columns)}")
    gaps = [boxes[k + 1][1] - boxes[k][3] for k in range(SLICES - 1)]
    report.rule("slices/channels", all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps),
                "channels " + " ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM}")

    rules = []
    for k in range(SLICES):
        rules += [(f"fb{k}_*", "west"), (f"al{k}_*", "east")]
    rules += [("core_clk", "west")] + [(p, "west") for p in TOP_STRIP_WEST + TOP_WEST]
    rules += [(p, "east") for p in TOP_STRIP_EAST + TOP_EAST]
    check_pin_sides(report, design, rules)

    outside = []
    for name, pin in design.pins.items():
        match = re.match(r"(fb|al)([0-9])_", name)
        if match:
            low, high = boxes[int(match.group(2))][1], boxes[int(match.group(2))][3]
            if not low <= pin.y <= high:
                outside.append(name)
        elif any(fnmatch.fnmatchcase(name, p) for p in TOP_STRIP_WEST + TOP_STRIP_EAST):
            if pin.y > boxes[0][1]:
                outside.append(name)
    clock = design.pins.get("core_clk")
    if clock is None or not boxes[3][3] <= clock.y <= boxes[4][1]:
        outside.append("core_clk")
    report.rule("pins/bands", not outside, f"{len(outside)} pins outside their band {outside[:5]}")

    check_layers(report, design, settings, "top")

    chains_set = settings.get("scan_chains", [])
    count = int(chains_set[0]) if chains_set else 0
    report.rule("scan/settings", count == SCAN_CHAINS["top"],
                f"scan_chains {count}, the top has {SCAN_CHAINS['top']}")
    netlist = Netlist(design, masters)
    ports = {k: (f"scan_in[{k}]", f"scan_out[{k}]") for k in list(TOP_CORE_CHAINS) + [TOP_TMG_CHAIN]}
    chains = trace_chains(report, netlist, ports)
    check_flops(report, netlist, chains, settings.get("scan_exclude", []))

    wrong_clock = []
    for chain, flops in chains.items():
        clock_port = "tmg_clk" if chain == TOP_TMG_CHAIN else "core_clk"
        for flop in flops:
            source = netlist.clock_source(flop)
            if source != clock_port:
                wrong_clock.append(f"{unescape(flop)} in chain {chain} on {source}")
    report.rule("scan/clocks", not wrong_clock, f"{len(wrong_clock)} flops on another clock {wrong_clock[:3]}")

    miswired = []
    for k, component in slices.items():
        for j in range(SLICE_CHAINS):
            bit = SLICE_CHAINS * k + j
            sinks = netlist.loads(port_net(design, f"scan_in[{bit}]"))
            if (component.name, f"scan_in[{j}]") not in sinks:
                miswired.append(f"scan_in[{bit}]")
            slice_net = netlist.net_of.get((component.name, f"scan_out[{j}]"))
            if slice_net is None or ("PIN", f"scan_out[{bit}]") not in netlist.loads(slice_net):
                miswired.append(f"scan_out[{bit}]")
    report.rule("scan/slices", not miswired, f"{len(miswired)} slice chain ends miswired {miswired[:4]}")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and macro")
    parser.add_argument("--settings", required=True, help="the flow's settings of the level")
    parser.add_argument("--log", help="placement log with the area after the first global placement")
    args = parser.parse_args(argv)

    report = Report()
    try:
        for path in [args.def_file, args.settings, *args.lef] + ([args.log] if args.log else []):
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        masters = read_lef(args.lef)
        design = load_design(args.def_file, masters)
        unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
        if unknown:
            raise CheckError(f"no LEF for {unknown[:5]}")
        settings = read_settings(args.settings)
        if args.level == "slice":
            check_slice(report, design, masters, settings, args.log)
        else:
            check_top(report, design, masters, settings)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  read: {error}")
        report.failed += 1

    verdict = "PASS" if report.failed == 0 and report.passed > 0 else "FAIL"
    print(f"FLOORPLAN {verdict} {args.level}: {report.passed} passed, {report.failed} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
