#!/usr/bin/env python3
"""Traces the scan chains of a gate-level netlist and writes the shift testbench."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")

PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


# netlist reading

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of text")
        if expected is not None and word != expected:
            raise NetlistError(f"expected '{expected}' but found '{word}'")
        self.position += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(clean(self.take()))
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        if self.peek() == "(":
            self.take()
            direction = None
            width = None
            while self.peek() != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    direction = word
                    width = None
                elif word == "[":
                    self.position -= 1
                    width = self.range()
                elif word not in ("wire", "reg", "logic", "signed", ","):
                    name = clean(word)
                    module.ports.append(name)
                    if direction:
                        module.directions[name] = direction
                    if width is not None:
                        module.widths[name] = width
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("always", "initial", "specify", "function", "task", "generate", "parameter",
                          "localparam", "defparam", "primitive"):
                raise NetlistError(f"module {module.name} is not structural ({word})")
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        width = None
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = clean(self.take())
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if width is not None:
                module.widths[name] = width
            word = self.take()
            if word == "=":
                module.assigns.append((module.bits(name), self.expression(module)))
                word = self.take()
            if word == ";":
                return

    def instance(self, module):
        master = clean(self.take())
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                word = self.take()
                depth += {"(": 1, ")": -1}.get(word, 0)
        name = clean(self.take())
        self.take("(")
        connections = {}
        order = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take()
                pin = clean(self.take())
                self.take("(")
                connections[pin] = self.expression(module) if self.peek() != ")" else []
                self.take(")")
            else:
                connections[order] = self.expression(module)
                order += 1
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"unexpected '{word}' in a concatenation")
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "d":
                text = format(int(digits), "b")
            else:
                size_of = {"b": 1, "o": 3, "h": 4}[base]
                text = "".join(format(int(d, 2 ** size_of), f"0{size_of}b") if d.lower() not in "xz?"
                               else d * size_of for d in digits)
            text = text.rjust(width, "0")[-width:]
            return [f"'{bit.lower()}" for bit in text]
        name = clean(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


def read_modules(paths):
    modules = {}
    for path in paths:
        try:
            found = Parser(tokens(Path(path).read_text())).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from error
        modules.update(found)
    return modules


def read_directions(paths):
    """Pin directions of the leaf cells from their simulation models."""
    directions = {}
    for path in paths:
        words = tokens(Path(path).read_text())
        index = 0
        while index < len(words):
            if words[index] != "module":
                index += 1
                continue
            name = clean(words[index + 1])
            pins = {}
            direction = None
            depth = 0
            index += 2
            while words[index] != "endmodule":
                word = words[index]
                if word in ("input", "output", "inout"):
                    direction = word
                elif word == "[":
                    depth += 1
                elif word == "]":
                    depth -= 1
                elif word in (";", ")") or word in ("parameter", "localparam"):
                    direction = None
                elif (direction and depth == 0 and word not in ("wire", "reg", "logic", "signed", ",")
                      and re.match(r"\\|[A-Za-z_]", word)):
                    pins[clean(word)] = direction
                index += 1
            directions[name] = pins
    return directions


# flattening

class Design:
    """Flat view of the leaf cells and the nets between them."""

    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.parent = {}
        self.cells = []
        self.unknown = set()
        self.top = modules[top]
        self.flatten(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("'"):
                first, second = second, first
            self.parent[second] = first

    def flatten(self, module, path, outside):
        def net(bit):
            if bit.startswith("'"):
                return bit
            return outside.get(bit, path + bit)

        for left, right in module.assigns:
            for first, second in zip(reversed(left), reversed(right)):
                self.join(net(first), net(second))

        for master, name, connections in module.instances:
            child = self.modules.get(master)
            if child is not None:
                inside = {}
                for pin, bits in connections.items():
                    port = child.ports[pin] if isinstance(pin, int) else pin
                    port_bits = child.bits(port)
                    for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                        inside[port_bit] = net(bit)
                self.flatten(child, f"{path}{name}/", inside)
                continue
            pins = self.directions.get(master)
            if pins is None:
                if connections:
                    self.unknown.add(master)
                continue
            cell = {"name": path + name, "master": master, "pins": {}}
            for pin, bits in connections.items():
                if isinstance(pin, int) or len(bits) != 1:
                    continue
                cell["pins"][pin] = net(bits[0])
            self.cells.append(cell)

    def connectivity(self):
        loads = defaultdict(list)
        for cell in self.cells:
            pins = self.directions[cell["master"]]
            for pin, net in cell["pins"].items():
                cell["pins"][pin] = self.find(net)
                if pins.get(pin) == "input":
                    loads[cell["pins"][pin]].append((cell, pin))
        return loads


# chains

def single_output(cell, directions):
    outputs = [pin for pin, direction in directions[cell["master"]].items() if direction == "output"]
    return outputs[0] if len(outputs) == 1 else None


def trace_chain(design, loads, scan_in_bit, scan_out_bits, chain):
    """Flip-flops of one chain in shift order, and the inversions along it."""
    out_nets = {design.find(bit): index for index, bit in enumerate(scan_out_bits)}
    net = design.find(scan_in_bit)
    parity = 0
    flops = []
    seen = set()
    while True:
        found = []
        queue = deque([(net, parity)])
        visited = {net}
        while queue:
            current, current_parity = queue.popleft()
            if current in out_nets:
                found.append(("port", out_nets[current], current_parity))
            for cell, pin in loads.get(current, []):
                master = cell["master"]
                if pin == "SI":
                    found.append(("flop", cell, current_parity))
                elif PASS_THROUGH.match(master) or INVERTER.match(master):
                    output = single_output(cell, design.directions)
                    next_net = cell["pins"].get(output)
                    if next_net and next_net not in visited:
                        visited.add(next_net)
                        queue.append((next_net, current_parity ^ bool(INVERTER.match(master))))
        if not found:
            where = flops[-1]["name"] if flops else "the scan input"
            raise NetlistError(f"chain {chain} stops after {len(flops)} flip-flops, at {where}")
        if len(found) > 1:
            names = [item[1]["name"] if item[0] == "flop" else f"scan output {item[1]}" for item in found]
            raise NetlistError(f"chain {chain} forks after {len(flops)} flip-flops into {', '.join(names)}")
        kind, target, parity = found[0]
        if kind == "port":
            if target != chain:
                raise NetlistError(f"chain {chain} ends at scan output {target}")
            return flops, parity
        if id(target) in seen:
            raise NetlistError(f"chain {chain} loops at {target['name']}")
        seen.add(id(target))
        flops.append(target)
        if "QN" in target["pins"]:
            net, parity = target["pins"]["QN"], parity ^ 1
        elif "Q" in target["pins"]:
            net = target["pins"]["Q"]
        else:
            raise NetlistError(f"chain {chain} has no output at {target['name']}")


# testbench

BENCH = """\
// Scan shift simulation of {top}, written by checks/scan_sim.py
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit STRUCTURAL_INVERSION [CHAINS] = '{{{inversions}}};
  localparam int STRUCTURE_FAULTS = {faults};
  localparam int LONGEST = {longest};
  localparam int WALK_START = LONGEST + 16;
  localparam int CYCLES = WALK_START + 8 + 2 * CHAINS + LONGEST + 16;
  localparam real HALF_PERIOD = {half_period};

  logic clock;
  logic scan_enable;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  {top} dut (
{connections}
  );

  // Alternating bits, one phase per chain, and then a lone one at a cycle of
  // its own for each chain, so that crossed chains of equal length still fail.
  function automatic logic pattern(input int chain, input int cycle);
    if (cycle < 1) begin
      return 1'b0;
    end
    if (cycle < WALK_START) begin
      return 1'((cycle + chain) % 2);
    end
    return cycle == WALK_START + 8 + 2 * chain;
  endfunction

  int unsigned mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  logic        inversion [CHAINS];
  logic        last_out [CHAINS];
  int          last_change [CHAINS];
  int unsigned failures;

  initial begin
    clock = 1'b0;
    scan_enable = 1'b1;
    scan_in = '0;
    failures = STRUCTURE_FAULTS;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches[k] = 0;
      first_mismatch[k] = -1;
      inversion[k] = 1'bx;
      last_out[k] = 1'bx;
      last_change[k] = 0;
    end

    // the value for edge t is set up half a period before it
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern(k, cycle);
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;

      // after edge u the chain's last flip-flop holds the bit of edge u - LENGTH + 1
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && cycle >= LENGTH[k]) begin
          logic want;
          want = pattern(k, cycle - LENGTH[k] + 1);
          if (inversion[k] === 1'bx && !$isunknown(scan_out[k])) begin
            inversion[k] = scan_out[k] ^ want;
          end
          if ($isunknown(scan_out[k]) || scan_out[k] !== (want ^ inversion[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
            end
          end
        end
        if (scan_out[k] !== last_out[k]) begin
          last_change[k] = cycle;
          last_out[k] = scan_out[k];
        end
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      string polarity;
      string walk;
      int    walk_arrival;

      polarity = inversion[k] === 1'bx ? "unknown" : (inversion[k] ? "inverted" : "true");
      // The lone one is the last change before the output settles for good.
      walk_arrival = last_change[k] - (WALK_START + 8 + 2 * k);
      if ($isunknown(last_out[k]) || walk_arrival < 1) begin
        walk = "never seen";
      end else begin
        walk = $sformatf("seen after %0d edges", walk_arrival);
      end
      if (LENGTH[k] == 0) begin
        failures++;
        $display("chain %0d: not traced, output %s, lone one %s", k, polarity, walk);
      end else begin
        $display("chain %0d: %0d flip-flops, output %s, %0d mismatches, lone one %s",
                 k, LENGTH[k], polarity, mismatches[k], walk);
        if (inversion[k] === 1'bx) begin
          failures++;
          $display("chain %0d: scan_out never known", k);
        end else if (mismatches[k] > 0) begin
          failures++;
          $display("chain %0d: first mismatch after edge %0d", k, first_mismatch[k]);
        end else if (inversion[k] !== STRUCTURAL_INVERSION[k]) begin
          $display("chain %0d: the polarity differs from the traced inversions", k);
        end
      end
    end

    if (failures > 0) begin
      $error("scan shift failed");
      $display("SCAN FAIL: %0d failed checks over %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
"""


def port_connections(top, clocks, scan_enable, scan_in, scan_out, holds):
    lines = []
    for port in top.ports:
        direction = top.directions.get(port)
        width = len(top.bits(port))
        if port in clocks:
            value = "clock"
        elif port == scan_enable:
            value = "scan_enable"
        elif port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port in holds:
            value = holds[port]
        elif direction == "input":
            value = f"{width}'bx" if width > 1 else "1'bx"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    return ",\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="structural Verilog, the top and its blocks")
    parser.add_argument("--models", nargs="+", required=True, help="simulation models of the leaf cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", nargs="+", required=True, help="clock ports, all shifted together")
    parser.add_argument("--scan-enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", type=int, nargs="+", help="expected chain lengths, checked against the trace")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--out", required=True, help="folder for the testbench and the chain list")
    args = parser.parse_args(argv)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    holds = dict(item.split("=", 1) for item in args.hold)

    try:
        modules = read_modules(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"scan: {error}")
        return 1
    if args.top not in modules:
        print(f"scan: module {args.top} is not in the netlist")
        return 1
    top = modules[args.top]
    for port in [args.scan_enable, args.scan_in, args.scan_out] + args.clock + list(holds):
        if port not in top.directions:
            print(f"scan: {args.top} has no port {port}")
            return 1
    scan_in_bits = list(reversed(top.bits(args.scan_in)))
    scan_out_bits = list(reversed(top.bits(args.scan_out)))
    if len(scan_in_bits) != args.chains or len(scan_out_bits) != args.chains:
        print(f"scan: {args.scan_in} and {args.scan_out} have {len(scan_in_bits)} and "
              f"{len(scan_out_bits)} bits for {args.chains} chains")
        return 1

    # Clock gates are modelled here, because the Liberty gives no function for
    # them, and cells without pins (taps, fill) as empty modules.
    directions = read_directions(args.models)
    gate_masters = set()
    empty_masters = set()
    for module in modules.values():
        for master, _, connections in module.instances:
            if master in directions or master in modules:
                continue
            if CLOCK_GATE.match(master):
                gate_masters.add(master)
            elif not connections:
                empty_masters.add(master)
    extra = [f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
             f"  reg enable_latched;\n"
             f"  always @(CLK or ENA or SE)\n"
             f"    if (!CLK) enable_latched = ENA | SE;\n"
             f"  assign GCLK = CLK & enable_latched;\n"
             f"endmodule\n" for master in sorted(gate_masters)]
    extra += [f"module {master};\nendmodule\n" for master in sorted(empty_masters)]
    (out / "extra_cells.v").write_text("".join(extra))
    directions.update({master: {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"}
                       for master in gate_masters})

    design = Design(modules, directions, args.top)
    if design.unknown:
        print(f"scan: no model for {', '.join(sorted(design.unknown))}")
        return 1
    loads = design.connectivity()
    scan_flops = [cell for cell in design.cells if "SI" in directions[cell["master"]]]

    # trace
    lengths = []
    inversions = []
    faults = 0
    on_chains = 0
    report = [f"{args.top}: {len(design.cells)} cells, {len(scan_flops)} scan flip-flops"]
    for chain in range(args.chains):
        try:
            flops, parity = trace_chain(design, loads, scan_in_bits[chain], scan_out_bits, chain)
        except NetlistError as error:
            report.append(f"chain {chain}: {error}")
            lengths.append(0)
            inversions.append(0)
            continue
        if not flops:
            report.append(f"chain {chain}: no flip-flop between the ports")
            lengths.append(0)
            inversions.append(0)
            continue
        lengths.append(len(flops))
        inversions.append(parity)
        on_chains += len(flops)
        polarity = "inverted" if parity else "true"
        report.append(f"chain {chain}: {len(flops)} flip-flops, {polarity}, "
                      f"first {flops[0]['name']}, last {flops[-1]['name']}")
    if args.lengths:
        if len(args.lengths) != args.chains:
            print(f"scan: {len(args.lengths)} lengths given for {args.chains} chains")
            return 1
        for chain, (expected, traced) in enumerate(zip(args.lengths, lengths)):
            if traced != expected:
                faults += 1
                report.append(f"chain {chain}: {expected} flip-flops expected")
    if all(lengths) and on_chains != len(scan_flops):
        faults += 1
        report.append(f"{len(scan_flops) - on_chains} scan flip-flops are on no chain")
    if not scan_flops:
        faults += 1
        report.append("no scan flip-flop in the netlist")
    if args.lengths:
        lengths = list(args.lengths)
    (out / "chains.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))

    bench = BENCH.format(
        top=args.top,
        chains=args.chains,
        lengths=", ".join(str(length) for length in lengths),
        inversions=", ".join(str(value) for value in inversions),
        faults=faults,
        longest=max(lengths + [1]),
        half_period=args.period / 2,
        connections=port_connections(top, set(args.clock), args.scan_enable, args.scan_in,
                                     args.scan_out, holds),
    )
    (out / "scan_tb.sv").write_text(bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
