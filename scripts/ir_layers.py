#!/usr/bin/env python3
# Supply drop by layer

import argparse
import bisect
import csv
import heapq
import json
import itertools
import math
import re
import statistics
import sys
from pathlib import Path

WIRE_LAYERS = ("M6", "M7", "M8", "M9")
CUT_BELOW = {"V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}
LAYER_PAIRS = {pair: cut for cut, pair in CUT_BELOW.items()}
SCALE = 10000
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
AGREEMENT_MV = 0.5


class InputError(Exception):
    pass


def say(text):
    print(f"ir_layers: {text}", flush=True)


def need(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None


class Box:
    __slots__ = ("x0", "y0", "x1", "y1", "width", "owner")

    def __init__(self, x0, y0, x1, y1, width=None, owner=None):
        self.x0, self.x1 = sorted((x0, x1))
        self.y0, self.y1 = sorted((y0, y1))
        self.width = width if width is not None else min(self.x1 - self.x0, self.y1 - self.y0)
        self.owner = owner

    def holds(self, x, y, slack=0.0015):
        return self.x0 - slack <= x <= self.x1 + slack and self.y0 - slack <= y <= self.y1 + slack


class BoxIndex:
    """Boxes of one layer, bucketed by x so that a point finds its boxes quickly."""

    def __init__(self, step=5.0):
        self.step = step
        self.buckets = {}

    def add(self, box):
        for column in range(int(box.x0 // self.step), int(box.x1 // self.step) + 1):
            self.buckets.setdefault(column, []).append(box)

    def at(self, x, y, slack=0.0015):
        found = {}
        for column in range(int((x - slack) // self.step), int((x + slack) // self.step) + 1):
            for box in self.buckets.get(column, []):
                if box.holds(x, y, slack):
                    found[id(box)] = box
        return list(found.values())


# Sign-off run files

def read_run_script(path):
    text = need(path).read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not (volts and ohms and sources):
        raise InputError(f"{path}: no supply voltage, layer resistances or sources in the analysis script")
    words = re.findall(r'"([^"]*)"', ohms.group(1))
    if len(words) % 2:
        raise InputError(f"{path}: odd resistance list")
    resistance = {words[i]: number(words[i + 1], path) for i in range(0, len(words), 2)}
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))
    if not boxes or 2 * len(boxes) != sources.group(1).count('[list "'):
        raise InputError(f"{path}: source list not understood")
    return number(volts.group(1), path), resistance, boxes


def read_currents(path):
    segments = []
    with need(path).open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise InputError(f"{path}:1: unexpected header")
        for line, row in enumerate(rows, start=2):
            try:
                if len(row) != 7 or not row[0] or not row[3]:
                    raise ValueError
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                                 float(row[6])))
            except ValueError:
                raise InputError(f"{path}:{line}: unparsed line '{','.join(row)}'") from None
    if not segments:
        raise InputError(f"{path}: no segments")
    return segments


def read_voltages(path):
    voltages = {}
    with need(path).open(newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != VOLTAGE_HEADER:
            raise InputError(f"{path}:1: unexpected header")
        for line, row in enumerate(rows, start=2):
            try:
                if len(row) != 6 or not row[0]:
                    raise ValueError
                voltages[row[0]] = (float(row[3]), float(row[4]), float(row[5]))
            except ValueError:
                raise InputError(f"{path}:{line}: unparsed line '{','.join(row)}'") from None
    if not voltages:
        raise InputError(f"{path}: no instances")
    return voltages


# Macro abstracts

def read_macro_pins(paths):
    macros = {}
    for path in paths:
        text = need(path).read_text()
        found = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S)
        if len(found) != 1:
            raise InputError(f"{path}: expected one MACRO, found {len(found)}")
        # Name the abstract by its folder: sign-off writes every one as signoff_view.
        for _, body in found:
            name = path.parent.name
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.M | re.S):
                if not re.search(r"USE (POWER|GROUND) ;", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        if layer is None or len(words) != 6:
                            raise InputError(f"{path}: unparsed pin line '{line.strip()}' in {name}")
                        pins.setdefault(pin, []).append((layer, *(number(value, path) for value in words[1:5])))
            macros[name] = ((number(size.group(1), path), number(size.group(2), path)), pins)
    return macros


def read_block_straps(path, nets, layer="M6"):
    """The supply straps of a block on one layer, as pin rectangles in its own coordinates."""
    text = need(Path(path)).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "SPECIALNETS" not in text:
        raise InputError(f"{path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        if net not in nets:
            continue
        for width, x1, y1, x2, y2 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
            half = int(width) / scale / 2
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            xs = sorted((int(x1) / scale, int(x2) / scale))
            ys = sorted((int(y1) / scale, int(y2) / scale))
            if ys[0] == ys[1]:
                straps.setdefault(net, []).append((layer, xs[0], ys[0] - half, xs[1], ys[1] + half))
            else:
                straps.setdefault(net, []).append((layer, xs[0] - half, ys[0], xs[1] + half, ys[1]))
    for net in nets:
        if not straps.get(net):
            raise InputError(f"{path}: no {layer} strap of {net}")
    return straps


def place_rect(rect, origin, size, orient):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    else:
        raise InputError(f"macro orientation {orient} not handled")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


# Routed DEF

def def_section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    if start is None:
        raise InputError(f"DEF has no {name} section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}")), None)
    if end is None:
        raise InputError(f"DEF section {name} is not closed")
    return start, lines[start + 1:end]


def statements(lines, first):
    """Join a section's lines into statements, each with the number of its first line."""
    current, line_number = [], first
    for offset, line in enumerate(lines):
        if not current:
            line_number = first + offset + 1
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield line_number, " ".join(current)
            current = []
    if current:
        raise InputError(f"DEF:{line_number}: statement without ';'")


def read_def(path, nets):
    path = Path(path)
    lines = need(path).read_text().splitlines()
    units = next((int(match.group(1)) for match in (re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                                                      for line in lines[:200]) if match), None)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")

    # Read the via definitions: cut layer, cut count and cut array size
    vias = {}
    start, body = def_section(lines, "VIAS")
    for line_number, text in statements(body, start + 1):
        rule = re.match(r"- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+) \+ LAYERS (\S+) (\S+) (\S+) "
                        r"\+ CUTSPACING (\d+) (\d+) \+ ENCLOSURE [-\d ]+(?:\+ ROWCOL (\d+) (\d+) )?"
                        r"(?:\+ (?:ORIGIN|OFFSET) [-\d ]+)*;", re.sub(r" +", " ", text))
        if rule:
            name, cut_x, cut_y, _, cut, _, space_x, space_y, rows, columns = rule.groups()
            columns, rows = int(columns or 1), int(rows or 1)
            span_x = (columns * int(cut_x) + (columns - 1) * int(space_x)) / units
            span_y = (rows * int(cut_y) + (rows - 1) * int(space_y)) / units
            vias[name] = (cut, rows * columns, span_x, span_y)
            continue
        fixed = re.match(r"- (\S+) ((?:\+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+);", text)
        if not fixed:
            raise InputError(f"{path}:{line_number}: unparsed via '{text[:80]}'")
        cuts = [(layer, [int(value) / units for value in values]) for layer, *values in
                re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fixed.group(2))
                if layer.startswith("V")]
        if not cuts:
            raise InputError(f"{path}:{line_number}: via {fixed.group(1)} has no cut")
        span_x = max(box[2] for _, box in cuts) - min(box[0] for _, box in cuts)
        span_y = max(box[3] for _, box in cuts) - min(box[1] for _, box in cuts)
        vias[fixed.group(1)] = (cuts[0][0], len(cuts), span_x, span_y)

    # Read the macro placements
    components = []
    start, body = def_section(lines, "COMPONENTS")
    for line_number, text in statements(body, start + 1):
        match = re.match(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?(?:\+ (?:PLACED|FIXED|FIRM|COVER) "
                         r"\( (-?\d+) (-?\d+) \) (\S+) |\+ UNPLACED )?(?:\+ [A-Z]+ .*)?;", text)
        if not match:
            raise InputError(f"{path}:{line_number}: unparsed component '{text[:80]}'")
        if match.group(3) is not None:
            components.append((match.group(1), match.group(2),
                               (int(match.group(3)) / units, int(match.group(4)) / units), match.group(5)))

    # Read the supply wires and vias of each net
    wires = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}
    start, body = def_section(lines, "SPECIALNETS")
    net = None
    for line_number, text in statements(body, start + 1):
        head = re.match(r"- (\S+) ", text)
        if not head:
            raise InputError(f"{path}:{line_number}: unparsed special net '{text[:80]}'")
        net = head.group(1)
        if net not in wires:
            continue
        pieces = re.split(r" (?=\+ (?:ROUTED|FIXED|COVER|SHIELD) |NEW )", text)
        for piece in pieces[1:]:
            piece = piece.strip().rstrip(";").strip()
            if piece.startswith("+ USE") or piece.startswith("+ WEIGHT"):
                continue
            piece = re.sub(r"^(?:\+ (?:ROUTED|FIXED|COVER) |NEW )", "", piece)
            piece = re.sub(r" \+ USE \w+$", "", piece)
            via = re.fullmatch(r"(\S+) 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\S+)", piece)
            if via:
                # A via of the technology LEF has no definition here, and the cuts it
                # leaves without a via are counted against the net later.
                if via.group(4) in vias:
                    placed_vias[net].append((via.group(4), int(via.group(2)) / units, int(via.group(3)) / units))
                continue
            wire = re.fullmatch(r"(\S+) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", piece)
            if not wire:
                raise InputError(f"{path}:{line_number}: unparsed wire '{piece[:80]}'")
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / units / 2
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            if x0 == x1:
                wires[net].append((layer, Box(x0 - half, y0, x1 + half, y1, 2 * half)))
            else:
                wires[net].append((layer, Box(x0, y0 - half, x1, y1 + half, 2 * half)))
    return wires, placed_vias, vias, components, units


