#!/usr/bin/env python3
# Scan shift check of a stitched netlist
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HOOK = "tools/sim_scan.sh"
SHIFT_HALF_PS = 5000
PATTERN = "0011" "0101" "0000" "1000" "0000"
TRAIL_CYCLES = 8
REPORT_LINE = re.compile(r"\bchain (\d+) has (\d+) flops\b")


class CheckError(Exception):
    pass


def progress(message):
    print(f"scan: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<directive>`[^\n]*)
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:], line))
        elif kind in ("name", "number", "symbol"):
            tokens.append((kind, re.sub(r"\s+", "", match.group()), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        bits = list(digits)
    elif base.lower() == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(format(int(digit, 16), "04b")))
    elif base.lower() == "o":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 3) if digit in "xz?" else list(format(int(digit, 8), "03b")))
    else:
        bits = list(format(int(digits), "b"))
    width = int(width) if width else max(len(bits), 32)
    bits = ["0"] * max(0, width - len(bits)) + bits
    return [f"1'b{bit}" for bit in bits[-width:]]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "end of file", 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            where = f"{self.path}:{token[2]}" if token[2] else self.path
            wanted = f"'{expected}'" if expected else "more text"
            raise CheckError(f"{where}: expected {wanted}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def integer(self):
        token = self.peek()
        if not token[1].isdigit():
            raise CheckError(f"{self.path}:{token[2]}: expected a number, found '{token[1]}'")
        return int(self.take())

    def bounds(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.peek()[1]
                if word in ("input", "output", "inout"):
                    self.declaration(module, inline=True)
                else:
                    name = self.take()
                    if name != ",":
                        module.ports.append(name)
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            word = self.peek()[1]
            if word in ("input", "output", "inout"):
                self.declaration(module)
            elif word in ("wire", "tri", "supply0", "supply1", "reg"):
                self.take()
                if self.peek()[1] == "[":
                    bounds = self.bounds()
                else:
                    bounds = None
                while True:
                    name = self.take()
                    if bounds is not None:
                        module.ranges.setdefault(name, bounds)
                    if word in ("supply0", "supply1"):
                        module.assigns.append(([name], [f"1'b{word[-1]}"]))
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif self.peek()[0] == "name":
                self.instance(module)
            else:
                raise CheckError(f"{self.path}:{self.peek()[2]}: unexpected '{word}' in module {module.name}")
        self.take("endmodule")
        return module

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def declaration(self, module, inline=False):
        direction = self.take()
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        bounds = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            module.directions[name] = direction
            if bounds is not None:
                module.ranges[name] = bounds
            if inline:
                module.ports.append(name)
                if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                    self.take(",")
                    continue
                if self.peek()[1] == ",":
                    self.take(",")
                return
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        position = 0
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
            elif self.peek()[0] in ("name", "number") or self.peek()[1] == "{":
                pins[position] = self.expression(module)
                position += 1
            else:
                raise CheckError(f"{self.path}:{self.peek()[2]}: unexpected '{self.peek()[1]}' in instance {name}")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Give the bits of an expression, most significant first."""
        token_kind, word, _ = self.peek()
        if word == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token_kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return expand(module, name)


def expand(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        found = Parser(tokenize(text, path), path).modules()
        for name in found:
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
        modules.update(found)
        progress(f"read {path}: {len(found)} modules")
    return modules


# Flat connectivity

class Design:
    def __init__(self):
        self.parent = []
        self.constants = set()
        self.cells = []
        self.boundaries = {}
        self.level_instances = []

    def net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top, levels):
    design = Design()
    module = modules[top]
    ports = {}
    for name in module.ports:
        for bit in expand(module, name):
            ports[bit] = design.net()
    design.top_ports = {bit: (net, module.directions.get(bit.split("[")[0], "input")) for bit, net in ports.items()}
    design.top_module = module
    build(design, modules, module, (), ports, levels)
    return design


def build(design, modules, module, path, ports, levels):
    local = dict(ports)

    def net_of(bit):
        if bit.startswith("1'b"):
            net = design.net()
            design.constants.add(net)
            return net
        if bit not in local:
            local[bit] = design.net()
        return local[bit]

    for left, right in module.assigns:
        for left_bit, right_bit in zip(reversed(left), reversed(right)):
            design.join(net_of(left_bit), net_of(right_bit))

    for cell, name, pins in module.instances:
        if cell in modules:
            child = modules[cell]
            child_ports = {}
            for pin, bits in pins.items():
                port = child.ports[pin] if isinstance(pin, int) else pin
                for child_bit, bit in zip(reversed(expand(child, port)), reversed(bits)):
                    child_ports[child_bit] = net_of(bit)
            child_path = path + (name,)
            if cell in levels:
                design.level_instances.append((child_path, cell))
                for child_bit, net in child_ports.items():
                    design.boundaries.setdefault(net, []).append((child_path, cell, child_bit))
            build(design, modules, child, child_path, child_ports, levels)
        else:
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[str(pin)] = net_of(bits[0])
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        connections[f"{pin}[{offset}]"] = net_of(bit)
            design.cells.append((path + (name,), cell, connections))


# Chain tracing

def role(cell):
    base = kit_cells.base_cell(cell)
    for prefix, kind in (("SDFH", "scan"), ("SDFL", "scan"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("CKINVDC", "inverter"), ("INV", "inverter"), ("ICG", "gate")):
        if base.startswith(prefix) and base.endswith("_ASAP7_75t_R"):
            return kind
    return "other"


class Tracer:
    def __init__(self, design, cell_ports, scan_out):
        self.design = design
        self.scan_out = scan_out
        self.loads = {}
        self.drivers = {}
        for index, (_, cell, connections) in enumerate(design.cells):
            directions = dict(cell_ports.get(kit_cells.base_cell(cell), []))
            for pin, net in connections.items():
                net = design.find(net)
                if directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        boundaries = {}
        for net, items in design.boundaries.items():
            boundaries.setdefault(design.find(net), []).extend(items)
        design.boundaries = boundaries
        self.constants = {design.find(net) for net in design.constants}
        self.outputs = {}
        self.inputs = {}
        for bit, (net, direction) in design.top_ports.items():
            (self.outputs if direction == "output" else self.inputs)[design.find(net)] = bit

    def name(self, index):
        return "/".join(self.design.cells[index][0])

    def pin_net(self, index, pin):
        net = self.design.cells[index][2].get(pin)
        return None if net is None else self.design.find(net)

    def next_links(self, start):
        """Follow a net through buffers and inverters to scan inputs and outputs."""
        found = []
        visited = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, parity = queue.pop()
            visited.append(net)
            if net in self.outputs and self.outputs[net].split("[")[0] == self.scan_out:
                found.append(("port", self.outputs[net], parity))
            for index, pin in self.loads.get(net, []):
                kind = role(self.design.cells[index][1])
                if kind == "scan" and pin == "SI":
                    found.append(("flop", index, parity))
                elif kind in ("buffer", "inverter") and pin == "A":
                    following = self.pin_net(index, "Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, parity ^ (kind == "inverter")))
        return found, visited

    def enable_root(self, index):
        net = self.pin_net(index, "SE")
        inverted = False
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in self.inputs:
                return ("inverted " if inverted else "") + self.inputs[net]
            if net in self.constants:
                return "a constant"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"a net with {len(drivers)} drivers"
            driver, _ = drivers[0]
            kind = role(self.design.cells[driver][1])
            if kind not in ("buffer", "inverter"):
                return f"cell {self.name(driver)}"
            inverted ^= kind == "inverter"
            net = self.pin_net(driver, "A")
        return "a loop"

    def clock_root(self, index):
        net = self.pin_net(index, "CLK")
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in self.inputs:
                return self.inputs[net].split("[")[0]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"net with {len(drivers)} drivers"
            driver, _ = drivers[0]
            kind = role(self.design.cells[driver][1])
            if kind in ("buffer", "inverter"):
                net = self.pin_net(driver, "A")
            elif kind == "gate":
                net = self.pin_net(driver, "CLK")
            else:
                return f"cell {self.name(driver)}"
        return "a loop"


def read_reports(items):
    reports = {}
    for item in items:
        module, _, path = item.partition("=")
        if not path:
            raise CheckError(f"--report {item}: expected MODULE=FILE")
        if not Path(path).is_file():
            raise CheckError(f"stitch report {path} is missing")
        lengths = {}
        for line in Path(path).read_text(errors="replace").splitlines():
            match = REPORT_LINE.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
        if not lengths:
            raise CheckError(f"stitch report {path} gives no chain lengths")
        reports[module] = lengths
        progress(f"stitch report of {module}: {len(lengths)} chains, {sum(lengths.values())} flops")
    return reports


def trace_chains(design, tracer, reports, top, scan_in, scan_out, scan_enable):
    problems = []
    width = len([bit for bit in design.top_ports if bit.split("[")[0] == scan_in])
    if width == 0:
        raise CheckError(f"{top} has no port {scan_in}")
    outputs = len([bit for bit in design.top_ports if bit.split("[")[0] == scan_out])
    if outputs != width:
        problems.append(f"{width} {scan_in} bits against {outputs} {scan_out} bits")

    chains = []
    on_chain = set()
    entered_levels = {}
    for chain in range(width):
        bit = f"{scan_in}[{chain}]" if f"{scan_in}[{chain}]" in design.top_ports else scan_in
        net, _ = design.top_ports[bit]
        flops = []
        entered = []
        last = bit
        net = design.find(net)
        while True:
            links, visited = tracer.next_links(net)
            for seen in visited:
                for path, module, port in design.boundaries.get(seen, []):
                    match = re.fullmatch(rf"{scan_in}\[(\d+)\]", port)
                    if match and (path, module, int(match.group(1))) not in entered:
                        entered.append((path, module, int(match.group(1))))
            if not links:
                problems.append(f"chain {chain}: broken link, {last} reaches no scan input and no {scan_out}")
                break
            if len(links) > 1:
                problems.append(f"chain {chain}: {last} forks to {len(links)} scan inputs")
                break
            kind, item, parity = links[0]
            if parity:
                problems.append(f"chain {chain}: inverted link after {last} (odd number of inverters)")
            if kind == "port":
                expected = f"{scan_out}[{chain}]"
                if item != expected and not (width == 1 and item == scan_out):
                    problems.append(f"chain {chain}: ends at {item}, not at {expected}")
                break
            if item in on_chain:
                problems.append(f"chain {chain}: loops back to {tracer.name(item)}")
                break
            on_chain.add(item)
            flops.append(item)
            last = tracer.name(item)
            net = tracer.pin_net(item, "QN")
            if net is None:
                problems.append(f"chain {chain}: {last} has no QN connection")
                break

        # Compare with the stitch reports, level by level
        own = [index for index in flops
               if not any(design.cells[index][0][:len(path)] == path for path, _, _ in entered)]
        expected_own = reports.get(top, {}).get(chain, 0)
        expected = expected_own
        if len(own) != expected_own:
            problems.append(f"chain {chain}: {len(own)} flops in {top}, stitch report {expected_own}")
        for path, module, sub_chain in entered:
            inside = [index for index in flops if design.cells[index][0][:len(path)] == path]
            wanted = reports[module].get(sub_chain, 0)
            expected += wanted
            entered_levels.setdefault((path, sub_chain), []).append(chain)
            if len(inside) != wanted:
                problems.append(f"chain {chain}: {len(inside)} flops in {'/'.join(path)} chain {sub_chain}, "
                                f"stitch report {wanted}")

        # Check that every flop shifts on scan_en
        astray = [index for index in flops if tracer.enable_root(index) != scan_enable]
        if astray:
            problems.append(f"chain {chain}: {len(astray)} of {len(flops)} flops with SE not on {scan_enable}, "
                            f"first {tracer.name(astray[0])} on {tracer.enable_root(astray[0])}")

        # Check that the chain stays on one clock from a port
        roots = sorted({tracer.clock_root(index) for index in flops})
        if len(roots) > 1:
            problems.append(f"chain {chain}: flops on several clocks ({', '.join(roots)})")
        for root in roots:
            if root not in {name.split("[")[0] for name in tracer.inputs.values()}:
                problems.append(f"chain {chain}: clocked from {root}")
        if not flops:
            problems.append(f"chain {chain}: missing, no flops between its ports")
        chains.append({"flops": len(flops), "expected": expected, "clocks": roots})
        progress(f"chain {chain}: {len(flops)} flops traced, {expected} by the stitch reports, "
                 f"clock {', '.join(roots) or 'none'}")

    # Check that every reported chain of a hardened level was found
    for path, module in design.level_instances:
        for sub_chain, length in sorted(reports[module].items()):
            found = entered_levels.get((path, sub_chain), [])
            if len(found) != 1:
                problems.append(f"{'/'.join(path)} chain {sub_chain} ({length} flops in the stitch report) "
                                f"is on {len(found)} chains of {top}")
    for sub_chain in sorted(reports.get(top, {})):
        if sub_chain >= width:
            problems.append(f"stitch report of {top} names chain {sub_chain}, which has no port")

    # Find scan flops left off every chain
    loose = [index for index, (_, cell, _) in enumerate(design.cells)
             if role(cell) == "scan" and index not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {tracer.name(loose[0])}")
    return chains, problems


# Bench writing

def shell_modules(design, defined, cell_ports):
    """Write empty modules for macros and black boxes, since no chain passes through them."""
    widths = {}
    for _, cell, connections in design.cells:
        if cell in defined or kit_cells.base_cell(cell) in cell_ports:
            continue
        pins = widths.setdefault(cell, {})
        for pin in connections:
            name, _, bit = pin.partition("[")
            pins[name] = max(pins.get(name, 1), int(bit[:-1]) + 1 if bit else 1)
    lines = ["// Empty macros for the scan shift check, written by scripts/scan_shift_check.py", ""]
    for cell, pins in sorted(widths.items()):
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, width in pins.items():
            lines.append(f"  input {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{pin};")
        lines.append("endmodule")
        lines.append("")
    return "\n".join(lines), sorted(widths)


def write_bench(design, chains, top, scan_enable, scan_in, scan_out, clocks):
    module = design.top_module
    lengths = [chain["expected"] for chain in chains]
    pattern_bits = len(PATTERN)
    cycles = max(lengths) + pattern_bits + TRAIL_CYCLES
    lines = [
        f"// Scan shift bench of {top}, written by scripts/scan_shift_check.py",
        "module scan_shift_tb;",
        "",
        "  timeunit 1ps;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int LENGTHS [CHAINS] = '{{{', '.join(str(length) for length in lengths)}}};",
        f"  localparam int PATTERN_BITS = {pattern_bits};",
        f"  localparam logic [PATTERN_BITS-1:0] PATTERN = {pattern_bits}'b{PATTERN[::-1]};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int REPORT_LIMIT = 3;",
        "",
        "  logic shift_clock = 1'b0;",
    ]
    connections = []
    for name in module.ports:
        direction = module.directions.get(name, "input")
        bounds = module.ranges.get(name)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if direction == "output":
            lines.append(f"  wire {width}{name};")
        elif name in clocks:
            lines.append(f"  wire {width}{name};")
            lines.append(f"  assign {name} = shift_clock;")
        elif name == scan_enable:
            lines.append(f"  logic {width}{name} = '1;")
        else:
            lines.append(f"  logic {width}{name} = '0;")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        f"  always #({SHIFT_HALF_PS}) shift_clock = ~shift_clock;",
        "",
        "  int errors [CHAINS];",
        "  int compared [CHAINS];",
        "",
        "  // Give the bit shifted in at a cycle",
        "  function automatic logic bit_at(input int cycle);",
        "    return (cycle >= 0 && cycle < PATTERN_BITS) ? PATTERN[cycle] : 1'b0;",
        "  endfunction",
        "",
        "  // Shift on rising edges, compare and drive on falling edges",
        "  // Every SDFH flop has only QN, so a chain of odd length inverts what it shifts.",
        "  initial begin",
        "    logic expected;",
        "    int failed;",
        f"    $display(\"scan: shifting %0d cycles through %0d chains at %0d ps\", CYCLES, CHAINS, {2 * SHIFT_HALF_PS});",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        f"      {scan_in}[chain] = bit_at(0);",
        "    end",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (LENGTHS[chain] > 0 && cycle >= LENGTHS[chain]) begin",
        "          expected = bit_at(cycle - LENGTHS[chain]) ^ logic'(LENGTHS[chain] % 2);",
        "          compared[chain]++;",
        f"          if ({scan_out}[chain] !== expected) begin",
        "            errors[chain]++;",
        "            if (errors[chain] <= REPORT_LIMIT) begin",
        f"              $display(\"scan: chain %0d cycle %0d: {scan_out} %b, expected %b\", chain, cycle, "
        f"{scan_out}[chain], expected);",
        "            end",
        "          end",
        "        end",
        f"        {scan_in}[chain] = bit_at(cycle);",
        "      end",
        "    end",
        "    failed = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (LENGTHS[chain] == 0 || errors[chain] != 0) begin",
        "        failed++;",
        "        $display(\"scan: chain %0d FAIL, %0d of %0d bits wrong, length %0d\", chain, errors[chain], "
        "compared[chain], LENGTHS[chain]);",
        "      end else begin",
        "        $display(\"scan: chain %0d ok, %0d bits after %0d flops\", chain, compared[chain], LENGTHS[chain]);",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan: %0d of %0d chains failed\", failed, CHAINS);",
        "      $display(\"SCAN FAIL\");",
        "    end else begin",
        "      $display(\"SCAN PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist and shift through them")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="stitched netlist (repeat for hardened levels)")
    parser.add_argument("--report", action="append", required=True, metavar="MODULE=FILE",
                        help="stitch report of a level, with lines 'chain N has M flops'")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="wall-clock limit of the simulation in seconds")
    args = parser.parse_args()

    work = Path(args.out).absolute()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        # Read the netlists, the reports and the kit's cells
        for path in args.netlist:
            if not Path(path).is_file():
                raise CheckError(f"netlist {path} is missing")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in the netlists")
        reports = read_reports(args.report)
        for module in reports:
            if module not in modules:
                raise CheckError(f"stitch report given for {module}, which no netlist defines")
        libraries = kit_cells.model_files()
        cell_ports = kit_cells.cell_ports(libraries)

        # Trace every chain
        design = flatten(modules, args.top, set(reports) - {args.top})
        progress(f"{args.top}: {len(design.cells)} cells, "
                 f"{sum(role(cell) == 'scan' for _, cell, _ in design.cells)} scan flops")
        tracer = Tracer(design, cell_ports, args.scan_out)
        chains, problems = trace_chains(design, tracer, reports, args.top, args.scan_in, args.scan_out,
                                        args.scan_enable)
        for problem in problems:
            print(f"scan: FAIL {problem}", flush=True)
        failures += problems

        # Write the bench, the empty macros and the cell wrappers
        clocks = sorted({root for chain in chains for root in chain["clocks"]} & set(design.top_module.ports))
        bench = work / "scan_shift_tb.sv"
        bench.write_text(write_bench(design, chains, args.top, args.scan_enable, args.scan_in, args.scan_out, clocks))
        shells, macros = shell_modules(design, set(modules), cell_ports)
        (work / "macro_shells.v").write_text(shells)
        if macros:
            progress(f"macros left empty: {', '.join(macros)}")
        copies, _, missing = kit_cells.timed_netlists(args.netlist, work, cell_ports)
        if missing:
            raise CheckError(f"no kit model for {', '.join(sorted(missing)[:5])}")
        sources = [str(work / "macro_shells.v")] + copies + [str(bench)]
        (work / "sources.txt").write_text("".join(f"{path}\n" for path in sources))
        (work / "libraries.txt").write_text("".join(f"{path}\n" for path in libraries))
        (work / "includes.txt").write_text("")
        progress(f"bench written to {bench}, shift clocks {', '.join(clocks)}")
    except (CheckError, kit_cells.KitError) as error:
        print(f"scan: FAIL {error}", flush=True)
        sys.exit(1)

    # Shift through the chains
    command = ["sh", str(ROOT / HOOK), str(work), "scan_shift_tb", str(args.seed), str(args.timeout)]
    progress(f"running {' '.join(command)}")
    started = time.time()
    verdict = None
    unshown = []
    log_path = work / "scan_shift.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan:", "SCAN", "sim_xcheck:")):
                print(line, end="", flush=True)
            else:
                unshown.append(line)
            if line.strip() in ("SCAN PASS", "SCAN FAIL"):
                verdict = line.split()[1]
        status = process.wait()
    seconds = time.time() - started
    if status != 0:
        print("".join(unshown[-15:]), end="", flush=True)
    if status != 0 and verdict != "FAIL":
        failures.append(f"the simulation ended with status {status} after {seconds:.0f} s (see {log_path})")
    elif verdict is None:
        failures.append(f"the bench printed no verdict (see {log_path})")
    elif verdict == "FAIL":
        failures.append(f"the shift simulation failed (see {log_path})")

    if failures:
        print(f"scan: FAIL {args.top}, {len(failures)} problems", flush=True)
        sys.exit(1)
    total = sum(chain["flops"] for chain in chains)
    print(f"scan: PASS {args.top}, {len(chains)} chains, {total} flops, shifted in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
