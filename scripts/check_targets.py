#!/usr/bin/env python3
"""Slice targets outside the sign-off checks."""

import argparse
import csv
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

# Keep the checkout free of byte-code caches
sys.dont_write_bytecode = True
import check_floorplan as floorplan  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

SLVT_SHARE_MAX = 25.0
PASS_WIDTH = 288
SENSOR_MASTER = "thermal_droop_sensor"
SENSOR_HALO = 4.0
SENSOR_DROP_MAX = 1.0
KEEP_OUT_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
PORT_SKEW_MAX = 30.0
FLAT_RUNS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")


def cell_kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(CK)?INV", cell):
        return "inverter"
    if re.match(r"(SDF|DFF)", cell):
        return "flop"
    return "logic"


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
COMMENT = re.compile(r"(\\\S+)|//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule" and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def expression_bits(module, tokens):
    """Bits of a connection: names, name[i], name[m:l], constants and concatenations."""
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if "'" in token or token.isdigit():
            bits.append(f"const:{token}")
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            close = tokens.index("]", position)
            inside = tokens[position + 1:close]
            position = close + 1
            if len(inside) == 1:
                bits.append(f"{name}[{inside[0]}]")
            elif len(inside) == 3 and inside[1] == ":":
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                raise ValueError(f"unparsed select {' '.join(tokens)}")
        elif name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    text = Path(path).read_text()
    text = COMMENT.sub(lambda match: match.group(1) or " ", text)
    modules = {}
    module = None
    for statement in split_statements(TOKEN.findall(text)):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if head == "endmodule":
            module = None
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        if head in ("input", "output", "inout", "wire"):
            words = [word for word in statement[1:] if word != "signed"]
            bounds = None
            if words and words[0] == "[":
                close = words.index("]")
                bounds = (int(words[1]), int(words[3]))
                words = words[close + 1:]
            for name in words:
                if name == ",":
                    continue
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((expression_bits(module, statement[1:equal]),
                                   expression_bits(module, statement[equal + 1:])))
        else:
            cell, name = statement[0], statement[1]
            if name == "#":
                raise ValueError(f"{path}: parameters on instance of {cell}")
            if len(statement) < 3 or statement[2] != "(":
                raise ValueError(f"{path}: unparsed statement {' '.join(statement[:6])}")
            pins = {}
            position = 3
            while position < len(statement) - 1:
                if statement[position] == ",":
                    position += 1
                    continue
                if statement[position] != ".":
                    raise ValueError(f"{path}: connection by position on {name}")
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                for end in range(start, len(statement)):
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                pins[pin] = expression_bits(module, statement[start + 1:end])
                position = end + 1
            module.instances[name.lstrip("\\")] = (cell, pins)
    return modules


class Connectivity:
    """Loads and drivers of each net of one module, with assigned nets merged."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.parent[self.find(a)] = self.find(b)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                if not bits:
                    continue
                if len(bits) > 1:
                    for index, bit in enumerate(bits):
                        self.loads.setdefault(self.find(bit), []).append((name, f"{pin}, bit {index} of {len(bits)}"))
                    continue
                net = self.find(bits[0])
                self.pin_net[(name, pin)] = net
                if pin in OUTPUT_PINS and "_ASAP7_" in cell:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.ports = {}
        for port, direction in module.ports.items():
            for bit in expression_bits(module, [port]):
                self.ports.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def reach(self, net):
        """Loads that a net reaches through buffers and inverters, with the inversions on the way."""
        found = []
        pending = [(self.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            # Scan outputs and scan inputs of flops carry the chains, not data
            for bit, direction in self.ports.get(net, []):
                if direction == "output" and not bit.startswith("scan_out"):
                    found.append(("port", bit, inversions))
            for inst, pin in self.loads.get(net, []):
                cell = self.module.instances[inst][0]
                kind = cell_kind(cell)
                if kind in ("buffer", "inverter") and pin == "A" and (inst, "Y") in self.pin_net:
                    pending.append((self.pin_net[(inst, "Y")], inversions + (kind == "inverter")))
                elif kind == "flop" and pin == "D":
                    found.append(("flop", inst, inversions))
                elif kind == "flop" and pin == "SI":
                    continue
                else:
                    found.append(("logic", f"{inst} ({cell}/{pin})", inversions))
        return found

    def clock_source(self, inst):
        """The port behind a flop's clock pin through buffers and inverters, with its inversions."""
        net = self.pin_net.get((inst, "CLK"))
        inversions = 0
        for _ in range(64):
            if net is None:
                return None, "no clock net", 0
            for bit, direction in self.ports.get(net, []):
                if direction == "input":
                    return bit, None, inversions
            driver = self.drivers.get(net)
            if driver is None:
                return None, "undriven clock", 0
            cell = self.module.instances[driver[0]][0]
            kind = cell_kind(cell)
            if kind not in ("buffer", "inverter"):
                return None, f"clocked through {driver[0]} ({cell})", 0
            inversions += kind == "inverter"
            net = self.pin_net.get((driver[0], "A"))
        return None, "clock traced too deep", 0


def level_module(path, name):
    modules = read_netlist(path)
    if name not in modules:
        raise ValueError(f"{path} has no module {name}")
    return modules[name]


# Threshold flavour share

def cell_names(path, level):
    if str(path).endswith(".def"):
        text = Path(path).read_text()
        body = floorplan.section(text, "COMPONENTS")
        return [master for _, master in re.findall(r"^\s*- (\S+) (\S+)", body, re.M)]
    return [cell for cell, _ in level_module(path, level).instances.values()]


def check_slvt(report, level, path):
    name = f"SLVT share {level}"
    if not Path(path).exists():
        report.item(name, False, f"can't run: no netlist {path}")
        return
    counts = {}
    for cell in cell_names(path, level):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if not match or cell.startswith(PHYSICAL_CELLS):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        report.item(name, False, f"can't run: no standard cells counted in {path}")
        return
    share = 100.0 * counts.get("SL", 0) / total
    report.item(name, share <= SLVT_SHARE_MAX,
                f"{share:.1f}% ({counts.get('SL', 0)} of {total} cells), at most {SLVT_SHARE_MAX:.0f}%, from {path}")


# Pass-through stages

def trace_bit(net, source_bit, target_bit):
    """Fault of one pass-through bit, or None: in, flop, flop, out through buffers and inverter pairs."""
    start = source_bit
    inversions = 0
    flops = []
    while True:
        found = net.reach(start)
        logic = [entry for entry in found if entry[0] == "logic"]
        stages = [entry for entry in found if entry[0] == "flop"]
        ports = [entry for entry in found if entry[0] == "port"]
        if logic:
            return "logic", logic[0][1]
        if len(flops) == 2:
            if stages:
                return "extra flop", stages[0][1]
            if [entry[1] for entry in ports] != [target_bit]:
                return "unconnected", f"reaches {', '.join(entry[1] for entry in ports) or 'no port'}"
            inversions += ports[0][2]
            break
        if ports:
            return "missing flop", f"reaches {ports[0][1]} after {len(flops)} flops"
        if len(stages) > 1:
            return "extra flop", f"{len(stages)} flops in parallel"
        if not stages:
            return "unconnected", "reaches no flop"
        flop = stages[0][1]
        inversions += stages[0][2]
        clock, fault, clock_inversions = net.clock_source(flop)
        if fault or clock != "clk" or clock_inversions % 2:
            return "clock", f"{flop}: {fault or f'clocked from {clock}'}{', inverted' if clock_inversions % 2 else ''}"
        output = "QN" if (flop, "QN") in net.pin_net else "Q"
        if (flop, output) not in net.pin_net:
            return "unconnected", f"{flop} drives nothing"
        inversions += output == "QN"
        flops.append(flop)
        start = net.pin_net[(flop, output)]
    if inversions % 2:
        return "inverted", f"{inversions} inversions"
    return None


def port_width(module, port):
    if port not in module.ports:
        return 0
    high, low = module.ranges.get(port, (0, 0))
    return abs(high - low) + 1


def check_pass_through(report, path):
    directions = [("w2e", "pt_w2e_in", "pt_w2e_out"), ("e2w", "pt_e2w_in", "pt_e2w_out")]
    if not Path(path).exists():
        for direction, _, _ in directions:
            report.item(f"pass-through {direction}", False, f"can't run: no netlist {path}")
        return
    module = level_module(path, "fisher_dir")
    net = Connectivity(module)
    for direction, source, target in directions:
        name = f"pass-through {direction}"
        widths = [port_width(module, port) for port in (source, target)]
        if widths != [PASS_WIDTH, PASS_WIDTH]:
            report.item(name, False, f"{source} and {target} are {widths[0]} and {widths[1]} bits, {PASS_WIDTH} expected")
            continue
        faults = {}
        for index in range(PASS_WIDTH):
            fault = trace_bit(net, f"{source}[{index}]", f"{target}[{index}]")
            if fault:
                faults.setdefault(fault[0], []).append(f"{source}[{index}]: {fault[1]}")
        good = PASS_WIDTH - sum(len(items) for items in faults.values())
        detail = f"{good} of {PASS_WIDTH} bits through exactly two flops on clk, buffers and inverter pairs only"
        for kind, items in sorted(faults.items()):
            detail += f"; {kind} {len(items)}, first {items[0]}"
        report.item(name, not faults, detail)


# Layout views

def expand_vars(text, variables):
    """Replace $name by the configuration's [vars] entries, longest names first."""
    for name in sorted(variables, key=len, reverse=True):
        text = text.replace("$" + name, str(variables[name]))
    return text


def read_lef_macros(path):
    """Size and pin rectangles (layer, box) of each macro of a LEF, power pins included."""
    macros = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            shapes = []
            for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                    shapes.append((port.group(1), tuple(float(value) for value in rect.groups())))
            pins[pin.group(1)] = shapes
        macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def read_tech(path):
    """Default wire widths of the routing layers and the metal rectangles of each fixed via."""
    text = Path(path).read_text()
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s+TYPE ROUTING ;(.*?)^END \1", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1", text, re.M | re.S):
        vias[match.group(1)] = via_shapes(match.group(2))
    return widths, vias