# Network

def key(layer, x, y):
    return (layer, round(x * SCALE), round(y * SCALE))


def build_network(net, segments, resistance, wires, placed_vias, via_defs, macro_boxes):
    """Resistors of M6 to M9 with the solver's currents, and the via of each cut segment."""
    shapes = {layer: BoxIndex() for layer in WIRE_LAYERS}
    for layer, box in wires:
        if layer in shapes:
            shapes[layer].add(box)
    for layer, box in macro_boxes:
        if layer in shapes:
            shapes[layer].add(box)
    cut_sites = {cut: BoxIndex() for cut in CUT_BELOW}
    for name, x, y in placed_vias:
        cut, count, span_x, span_y = via_defs[name]
        if cut in cut_sites:
            cut_sites[cut].add(Box(x - span_x / 2, y - span_y / 2, x + span_x / 2, y + span_y / 2, owner=count))

    # Sort the segments into wires and cuts, and find the via of each cut
    wire_edges, cut_edges = [], []
    unresolved = 0
    misses = {}
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if layer0 == layer1 and layer0 in shapes:
            holders = [box for box in shapes[layer0].at(x0, y0) if box.holds(x1, y1)]
            if not holders:
                holders = shapes[layer0].at((x0 + x1) / 2, (y0 + y1) / 2)
            if not holders:
                unresolved += 1
                misses[layer0] = misses.get(layer0, 0) + 1
                continue
            # Take the longer leg as the length, across the shape's extent at right angles to it, as the
            # solver does: a step across a strap then costs next to nothing.
            if abs(x1 - x0) >= abs(y1 - y0):
                length, width = abs(x1 - x0), max(box.y1 - box.y0 for box in holders)
            else:
                length, width = abs(y1 - y0), max(box.x1 - box.x0 for box in holders)
            wire_edges.append((key(layer0, x0, y0), key(layer1, x1, y1), current,
                               resistance[layer0] * length / width, layer0))
        elif (layer0, layer1) in LAYER_PAIRS:
            cut = LAYER_PAIRS[(layer0, layer1)]
            sites = [box for box in cut_sites[cut].at(x0, y0, 0.1) if box.holds(x1, y1, 0.5)]
            if not sites:
                unresolved += 1
                misses[cut] = misses.get(cut, 0) + 1
                continue
            cut_edges.append((key(layer0, x0, y0), key(layer1, x1, y1), current,
                              (sites[0], resistance[cut]), cut))
    say(f"{net}: {len(wire_edges)} wire and {len(cut_edges)} cut segments on M6 to M9, {unresolved} without a shape"
        + "".join(f", {count} on {name}" for name, count in sorted(misses.items())))
    if unresolved > 0.001 * (len(wire_edges) + len(cut_edges)):
        raise InputError(f"{net}: {unresolved} segments lie on no shape of the DEF or the macro abstracts")
    return wire_edges, cut_edges


def shortest_drop(edges, source_nodes):
    """Least sum of current times resistance from a feed point to each node."""
    links = {}
    for node0, node1, current, ohms, _ in edges:
        links.setdefault(node0, []).append((node1, current * ohms))
        links.setdefault(node1, []).append((node0, current * ohms))
    drop = {node: 0.0 for node in source_nodes}
    queue = [(0.0, node) for node in source_nodes]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop.get(node, math.inf):
            continue
        for other, weight in links.get(node, []):
            if value + weight < drop.get(other, math.inf):
                drop[other] = value + weight
                heapq.heappush(queue, (value + weight, other))
    return drop


def orient(edges, feeds, open_nodes):
    """Direction of each segment's current where Kirchhoff's current law fixes it.

    +1 means the drop rises from the segment's first node to its second. The law
    holds at every node with no load and no segment outside M6 to M9, and fixes
    its currents' directions up to one flip, which the feed points settle.
    """
    touching = {}
    for index, (node0, node1, *_) in enumerate(edges):
        touching.setdefault(node0, []).append(index)
        touching.setdefault(node1, []).append(index)
    allowed = [{1, -1} for _ in edges]
    for node in feeds:
        for index in touching[node]:
            node0, node1 = edges[index][:2]
            if not (node0 in feeds and node1 in feeds):
                allowed[index] = {1} if node0 == node else {-1}

    # List the current directions that balance at each closed node
    choices = {}
    for node, indices in touching.items():
        if node in open_nodes or len(indices) > 14:
            continue
        currents = [edges[index][2] for index in indices]
        slack = 1e-3 * max(currents) + 1e-12
        fits = [signs for signs in itertools.product((1, -1), repeat=len(indices))
                if abs(sum(sign * current for sign, current in zip(signs, currents))) <= slack]
        if fits:
            choices[node] = (indices, fits)

    # Narrow the directions until nothing changes
    def along(index, node, sign):
        return sign if edges[index][0] == node else -sign

    changed = True
    while changed:
        changed = False
        for node, (indices, fits) in choices.items():
            kept = [signs for signs in fits
                    if all(along(index, node, sign) in allowed[index] for index, sign in zip(indices, signs))]
            if not kept:
                continue
            choices[node] = (indices, kept)
            for position, index in enumerate(indices):
                seen = {along(index, node, signs[position]) for signs in kept}
                if seen < allowed[index]:
                    allowed[index] = seen
                    changed = True
    return [next(iter(values)) if len(values) == 1 else None for values in allowed]