def via_shapes(body):
    shapes = []
    for layer in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", layer.group(2)):
            shapes.append((layer.group(1), tuple(float(value) for value in rect.groups())))
    return shapes


def transform(box, orient, size, origin):
    """A rectangle of a macro's LEF in die coordinates, for the upright orientations."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def within(inner, outer, tolerance=0.001):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def clip(box, outline):
    return max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3])


class RoutedDef:
    """Components and signal wiring of a DEF, read as a stream.

    Only the wiring over the window that window_of gives for the components
    is kept, so that a routed top fits in memory.
    """

    def __init__(self, path, widths, vias, window_of):
        self.units = None
        self.components = {}
        self.vias = dict(vias)
        self.nets = []
        self.window = None
        section = None
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] in ("COMPONENTS", "NETS", "VIAS"):
                        section = words[0]
                        if section == "NETS":
                            self.window = window_of(self.components)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if not line.rstrip().endswith(";"):
                    continue
                if section == "COMPONENTS":
                    self.add_component(statement)
                elif section == "NETS":
                    self.add_net(statement, widths)
                elif section == "VIAS":
                    self.add_via(statement)
                statement = []
        if self.units is None:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")

    def add_component(self, words):
        name, master = words[1].replace("\\", ""), words[2]
        entry = {"master": master, "at": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                index = words.index(status)
                entry["at"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                entry["orient"] = words[index + 5]
        self.components[name] = entry

    def add_via(self, words):
        name = words[1]
        shapes = []
        text = " ".join(words)
        for rect in re.finditer(r"\+ (?:RECT|POLYGON) (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            shapes.append((rect.group(1), tuple(int(value) / self.units for value in rect.groups()[1:])))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS (\S+) \S+ (\S+).*?\+ CUTSPACING (\d+) (\d+)"
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", text)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            space_x, space_y = int(rule.group(5)), int(rule.group(6))
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            origin = re.search(r"\+ ORIGIN (-?\d+) (-?\d+)", text)
            shift = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            offset = re.search(r"\+ OFFSET (-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            moves = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            for layer, grow_x, grow_y, move_x, move_y in (
                    (rule.group(3), int(rule.group(7)), int(rule.group(8)), moves[0], moves[1]),
                    (rule.group(4), int(rule.group(9)), int(rule.group(10)), moves[2], moves[3])):
                x = shift[0] + move_x
                y = shift[1] + move_y
                shapes.append((layer, tuple(value / self.units for value in
                                            (x - half_x - grow_x, y - half_y - grow_y,
                                             x + half_x + grow_x, y + half_y + grow_y))))
        if not shapes:
            raise ValueError(f"unparsed via {name}")
        self.vias[name] = shapes

    def add_net(self, words, widths):
        name = words[1].replace("\\", "")
        tokens = " ".join(words[2:]).replace("(", " ( ").replace(")", " ) ").split()
        terms = []
        position = 0
        while position < len(tokens) and tokens[position] == "(":
            terms.append((tokens[position + 1].replace("\\", ""), tokens[position + 2]))
            position += 4
        use = "SIGNAL"
        if "USE" in tokens:
            use = tokens[tokens.index("USE") + 1]
        shapes = []
        layer = None
        last = None
        routing = False
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
                routing = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if routing:
                    layer = tokens[position + 2]
                    last = None
                    position += 3
                else:
                    position += 2
                continue
            if not routing or token == ";":
                position += 1
                continue
            if token == "NEW":
                layer = tokens[position + 1]
                last = None
                position += 2
            elif token in ("TAPER",):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif token == "VIRTUAL":
                last = (int(tokens[position + 2]) / self.units, int(tokens[position + 3]) / self.units)
                position += 5
            elif token == "RECT":
                offsets = [int(value) / self.units for value in tokens[position + 2:position + 6]]
                if last is None:
                    raise ValueError(f"net {name}: RECT without a point")
                shapes.append((layer, (last[0] + offsets[0], last[1] + offsets[1],
                                       last[0] + offsets[2], last[1] + offsets[3])))
                position += 7
            elif token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / self.units
                y = last[1] if values[1] == "*" else int(values[1]) / self.units
                if last is not None and (x, y) != last:
                    if layer not in widths:
                        raise ValueError(f"net {name}: no width for layer {layer}")
                    half = widths[layer] / 2
                    shapes.append((layer, (min(x, last[0]) - half, min(y, last[1]) - half,
                                           max(x, last[0]) + half, max(y, last[1]) + half)))
                last = (x, y)
                position = close + 1
            else:
                if token not in self.vias:
                    raise ValueError(f"net {name}: unknown via or word {token}")
                if last is None:
                    raise ValueError(f"net {name}: via {token} without a point")
                for via_layer, box in self.vias[token]:
                    shapes.append((via_layer, (box[0] + last[0], box[1] + last[1],
                                               box[2] + last[0], box[3] + last[1])))
                position += 1
                if position < len(tokens) and tokens[position] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    position += 1
        kept = [shape for shape in shapes if self.window is None or overlaps(shape[1], self.window)]
        self.nets.append({"name": name, "use": use, "terms": terms, "wired": bool(shapes), "shapes": kept})


class Layout:
    """The routed top, the sensor's place and its pins in die coordinates."""

    def __init__(self, def_path, config_path):
        self.def_path = def_path
        config = tomllib.loads(Path(config_path).read_text())
        variables = config.get("vars", {})
        self.macro_lefs = {entry["name"]: ROOT / expand_vars(entry["lef"], variables)
                           for entry in config.get("macro", []) if "lef" in entry}
        if SENSOR_MASTER not in self.macro_lefs:
            raise ValueError(f"no LEF for {SENSOR_MASTER} in {config_path}")
        self.sensor_view = read_lef_macros(self.macro_lefs[SENSOR_MASTER])[SENSOR_MASTER]
        kit_macros = [entry["name"] for entry in config.get("macro", []) if "lef" not in entry]
        self.kit_lefs = floorplan.kit_lefs(kit_macros)
        techs = sorted((PLATFORM / "lef").glob("asap7_tech_1x_*.lef"))
        if not techs:
            raise FileNotFoundError(f"no technology LEF in {PLATFORM / 'lef'}")
        widths, vias = read_tech(techs[0])
        self.sensor = None
        self.layout = RoutedDef(def_path, widths, vias, self.find_sensor)
        if self.sensor is None:
            self.find_sensor(self.layout.components)

    def find_sensor(self, components):
        """Place the sensor's outline and pins, and give the outline as the window of the wiring."""
        sensors = [name for name, comp in components.items() if comp["master"] == SENSOR_MASTER]
        if len(sensors) != 1:
            raise ValueError(f"{len(sensors)} instances of {SENSOR_MASTER} in {self.def_path}")
        self.sensor = sensors[0]
        comp = components[self.sensor]
        if comp["at"] is None:
            raise ValueError(f"{self.sensor} is not placed")
        size = self.sensor_view["size"]
        self.outline = transform((0, 0, size[0], size[1]), comp["orient"], size, comp["at"])
        self.pins = {pin: [(layer, transform(box, comp["orient"], size, comp["at"])) for layer, box in shapes]
                     for pin, shapes in self.sensor_view["pins"].items()}
        return self.outline

    def sizes(self):
        """Sizes of the kit's cells and of the hardened blocks that the DEF places."""
        found = {}
        for path in self.kit_lefs:
            found.update(floorplan.read_lef_sizes(path))
        masters = {comp["master"] for comp in self.layout.components.values()}
        for name, path in self.macro_lefs.items():
            if name in masters:
                found.update(floorplan.read_lef_sizes(path))
        return found