def via_offset(terms, ohms, cuts):
    """Level of the lower shape at which the via's segments hold exactly its cuts between them.

    Each term is (current, direction, offset): the segment drops c + offset at level c,
    with n = current * ohms / |c + offset| cuts.
    """
    down = [(current, offset) for current, direction, offset in terms if current > 0 and direction == -1]
    up = [(current, offset) for current, direction, offset in terms if current > 0 and direction == 1]
    if not down:
        return None
    low = -min(offset for _, offset in down)
    high = low + sum(current for current, _, _ in terms) * ohms / cuts * 1.0001 + 1e-9
    if up:
        high = min(high, -max(offset for _, offset in up))

    def held(level):
        return (sum(current * ohms / (level + offset) for current, offset in down)
                + sum(current * ohms / max(-(level + offset), 1e-12) for current, offset in up))

    for _ in range(80):
        middle = (low + high) / 2
        if held(middle) > cuts:
            low = middle
        else:
            high = middle
    return (low + high) / 2


def solve_drop(wire_edges, cut_edges, feeds, open_nodes):
    """Drop at every node of M6 to M9, and figures of how well it fits the run.

    The wires' resistances follow from the DEF, but the solver shares a via's cuts
    among the via's segments in a way that the files do not give. So the drops along
    each connected shape come from its wires alone, and each shape's level from the
    vias to the layer above, whose segments must hold exactly the via's cuts.
    """
    edges = wire_edges + cut_edges
    directions = orient(edges, feeds, open_nodes)
    settled = sum(1 for direction in directions if direction is not None)

    # Take the remaining directions from a first estimate, with each via at its mean drop
    if settled < len(edges):
        totals = {}
        for node0, node1, current, (site, ohms), cut in cut_edges:
            totals[id(site)] = totals.get(id(site), 0.0) + current
        mean_edges = list(wire_edges)
        for node0, node1, current, (site, ohms), cut in cut_edges:
            share = ohms * totals[id(site)] / site.owner
            mean_edges.append((node0, node1, current, share / current if current > 0 else math.inf, cut))
        first = shortest_drop(mean_edges, feeds)
        directions = [direction if direction is not None else
                      (1 if first.get(edge[1], 0) >= first.get(edge[0], 0) else -1)
                      for direction, edge in zip(directions, edges)]

    # Add up the drops along the wires of each shape
    steps = {}
    for index, (node0, node1, current, ohms, _) in enumerate(wire_edges):
        step = directions[index] * current * ohms
        steps.setdefault(node0, []).append((node1, step))
        steps.setdefault(node1, []).append((node0, -step))
    relative, shape_of = {}, {}
    for start in {node for edge in edges for node in edge[:2]}:
        if start in relative:
            continue
        relative[start], shape_of[start] = 0.0, start
        stack = [start]
        while stack:
            node = stack.pop()
            for other, step in steps.get(node, ()):
                if other not in relative:
                    relative[other], shape_of[other] = relative[node] + step, start
                    stack.append(other)
    loop = max((abs(relative[node1] - relative[node0] - directions[index] * current * ohms)
                for index, (node0, node1, current, ohms, _) in enumerate(wire_edges)), default=0.0)

    # Set each shape's level, from the feed points on M9 down to M6
    estimates = {}
    for node in feeds:
        estimates.setdefault(shape_of[node], []).append((-relative[node], 1.0))
    level = {shape: settle(values) for shape, values in estimates.items()}
    for layer in ("M8", "M7", "M6"):
        per_site = {}
        for index, (node0, node1, current, (site, ohms), cut) in enumerate(cut_edges, start=len(wire_edges)):
            if node0[0] != layer or shape_of[node1] not in level:
                continue
            above = relative[node1] + level[shape_of[node1]][0]
            per_site.setdefault(id(site), (site, ohms, shape_of[node0], []))[3].append(
                (current, directions[index], relative[node0] - above))
        estimates = {}
        for site, ohms, shape, terms in per_site.values():
            offset = via_offset(terms, ohms, site.owner)
            if offset is not None:
                estimates.setdefault(shape, []).append((offset, sum(term[0] for term in terms)))
        level.update({shape: settle(values) for shape, values in estimates.items()})

    drop = {node: level[shape_of[node]][0] + relative[node] for node in relative if shape_of[node] in level}
    spread = {}
    for shape, (_, gap) in level.items():
        spread[shape[0]] = max(spread.get(shape[0], 0.0), gap)
    return drop, settled / len(edges), loop, spread