# Sensor keep-out

def check_sensor_routing(report, layout):
    name = "sensor routing below M7"
    wired = [net for net in layout.layout.nets if net["wired"] and net["use"] not in ("POWER", "GROUND")]
    if not wired:
        report.item(name, False, f"can't run: {layout.def_path} holds no signal routes")
        return
    faults = []
    allowed = 0
    for net in wired:
        sensor_pins = [pin for inst, pin in net["terms"] if inst == layout.sensor]
        for layer, box in net["shapes"]:
            if layer not in KEEP_OUT_LAYERS or not overlaps(box, layout.outline):
                continue
            inside = clip(box, layout.outline)
            # Let a wire end on the sensor's own pin, which lies inside the outline
            if any(pin_layer == layer and within(inside, pin_box)
                   for pin in sensor_pins for pin_layer, pin_box in layout.pins.get(pin, [])):
                allowed += 1
                continue
            faults.append(f"{net['name']} on {layer} at ({inside[0]:.3f}, {inside[1]:.3f})")
    outline = ", ".join(f"{value:.3f}" for value in layout.outline)
    report.item(name, not faults,
                f"{len(faults)} signal shapes on M1 to M6 over the sensor ({outline}), {allowed} pin connections,"
                f" {len(wired)} routed nets" + (f", first {faults[0]}" if faults else ""))