def settle(estimates):
    """Weighted median of a shape's level estimates, and the spread of the heavier ones about it."""
    ordered = sorted(estimates)
    half = sum(weight for _, weight in ordered) / 2
    total = 0.0
    for value, weight in ordered:
        total += weight
        if total >= half:
            break
    heaviest = max(weight for _, weight in ordered)
    return value, max(abs(other - value) for other, weight in ordered if weight >= 0.05 * heaviest)


def main_path(node, drop, wire_edges, cut_edges):
    """Drop of each layer on the way from the node back to a feed point.

    The way climbs through a via wherever one feeds the node, and otherwise
    follows the heaviest current along the wire, so each layer's share is the
    run along that layer to the nearest via that feeds it.
    """
    links = {}
    for node0, node1, current, _, kind in wire_edges + cut_edges:
        links.setdefault(node0, []).append((node1, current, kind))
        links.setdefault(node1, []).append((node0, current, kind))
    parts = {}
    while drop.get(node, 0) > 1e-7:
        feeders = [(other[0] > node[0], current, other, kind) for other, current, kind in links.get(node, ())
                   if drop.get(other, math.inf) < drop[node]]
        if not feeders:
            break
        _, current, other, kind = max(feeders)
        parts[kind] = parts.get(kind, 0.0) + drop[node] - drop[other]
        node = other
    return parts