def check_sensor_halo(report, layout):
    name = "sensor halo in the routed layout"
    sizes = layout.sizes()
    halo = (layout.outline[0] - SENSOR_HALO, layout.outline[1] - SENSOR_HALO,
            layout.outline[2] + SENSOR_HALO, layout.outline[3] + SENSOR_HALO)
    intruders, unknown = [], []
    for inst, comp in layout.layout.components.items():
        if inst == layout.sensor or comp["at"] is None:
            continue
        if comp["master"] not in sizes:
            unknown.append(comp["master"])
            continue
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (comp["at"][0], comp["at"][1], comp["at"][0] + width, comp["at"][1] + height)
        if overlaps(box, halo):
            intruders.append(f"{inst} ({comp['master']})")
    if unknown:
        report.item(name, False, f"can't run: no LEF size for {sorted(set(unknown))[0]}")
        return
    report.item(name, not intruders,
                f"{len(intruders)} cells, fill and taps included, within {SENSOR_HALO} um of the sensor"
                + (f", first {intruders[0]}" if intruders else ""))


# Static drop at the sensor's supply pins

def corner_supply(limits_path):
    limits = tomllib.loads(Path(limits_path).read_text())
    corner = limits.get("power", {}).get("corner", "TT")
    lib_dir = PLATFORM / "lib" / "NLDM"
    found = sorted(lib_dir.glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    if not found:
        raise FileNotFoundError(f"no {corner} Liberty in {lib_dir}")
    opener = gzip.open if found[0].suffix == ".gz" else open
    with opener(found[0], "rt") as stream:
        for line in stream:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([\d.]+)\s*\)", line)
            if match:
                return corner, float(match.group(1))
    raise ValueError(f"no VDD in {found[0]}")


def column(header, *patterns):
    for index, title in enumerate(header):
        words = re.sub(r"[^a-z]+", " ", title.lower()).split()
        if any(re.fullmatch(pattern, " ".join(words)) for pattern in patterns):
            return index
    return None


def sensor_voltages(path, layout, net):
    """Voltages of the file's entries at the sensor's pins of one supply net."""
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        raise ValueError(f"{path} is empty")
    header = rows[0]
    volts = column(header, r"v", r"volts?", r"voltage.*")
    inst = column(header, r"inst.*", r"instance name")
    pin = column(header, r"pin.*", r"term.*")
    layer = column(header, r"layer.*")
    x = column(header, r"x", r"x (um|location|loc|microns).*")
    y = column(header, r"y", r"y (um|location|loc|microns).*")
    if volts is None or (inst is None or pin is None) and (x is None or y is None):
        raise ValueError(f"{path}: unparsed header {','.join(header)}")
    boxes = [box for pin_layer, box in layout.pins.get(net, [])]
    pin_layers = {pin_layer for pin_layer, _ in layout.pins.get(net, [])}
    found = []
    for number, row in enumerate(rows[1:], start=2):
        if not row:
            continue
        try:
            value = float(row[volts])
            if inst is not None and pin is not None:
                hit = row[inst].replace("\\", "") == layout.sensor and row[pin] == net
            else:
                at = (float(row[x]), float(row[y]))
                hit = ((layer is None or row[layer] in pin_layers)
                       and any(within((at[0], at[1], at[0], at[1]), box) for box in boxes))
        except (ValueError, IndexError):
            raise ValueError(f"{path} line {number}: unparsed {','.join(row)}") from None
        if hit:
            found.append(value)
    return found