# Report

def read_log(path):
    text = need(path).read_text()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    percent = re.search(r"^Percentage drop\s*:\s*(\S+) %", text, re.M)
    if not (supply and percent):
        raise InputError(f"{path}: no supply voltage or percentage drop")
    return number(supply.group(1), path), number(percent.group(1), path)


def analyse(run, net, wires, placed_vias, via_defs, components, units, macros, block_master):
    volts, resistance, source_list = read_run_script(run / "ir" / f"{net}.tcl")
    supply, run_percent = read_log(run / "ir" / f"{net}.log")
    segments = read_currents(run / "ir" / f"{net}.current.csv")
    instance_volts = read_voltages(run / "ir" / f"{net}.voltage.csv")
    say(f"{net}: {len(segments)} segments, {len(instance_volts)} instance voltages, "
        f"{len(source_list)} feed points, supply {supply:.3f} V of {volts:.3f} V")
    for layer in (*WIRE_LAYERS, *CUT_BELOW):
        if layer not in resistance:
            raise InputError(f"{net}: the run gives no resistance for {layer}")

    # Place the macro pins of this net
    macro_boxes, block_boxes = [], {}
    for name, master, origin, orient in components:
        if master not in macros:
            continue
        size, pins = macros[master]
        for layer, *rect in pins.get(net, []):
            macro_boxes.append((layer, Box(*place_rect(rect, origin, size, orient), owner=name)))
        if master == block_master:
            block_boxes[name] = Box(*place_rect((0, 0, *size), origin, size, orient))
    wire_edges, cut_edges = build_network(net, segments, resistance, wires, placed_vias, via_defs, macro_boxes)
    nodes_by_layer = {}
    for node0, node1, *_ in wire_edges + cut_edges:
        for node in (node0, node1):
            nodes_by_layer.setdefault(node[0], set()).add(node)

    # Find the nodes under each feed point
    feeds = set()
    m9 = sorted(nodes_by_layer.get("M9", ()), key=lambda node: node[1])
    xs = [node[1] for node in m9]
    for layer, *corners in source_list:
        x0, y0, x1, y1 = (int(value) / units * SCALE for value in corners)
        inside = [node for node in m9[bisect.bisect_left(xs, x0):bisect.bisect_right(xs, x1)] if y0 <= node[2] <= y1]
        if layer != "M9" or not inside:
            raise InputError(f"{net}: no M9 node under the feed point {layer} {corners}")
        feeds.update(inside)

    # Leave open the nodes with a load or a segment below M6
    open_nodes = set(feeds)
    for layer0, x0, y0, layer1, x1, y1, _ in segments:
        node0, node1 = key(layer0, x0, y0), key(layer1, x1, y1)
        inside0, inside1 = node0 in nodes_by_layer.get(layer0, ()), node1 in nodes_by_layer.get(layer1, ())
        if inside0 != inside1:
            open_nodes.add(node0 if inside0 else node1)
    for layer, box in macro_boxes:
        if layer in WIRE_LAYERS:
            open_nodes.update(node for node in nodes_by_layer.get(layer, ())
                              if box.holds(node[1] / SCALE, node[2] / SCALE))

    drop, settled, loop, spread = solve_drop(wire_edges, cut_edges, feeds, open_nodes)
    say(f"{net}: current directions fixed by Kirchhoff's law on {settled * 100:.1f}% of segments, "
        f"loops close within {loop * 1e6:.2f} uV")
    say(f"{net}: shape levels agree between vias within " +
        ", ".join(f"{layer} {spread.get(layer, 0.0) * 1000:.3f} mV" for layer in ("M9", "M8", "M7", "M6")))

    # Group the nodes by level
    def over_blocks(node):
        return any(box.holds(node[1] / SCALE, node[2] / SCALE, 0) for box in block_boxes.values())

    pin_index = BoxIndex()
    for layer, box in macro_boxes:
        if layer == "M6" and box.owner in block_boxes:
            pin_index.add(box)
    pins = {}
    for node in nodes_by_layer.get("M6", ()):
        hits = pin_index.at(node[1] / SCALE, node[2] / SCALE)
        if hits and node in drop:
            pins[node] = hits[0].owner
    crossings = {node1 for node0, node1, *_ in cut_edges if node0 in pins and node1 in drop}
    levels = [
        ("bumps", [drop[node] for node in feeds]),
        ("M9 over the blocks", [drop[node] for node in nodes_by_layer.get("M9", ()) if node in drop and over_blocks(node)]),
        ("M8 over the blocks", [drop[node] for node in nodes_by_layer.get("M8", ()) if node in drop and over_blocks(node)]),
        ("M7 at the block crossings", [drop[node] for node in crossings]),
        (f"{block_master} M6 pins", [drop[node] for node in pins]),
    ]
    empty = [name for name, values in levels if not values]
    if empty:
        raise InputError(f"{net}: no node at " + ", ".join(empty))

    # Trace the worst pin back to its feed point
    worst = max(pins, key=drop.get)
    parts = main_path(worst, drop, wire_edges, cut_edges)

    # Compare with the run's own voltage of each block
    # The solver ties a block's supply pins together where the line through
    # the block's reported location crosses them, and draws the block's current
    # there, so the block's voltage is that of those points.
    checks = []
    for name in sorted(block_boxes):
        if name not in instance_volts:
            raise InputError(f"{net}: the run gives no voltage for {name}")
        x, _, volts_there = instance_volts[name]
        reported = abs(supply - volts_there)
        tied = [drop[node] for node, owner in pins.items() if owner == name and abs(node[1] - round(x * SCALE)) <= 10]
        if not tied:
            raise InputError(f"{net}: no node of {name}'s pins at its reported x of {x} um")
        checks.append((name, reported, statistics.mean(tied)))
    return {"volts": volts, "run_percent": run_percent, "levels": levels, "worst": worst,
            "parts": parts, "checks": checks}