def check_sensor_drop(report, layout, ir_dir, limits_path):
    corner, supply = corner_supply(limits_path)
    for net in ("VDD", "VSS"):
        name = f"sensor drop {net}"
        path = Path(ir_dir) / f"{net}.voltage.csv"
        if not path.exists():
            report.item(name, False, f"can't run: no {path}")
            continue
        try:
            values = sensor_voltages(path, layout, net)
        except ValueError as error:
            report.item(name, False, f"can't run: {error}")
            continue
        if not values:
            report.item(name, False, f"{path} has no entry at the {net} pins of {layout.sensor}")
            continue
        drop = supply - min(values) if net == "VDD" else max(values)
        share = 100.0 * drop / supply
        report.item(name, share <= SENSOR_DROP_MAX,
                    f"{share:.2f}% ({1000 * drop:.1f} mV of {supply} V at {corner}), at most {SENSOR_DROP_MAX}%,"
                    f" {len(values)} entries at {layout.sensor}")


# Clock arrival at the registers on each side of a bank port

def check_port_clocks(report, flat_dir):
    for mode, corner in FLAT_RUNS:
        name = f"port register clocks {mode} {corner}"
        path = Path(flat_dir) / f"{mode}_{corner}_port_clocks.tsv"
        if not path.exists():
            report.item(name, False, f"can't run: no {path}")
            continue
        lines = path.read_text().splitlines()
        if len(lines) < 2 or not lines[0].startswith("#") or not lines[1].startswith("bank\t"):
            report.item(name, False, f"can't run: {path} has no header")
            continue
        if "clocks ideal" in lines[0]:
            report.item(name, False, f"not judged: {lines[0].lstrip('# ')}")
            continue
        worst = None
        largest = {}
        arrivals = {"top": [], "bank": []}
        unparsed = None
        for number, line in enumerate(lines[2:], start=3):
            fields = line.split("\t")
            try:
                bank, side, port = fields[0], fields[1], fields[2]
                top_arrival, bank_arrival, difference = (float(value) for value in fields[5:8])
            except (ValueError, IndexError):
                unparsed = f"line {number}: {line[:80]}"
                break
            arrivals["top"].append(top_arrival)
            arrivals["bank"].append(bank_arrival)
            key = (bank, side)
            largest[key] = max(largest.get(key, 0.0), abs(difference))
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{bank} {side} {port}")
        if unparsed:
            report.item(name, False, f"can't run: {path} {unparsed}")
            continue
        if worst is None:
            report.item(name, False, f"can't run: {path} lists no register pair")
            continue
        copies = sorted({bank for bank, _ in largest})
        per_copy = ", ".join(f"{bank} {largest.get((bank, 'in'), 0):.1f}/{largest.get((bank, 'out'), 0):.1f}"
                             for bank in copies)
        estimated = ", parasitics estimated" if "estimated" in lines[0] else ""
        report.item(name, abs(worst[0]) <= PORT_SKEW_MAX and len(copies) == 4,
                    f"largest {worst[0]:+.1f} ps at {worst[1]}, at most {PORT_SKEW_MAX:.0f} ps; in/out {per_copy};"
                    f" arrivals top {min(arrivals['top']):.1f} to {max(arrivals['top']):.1f} ps,"
                    f" bank {min(arrivals['bank']):.1f} to {max(arrivals['bank']):.1f} ps;"
                    f" {sum(1 for _ in lines[2:])} pairs{estimated}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/signoff/fisher_dir", help="sign-off output folder of the top")
    parser.add_argument("--bank", default="build/signoff/dir_bank", help="sign-off output folder of the bank")
    parser.add_argument("--flat", default="build/targets/flat", help="output folder of flat timing")
    parser.add_argument("--top-netlist", help="default TOP/layout/final.v")
    parser.add_argument("--top-def", help="default TOP/layout/final.def")
    parser.add_argument("--bank-netlist", help="default BANK/layout/final.v")
    parser.add_argument("--ir", help="folder of the top's voltage files, default TOP/ir")
    parser.add_argument("--config", default=str(ROOT / "signoff" / "fisher_dir.toml"),
                        help="sign-off configuration of the top")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "fisher_dir.limits.toml"), help="limits of the top")
    args = parser.parse_args()

    top_netlist = args.top_netlist or f"{args.top}/layout/final.v"
    top_def = args.top_def or f"{args.top}/layout/final.def"
    bank_netlist = args.bank_netlist or f"{args.bank}/layout/final.v"
    ir_dir = args.ir or f"{args.top}/ir"
    print(f"check_targets: top {top_netlist}, {top_def}; bank {bank_netlist}; ir {ir_dir}; flat {args.flat}", flush=True)
    report = floorplan.Report()

    def run(names, step, *step_args):
        try:
            step(report, *step_args)
        except Exception as error:
            for name in names:
                report.item(name, False, f"can't run: {type(error).__name__}: {error}")

    run(["SLVT share fisher_dir"], check_slvt, "fisher_dir", top_netlist)
    run(["SLVT share dir_bank"], check_slvt, "dir_bank", bank_netlist)
    run(["pass-through w2e", "pass-through e2w"], check_pass_through, top_netlist)

    layout_items = ["sensor routing below M7", "sensor halo in the routed layout", "sensor drop VDD", "sensor drop VSS"]
    try:
        if not Path(top_def).exists():
            raise FileNotFoundError(f"no DEF {top_def}")
        print(f"check_targets: reading {top_def}", flush=True)
        layout = Layout(top_def, args.config)
    except Exception as error:
        for name in layout_items:
            report.item(name, False, f"can't run: {type(error).__name__}: {error}")
    else:
        run(layout_items[:1], check_sensor_routing, layout)
        run(layout_items[1:2], check_sensor_halo, layout)
        run(layout_items[2:], check_sensor_drop, layout, ir_dir, args.limits)

    run([f"port register clocks {mode} {corner}" for mode, corner in FLAT_RUNS], check_port_clocks, args.flat)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