def report(net, result):
    volts = result["volts"]
    print()
    print(f"{net}: drop in mV and in % of {volts:.3f} V (the run's own worst: {result['run_percent']:.2f}%)")
    print(f"  {'level':<28} {'worst mV':>9} {'worst %':>8} {'median mV':>10} {'median %':>9} {'nodes':>6}")
    for name, values in result["levels"]:
        most, middle = max(values), statistics.median(values)
        print(f"  {name:<28} {most * 1000:9.2f} {most / volts * 100:8.2f} {middle * 1000:10.2f} "
              f"{middle / volts * 100:9.2f} {len(values):6d}")
    worst = result["worst"]
    print(f"  worst pin at {worst[1] / SCALE:.3f} {worst[2] / SCALE:.3f} um, by layer back to its feed point:")
    for kind in ("M9", "V8", "M8", "V7", "M7", "V6", "M6"):
        share = result["parts"].get(kind, 0.0)
        print(f"    {kind:<4} {share * 1000:7.2f} mV {share / volts * 100:6.2f} %")
    agree = True
    for name, reported, found in result["checks"]:
        close = abs(reported - found) * 1000 <= AGREEMENT_MV
        agree &= close
        print(f"  {name}: run {reported * 1000:.2f} mV, here {found * 1000:.2f} mV where the run draws it"
              f"{'' if close else '  DISAGREE'}")
    return agree


def summary_json(results):
    data = {}
    for net, result in results.items():
        data[net] = {
            "volts": result["volts"],
            "levels": {name: {"worst_mv": max(values) * 1000, "median_mv": statistics.median(values) * 1000}
                       for name, values in result["levels"]},
            "path_mv": {kind: share * 1000 for kind, share in result["parts"].items()},
            "blocks_mv": {name: reported * 1000 for name, reported, _ in result["checks"]},
        }
    return data


def main():
    parser = argparse.ArgumentParser(description="Drop of each supply net at the bumps, on M9 and M8, at the M7 "
                                                 "crossings over the hardened blocks and at their M6 pins, "
                                                 "from the voltage and current files of a sign-off run.")
    parser.add_argument("run", help="sign-off output folder (holds ir/ and macros/)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--block", default="dir_bank", help="hardened block whose M6 pins end the path")
    parser.add_argument("--block-def", help="routed DEF of that block; its M6 straps join its supply pins, where "
                        "its abstract gives the pins only where the top's straps cross")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    run = Path(args.run)
    results = {}
    try:
        lefs = sorted((run / "macros").glob("*/signoff_view.lef"))
        if not lefs:
            raise InputError(f"missing file {run}/macros/*/signoff_view.lef")
        macros = read_macro_pins(lefs)
        say(f"read {len(macros)} macro abstracts from {run}/macros")
        if args.block not in macros:
            raise InputError(f"no abstract of {args.block} among the run's macros")
        if args.block_def:
            straps = read_block_straps(args.block_def, args.nets)
            for net, rects in straps.items():
                macros[args.block][1].setdefault(net, []).extend(rects)
            say(f"read {sum(len(rects) for rects in straps.values())} M6 straps of {args.block} from {args.block_def}")
        wires, placed_vias, via_defs, components, units = read_def(args.def_file, args.nets)
        say(f"read {args.def_file}: {len(components)} placed instances, {len(via_defs)} via definitions")
        if not any(master == args.block for _, master, _, _ in components):
            raise InputError(f"no placed {args.block} in {args.def_file}")
        for net in args.nets:
            results[net] = analyse(run, net, wires[net], placed_vias[net], via_defs, components, units, macros,
                                   args.block)
    except InputError as error:
        print(f"ir_layers: ERROR {error}", file=sys.stderr)
        return 1

    agree = all([report(net, result) for net, result in results.items()])
    if args.json:
        Path(args.json).write_text(json.dumps(summary_json(results), indent=1) + "\n")
        say(f"figures written to {args.json}")
    if not agree:
        print(f"ir_layers: ERROR the drops found here differ from the run's block voltages by over {AGREEMENT_MV} mV",
              file=sys.stderr)
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
