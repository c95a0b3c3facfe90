#!/usr/bin/env python3
# Bump cell model of the top supply grid

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# Keep numpy to one thread: the solver's vectors are too short to gain from more.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")
import numpy  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_layers import InputError, need, place_rect, read_def, read_macro_pins, read_run_script  # noqa: E402

BUMP_PITCH = 40.0
BUMP_SIZE = 10.0
FEED_STEP = 2.5
RAIL_SHIFT = {"VDD": 0.0, "VSS": BUMP_PITCH / 2}
LIMIT_PCT = 2.0
TARGET_PCT = 1.8

# Cuts: size, least pitch (V6 and V7 spacing 45 nm, V8 57 nm and the 0.114 um
# that the GDS needs), and the enclosure pdngen leaves across the upper or
# lower strap and across M6 or M8
CUTS = {"V6": (0.032, 0.078, (0.011, 0.011)), "V7": (0.032, 0.078, (0.011, 0.004)),
        "V8": (0.040, 0.114, (0.0, 0.02))}

# Deck and technology LEF limits on the supply layers
M7_WIDTHS = (0.032, 0.16, 0.288, 0.416, 0.544)
M7_WIDE_SPACING = 0.072
M8_M9_MAX_WIDTH = 2.0
M8_M9_LONG_SPACING = 1.0
# pdngen left out M9 straps of one net that stood 2 um or less apart (seen with
# 1.4 and 2 um straps, each from its own add_pdn_stripe), though M9.S.8 asks 1 um
PDNGEN_M9_SPACING = 2.0


def say(text):
    print(f"bump_cell: {text}", flush=True)


class Grid:
    """The straps above M6: widths in um, pitches per rail."""

    def __init__(self, name, m9_straps, m9_width, m9_pitch, m8_width, m8_pitch, m7_bank_pitch, m7_band_pitch,
                 m8_offset=1.7, m7_offset=2.5, m7_width=0.544, m9_offsets=None, m7_pair=None):
        self.name = name
        self.m9_straps, self.m9_width, self.m9_pitch = m9_straps, m9_width, m9_pitch
        self.m9_offsets = m9_offsets or [(index - (m9_straps - 1) / 2) * m9_pitch for index in range(m9_straps)]
        self.m8_width, self.m8_pitch, self.m8_offset = m8_width, m8_pitch, m8_offset
        self.m7_width, self.m7_bank_pitch, self.m7_band_pitch, self.m7_offset = \
            m7_width, m7_bank_pitch, m7_band_pitch, m7_offset
        # Centre distance of the VSS and VDD straps that straddle each bank's centre line
        self.m7_pair = m7_pair if m7_pair is not None else m7_bank_pitch / 2

    def describe(self):
        return (f"M9 {self.m9_straps} x {self.m9_width:g} um {self.m9_pitch:g} um apart per bump column, "
                f"M8 {self.m8_width:g} um every {self.m8_pitch:g} um per rail, "
                f"M7 {self.m7_width:g} um every {self.m7_bank_pitch:g} um per rail over the banks "
                f"and {self.m7_band_pitch:g} um elsewhere")


def check_rules(grid):
    """Width and spacing rules of the deck and the technology LEF that the grid must meet."""
    faults = []
    if not any(abs(grid.m7_width - width) < 1e-6 for width in M7_WIDTHS):
        faults.append(f"M7 width {grid.m7_width} is not in the LEF width table {M7_WIDTHS}")
    for pitch, pair, where in ((grid.m7_bank_pitch, grid.m7_pair, "over the banks"),
                               (grid.m7_band_pitch, grid.m7_band_pitch / 2, "elsewhere")):
        spacing = min(pair, pitch - pair) - grid.m7_width
        if spacing < M7_WIDE_SPACING - 1e-9:
            faults.append(f"M7 {where}: spacing {spacing:.3f} um between rails is under {M7_WIDE_SPACING} um")
    for layer, width in (("M8", grid.m8_width), ("M9", grid.m9_width)):
        if width > M8_M9_MAX_WIDTH + 1e-9:
            faults.append(f"{layer} width {width} um is over {M8_M9_MAX_WIDTH} um ({layer}.W.5)")
    if grid.m8_pitch / 2 - grid.m8_width < M8_M9_LONG_SPACING - 1e-9:
        faults.append(f"M8 spacing {grid.m8_pitch / 2 - grid.m8_width:.3f} um between rails is under "
                      f"{M8_M9_LONG_SPACING} um (M8.S.8)")
    if grid.m9_straps > 1 and grid.m9_pitch - grid.m9_width < M8_M9_LONG_SPACING - 1e-9:
        faults.append(f"M9 spacing {grid.m9_pitch - grid.m9_width:.3f} um within a bump column is under "
                      f"{M8_M9_LONG_SPACING} um (M9.S.8)")
    if grid.m9_straps > 1 and grid.m9_pitch - grid.m9_width <= PDNGEN_M9_SPACING + 1e-9:
        faults.append(f"M9 spacing {grid.m9_pitch - grid.m9_width:.3f} um within a bump column is "
                      f"{PDNGEN_M9_SPACING} um or less, and pdngen leaves such straps out")
    span = (grid.m9_straps - 1) * grid.m9_pitch + grid.m9_width
    if (grid.m9_straps - 1) * grid.m9_pitch / 2 - grid.m9_width / 2 >= BUMP_SIZE / 2:
        faults.append(f"M9 outer straps lie outside the {BUMP_SIZE} um bump")
    if span > BUMP_PITCH / 2 - M8_M9_LONG_SPACING:
        faults.append(f"M9 straps of a bump column span {span:.2f} um and meet the other rail's")
    return faults


def cuts(layer, width_a, width_b):
    size, pitch, enclosures = CUTS[layer]
    rows = [int((width - size - 2 * enclosure) / pitch + 1e-9) + 1
            for width, enclosure in zip((width_a, width_b), enclosures)]
    return max(rows[0], 1) * max(rows[1], 1)


# Network

class Network:
    def __init__(self):
        self.index = {}
        self.layer_of = []
        self.place = []
        self.links = []
        self.load = {}
        self.fixed = set()

    def node(self, layer, x, y):
        name = (layer, round(x, 4), round(y, 4))
        if name not in self.index:
            self.index[name] = len(self.layer_of)
            self.layer_of.append(layer)
            self.place.append((x, y))
        return self.index[name]

    def join(self, a, b, ohms):
        if a != b:
            self.links.append((a, b, 1.0 / ohms))

    def draw(self, a, amps):
        self.load[a] = self.load.get(a, 0.0) + amps

    def solve(self, tolerance=1e-12, limit=200000):
        """Drop at every node: conductance times drop equals the loads, zero at the feed points."""
        count = len(self.layer_of)
        if not self.fixed:
            raise InputError("the grid has no feed point")
        links = numpy.array(self.links)
        a, b, g = links[:, 0].astype(int), links[:, 1].astype(int), links[:, 2]
        free = numpy.ones(count, bool)
        free[list(self.fixed)] = False
        keep = free[a] & free[b]
        edge_a, edge_b, edge_g = a[keep], b[keep], g[keep]
        diagonal = numpy.bincount(a, g, count) + numpy.bincount(b, g, count)
        loads = numpy.zeros(count)
        for node, amps in self.load.items():
            loads[node] += amps
        loads[~free] = 0.0

        def product(vector):
            out = diagonal * vector
            out -= numpy.bincount(edge_a, edge_g * vector[edge_b], count)
            out -= numpy.bincount(edge_b, edge_g * vector[edge_a], count)
            out[~free] = 0.0
            return out

        # Solve by conjugate gradients with a diagonal preconditioner
        inverse = numpy.where(free, 1.0 / numpy.maximum(diagonal, 1e-30), 0.0)
        drop = numpy.zeros(count)
        residual = loads - product(drop)
        step = inverse * residual
        direction = step.copy()
        rho = residual @ step
        target = tolerance * max(numpy.abs(loads).sum(), 1e-30)
        for iteration in range(limit):
            if numpy.abs(residual).max() < target:
                break
            image = product(direction)
            alpha = rho / (direction @ image)
            drop += alpha * direction
            residual -= alpha * image
            step = inverse * residual
            rho_next = residual @ step
            direction = step + rho_next / rho * direction
            rho = rho_next
        else:
            raise InputError(f"the solver did not converge in {limit} steps")
        return drop, iteration


def strap_chain(network, layer, positions, fixed, vertical, width, sheet):
    """Nodes along one strap, joined by its own resistance."""
    ordered = sorted(set(round(value, 4) for value in positions))
    nodes = []
    for value in ordered:
        nodes.append(network.node(layer, fixed, value) if vertical else network.node(layer, value, fixed))
    for first, second, low, high in zip(nodes, nodes[1:], ordered, ordered[1:]):
        network.join(first, second, sheet * (high - low) / width)
    return dict(zip(ordered, nodes))


def build(grid, net, area, banks, bank_pins, bumps, sheet, load_mode, bank_amps, other_amps):
    """Supply network of one net over an area with its banks, bumps and loads.

    banks: (name, x0, y0, x1, y1) boxes; bank_pins: per bank, the M6 strap y and x span of this net.
    load_mode: "spread" over the banks' M6 straps, or "centre": every M6 strap of a bank tied
    at the bank's centre line and the bank's whole current drawn there, as the sign-off does.
    """
    width, height = area
    network = Network()

    # Lay out the straps of this net
    m9 = sorted({round(bump_x + offset, 4) for bump_x, _ in bumps for offset in grid.m9_offsets
                 if 0 <= bump_x + offset <= width})
    shift = 0.0 if net == "VSS" else grid.m8_pitch / 2
    m8 = [float(y) for y in numpy.arange(grid.m8_offset + shift, height, grid.m8_pitch)]

    # M7 over the banks comes from their own grid where its pitch differs from the rest
    m7 = []
    own = grid.m7_bank_pitch != grid.m7_band_pitch
    if own:
        for name, x0, y0, x1, y1 in banks:
            centre = (x0 + x1) / 2 + (-grid.m7_pair / 2 if net == "VSS" else grid.m7_pair / 2)
            first = centre - math.floor((centre - x0 - grid.m7_width / 2) / grid.m7_bank_pitch) * grid.m7_bank_pitch
            for x in numpy.arange(first, x1 - grid.m7_width / 2, grid.m7_bank_pitch):
                m7.append((float(x), y0, y1))
    band_start = grid.m7_offset + (0.0 if net == "VSS" else grid.m7_band_pitch / 2)
    for x in numpy.arange(band_start, width, grid.m7_band_pitch):
        spans = [(0.0, height)]
        for name, x0, y0, x1, y1 in banks:
            if own and x0 <= x <= x1:
                spans = [piece for low, high in spans for piece in ((low, min(high, y0)), (max(low, y1), high))
                         if piece[1] - piece[0] > 1e-6]
        for low, high in spans:
            m7.append((float(x), low, high))

    # Join each crossing by its via
    v8 = cuts("V8", grid.m9_width, grid.m8_width)
    v7 = cuts("V7", grid.m7_width, grid.m8_width)
    v6 = cuts("V6", grid.m7_width, 0.544)
    m9_points = {x: [y for y in m8] for x in m9}
    feeds = []
    for bump_x, bump_y in bumps:
        for x in m9:
            if abs(x - bump_x) - grid.m9_width / 2 < BUMP_SIZE / 2:
                for step in range(-2, 3):
                    y = bump_y + step * FEED_STEP
                    if 0 <= y <= height:
                        m9_points[x].append(y)
                        feeds.append((x, y))
    m8_points = {y: list(m9) for y in m8}
    m7_points = {}
    for x, low, high in m7:
        m7_points[(x, low, high)] = [low, high] + [y for y in m8 if low <= y <= high]
        for y in m8:
            if low <= y <= high:
                m8_points[y].append(x)
    m6_points = {}
    for name, pins in bank_pins.items():
        for y, low, high in pins:
            m6_points[(name, y)] = [low, high]
            for x, strap_low, strap_high in m7:
                if low <= x <= high and strap_low <= y <= strap_high:
                    m6_points[(name, y)].append(x)
                    m7_points[(x, strap_low, strap_high)].append(y)
    centres = {}
    if load_mode == "centre":
        for name, x0, y0, x1, y1 in banks:
            centres[name] = (x0 + x1) / 2
            for (bank, y), points in m6_points.items():
                if bank == name:
                    points.append(centres[name])

    chains = {"M9": {}, "M8": {}, "M7": {}, "M6": {}}
    for x, points in m9_points.items():
        chains["M9"][x] = strap_chain(network, "M9", points, x, True, grid.m9_width, sheet["M9"])
    for y, points in m8_points.items():
        chains["M8"][y] = strap_chain(network, "M8", points, y, False, grid.m8_width, sheet["M8"])
    for strap, points in m7_points.items():
        chains["M7"][strap] = strap_chain(network, "M7", points, strap[0], True, grid.m7_width, sheet["M7"])
    for strap, points in m6_points.items():
        chains["M6"][strap] = strap_chain(network, "M6", points, strap[1], False, 0.544, sheet["M6"])
    for x in m9:
        for y in m8:
            network.join(chains["M9"][x][round(y, 4)], chains["M8"][y][round(x, 4)], sheet["V8"] / v8)
    for strap in m7:
        x, low, high = strap
        for y in m8:
            if low <= y <= high:
                network.join(chains["M7"][strap][round(y, 4)], chains["M8"][y][round(x, 4)], sheet["V7"] / v7)
    crossings = []
    for (name, y), chain in chains["M6"].items():
        for strap in m7:
            x, low, high = strap
            if round(x, 4) in chain and low <= y <= high and x in m6_points[(name, y)]:
                network.join(chain[round(x, 4)], chains["M7"][strap][round(y, 4)], sheet["V6"] / v6)
                crossings.append(chains["M7"][strap][round(y, 4)])
    for x, y in feeds:
        network.fixed.add(chains["M9"][x][round(y, 4)])

    # Draw the banks' current
    pin_nodes, hubs = set(), {}
    for name, x0, y0, x1, y1 in banks:
        straps = [(strap, chain) for strap, chain in chains["M6"].items() if strap[0] == name]
        for _, chain in straps:
            pin_nodes.update(chain.values())
        if load_mode == "centre":
            hub = network.node("hub", centres[name], (y0 + y1) / 2)
            for _, chain in straps:
                network.join(chain[round(centres[name], 4)], hub, 1e-3)
            network.draw(hub, bank_amps)
            pin_nodes.add(hub)
            hubs[name] = hub
        else:
            length = sum(max(chain) - min(chain) for _, chain in straps)
            for _, chain in straps:
                ordered = sorted(chain)
                for low, high in zip(ordered, ordered[1:]):
                    share = bank_amps * (high - low) / length / 2
                    network.draw(chain[low], share)
                    network.draw(chain[high], share)

    # Draw the rest of the level's current evenly where no bank stands
    outside = [node for y, chain in chains["M8"].items() for x, node in chain.items()
               if not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in banks)
               and any(abs(x - strap[0]) < 1e-6 for strap in m7)]
    if other_amps > 0 and outside:
        for node in outside:
            network.draw(node, other_amps / len(outside))

    over = [node for node, (x, y) in enumerate(network.place)
            if any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in banks)]
    return network, {"pins": pin_nodes, "crossings": set(crossings), "over": set(over), "outside": set(outside),
                     "cuts": {"V8": v8, "V7": v7, "V6": v6}, "hubs": hubs, "centres": centres}


def levels(network, drop, marks, band=False):
    over = marks["over"]
    rows = []
    if band:
        chosen = list(marks["outside"])
        return [("M7 at M8 off the banks", float(drop[chosen].max()), float(numpy.median(drop[chosen])))]
    for name, chosen in (("M9 over the banks", [n for n in over if network.layer_of[n] == "M9"]),
                         ("M8 over the banks", [n for n in over if network.layer_of[n] == "M8"]),
                         ("M7 at the bank crossings", list(marks["crossings"])),
                         ("bank M6 pins", list(marks["pins"]))):
        if not chosen:
            raise InputError(f"no node at the level '{name}'")
        values = drop[chosen]
        rows.append((name, float(values.max()), float(numpy.median(values))))
    return rows


# Areas

def bank_pins_of(lef_size, pins, origin, orient, net):
    straps = []
    for layer, *rect in pins.get(net, []):
        if layer != "M6":
            continue
        x0, y0, x1, y1 = place_rect(rect, origin, lef_size, orient)
        straps.append(((y0 + y1) / 2, x0, x1))
    return straps


def bump_sites(area, anchor, net):
    """Bumps of one rail: a 40 um grid through the sensor's centre row, the rails 20 um apart."""
    width, height = area
    first_x = math.fmod(anchor[0] - BUMP_PITCH / 4 + RAIL_SHIFT[net], BUMP_PITCH)
    first_y = math.fmod(anchor[1], BUMP_PITCH)
    return [(x, y) for x in numpy.arange(first_x, width, BUMP_PITCH) for y in numpy.arange(first_y, height, BUMP_PITCH)]


def read_floorplan(path):
    """Die, bank placements and sensor centre of a DEF."""
    _, _, _, components, _ = read_def(path, [])
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", need(Path(path)).read_text(), re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", Path(path).read_text(), re.M)
    if not (area and units):
        raise InputError(f"{path}: no DIEAREA from the origin")
    banks = [(name, origin, orient) for name, master, origin, orient in components if master == "dir_bank"]
    sensors = [origin for name, master, origin, orient in components if master == "thermal_droop_sensor"]
    if len(banks) != 4 or len(sensors) != 1:
        raise InputError(f"{path}: expected four dir_bank and one thermal_droop_sensor, found {len(banks)} and "
                         f"{len(sensors)}")
    scale = int(units.group(1))
    return (int(area.group(1)) / scale, int(area.group(2)) / scale), banks, sensors[0]


def die_model(grid, net, die, placements, lef, anchor, sheet, load_mode, bank_amps, other_amps):
    size, pins = lef
    banks, bank_pins = [], {}
    for name, origin, orient in placements:
        x0, y0, x1, y1 = place_rect((0, 0, *size), origin, size, orient)
        banks.append((name, x0, y0, x1, y1))
        bank_pins[name] = bank_pins_of(size, pins, origin, orient, net)
        if not bank_pins[name]:
            raise InputError(f"the bank abstract has no {net} pin on M6")
    bumps = bump_sites(die, anchor, net)
    return build(grid, net, die, banks, bank_pins, bumps, sheet, load_mode, bank_amps, other_amps)


def cell_model(grid, sheet, density):
    """One rail's 40 x 40 um bump cell over a bank: the bump at the centre, straps placed evenly about it,
    and the cell's edges lines of symmetry that no current crosses."""
    half = BUMP_PITCH / 2
    pins = [(float(y), 0.0, BUMP_PITCH) for y in numpy.arange((half - 2.7) % 5.4, BUMP_PITCH, 5.4)]
    cell_grid = Grid(grid.name, grid.m9_straps, grid.m9_width, grid.m9_pitch, grid.m8_width, grid.m8_pitch,
                     grid.m7_bank_pitch, grid.m7_bank_pitch, m9_offsets=grid.m9_offsets, m7_pair=grid.m7_pair,
                     m8_offset=(half - grid.m8_pitch / 2) % grid.m8_pitch,
                     m7_offset=(half - grid.m7_bank_pitch / 2) % grid.m7_bank_pitch)
    banks = [("cell", 0.0, 0.0, BUMP_PITCH, BUMP_PITCH)]
    amps = density * BUMP_PITCH * BUMP_PITCH
    return build(cell_grid, "VSS", (BUMP_PITCH, BUMP_PITCH), banks, {"cell": pins}, [(half, half)],
                 sheet, "spread", amps, 0.0), amps


# Reports

def table(title, rows, volts, scale=1.0):
    print(f"  {title}")
    print(f"    {'level':<26} {'worst mV':>9} {'worst %':>8} {'median mV':>10}")
    for name, worst, median in rows:
        print(f"    {name:<26} {worst * scale * 1000:9.2f} {worst * scale / volts * 100:8.2f} "
              f"{median * scale * 1000:10.2f}")


def shares(rows):
    """Drop gained on the way down: M9, M8 with V8, M7 with V7, M6 pins with V6."""
    worst = [row[1] for row in rows]
    return {"M9": worst[0], "V8 and M8": worst[1] - worst[0], "V7 and M7": worst[2] - worst[1],
            "V6 and M6": worst[3] - worst[2]}


def read_powers(path):
    text = need(path).read_text()
    found = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.M)
    if not found:
        raise InputError(f"{path}: no instance powers")
    words = re.findall(r'"([^"]*)"', found.group(1))
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def main():
    parser = argparse.ArgumentParser(description="Resistor model of the top grid above M6: one bump cell with the "
                                                 "banks' current spread over it, and the whole die with the "
                                                 "banks drawn as the sign-off draws them, calibrated on a run.")
    parser.add_argument("run", help="sign-off output folder of the top (ir/, macros/, layout/final.def)")
    parser.add_argument("--measured", required=True, help="figures of that run from ir_layers.py --json")
    parser.add_argument("--plan-def", required=True, help="DEF of the revised floorplan (banks and sensor placed)")
    parser.add_argument("--bank-lef", required=True, help="abstract of the bank in the revised floorplan")
    parser.add_argument("--m9-straps", type=int, default=3)
    parser.add_argument("--m9-width", type=float, default=2.0)
    parser.add_argument("--m9-pitch", type=float, default=4.1)
    parser.add_argument("--m8-width", type=float, default=2.0)
    parser.add_argument("--m8-pitch", type=float, default=6.0)
    parser.add_argument("--m7-bank-pitch", type=float, default=1.92)
    parser.add_argument("--m7-band-pitch", type=float, default=10.0)
    parser.add_argument("--m7-pair", type=float, default=0.64,
                        help="centre distance of the VSS and VDD straps about each bank's centre line")
    parser.add_argument("--json", help="also write the figures to this file")
    args = parser.parse_args()

    run = Path(args.run)
    figures = {"calibration": {}, "proposed": {}, "cell": {}}
    try:
        # Take the resistances, supply and powers that the run used
        volts, ohms, _ = read_run_script(run / "ir" / "VDD.tcl")
        sheet = {layer: ohms[layer] for layer in ("M6", "M7", "M8", "M9", "V6", "V7", "V8")}
        powers = read_powers(run / "ir" / "VDD.tcl")
        measured = json.loads(need(Path(args.measured)).read_text())
        say("sheet resistances " + ", ".join(f"{layer} {value:g}" for layer, value in sheet.items())
            + f" (ohm a square, ohm a cut), supply {volts} V")
        built_die, built_banks, built_sensor = read_floorplan(run / "layout" / "final.def")
        plan_die, plan_banks, plan_sensor = read_floorplan(args.plan_def)
        macros = read_macro_pins([run / "macros" / "dir_bank" / "signoff_view.lef",
                                  run / "macros" / "thermal_droop_sensor" / "signoff_view.lef"])
        sensor_size = macros["thermal_droop_sensor"][0]
        built_anchor = (built_sensor[0] + sensor_size[0] / 2, built_sensor[1] + sensor_size[1] / 2)
        plan_anchor = (plan_sensor[0] + sensor_size[0] / 2, plan_sensor[1] + sensor_size[1] / 2)
        plan_lef = read_macro_pins([Path(args.bank_lef)])
        if len(plan_lef) != 1:
            raise InputError(f"{args.bank_lef}: expected one macro")
        plan_lef = next(iter(plan_lef.values()))
        bank_watts = [powers[name] for name, _, _ in built_banks]
        bank_amps = sum(bank_watts) / len(bank_watts) / volts
        other_amps = (sum(powers.values()) - sum(bank_watts)) / volts
        say(f"banks draw {bank_amps * 1000:.1f} mA each, the rest of the top {other_amps * 1000:.1f} mA")
        say("revised floorplan: " + ", ".join(f"{name} at {origin[0]:g} {origin[1]:g} {orient}"
                                              for name, origin, orient in plan_banks)
            + f"; bumps on the sensor centre row {plan_anchor[1]:.2f}")

        built = Grid("built", 2, 1.9, 5.0, 1.6, 10.0, 10.0, 10.0, m9_offsets=[-3.75, 1.25])
        proposed = Grid("proposed", args.m9_straps, args.m9_width, args.m9_pitch, args.m8_width, args.m8_pitch,
                        args.m7_bank_pitch, args.m7_band_pitch, m7_pair=args.m7_pair)
        say(f"built grid: {built.describe()}; pdngen left two of the four M9 straps it was given")
        say(f"proposed grid: {proposed.describe()}")
        faults = check_rules(proposed)
        for fault in faults:
            print(f"bump_cell: RULE {fault}")
        if faults:
            raise InputError(f"the proposed grid breaks {len(faults)} rules")

        # Calibrate on the run: built grid and floorplan, banks drawn at their centre line
        ratios = []
        for net in ("VDD", "VSS"):
            if net not in measured or len(measured[net].get("levels", {})) != 5:
                raise InputError(f"{args.measured}: no five levels for {net}")
            found = [level["worst_mv"] / 1000 for level in measured[net]["levels"].values()][1:]
            network, marks = die_model(built, net, built_die, built_banks, macros["dir_bank"], built_anchor, sheet,
                                       "centre", bank_amps, other_amps)
            drop, steps = network.solve()
            rows = levels(network, drop, marks)
            band = levels(network, drop, marks, band=True)[0]
            say(f"{net} built: {len(network.layer_of)} nodes, solved in {steps} steps; worst M7 off the banks "
                f"{band[1] * 1000:.2f} mV")
            print()
            print(f"  {net}, built grid and floorplan, sign-off loads: model against the run")
            print(f"    {'level':<26} {'model mV':>9} {'run mV':>8} {'run/model':>10}")
            for (name, worst, _), value in zip(rows, found):
                print(f"    {name:<26} {worst * 1000:9.2f} {value * 1000:8.2f} {value / worst:10.3f}")
            ratios.append(found[-1] / rows[-1][1])
            figures["calibration"][net] = {"model_mv": [row[1] * 1000 for row in rows],
                                           "run_mv": [value * 1000 for value in found]}
        scale = max(ratios)
        figures["scale"] = scale
        print()
        say(f"the run reads {min(ratios):.3f} to {max(ratios):.3f} times the model at the bank pins, "
            f"so the predictions are scaled by {scale:.3f}")

        # Predict the proposed grid on the revised floorplan
        worst_pct = 0.0
        per_bank = {}
        for net in ("VDD", "VSS"):
            for mode, label in (("centre", "sign-off loads, each bank drawn at its centre line"),
                                ("spread", "the banks' current spread over their M6 straps")):
                network, marks = die_model(proposed, net, plan_die, plan_banks, plan_lef, plan_anchor, sheet, mode,
                                           bank_amps, other_amps)
                drop, steps = network.solve()
                rows = levels(network, drop, marks)
                if mode == "centre":
                    rows += levels(network, drop, marks, band=True)
                    columns = sorted({x for x, _ in bump_sites(plan_die, plan_anchor, net)})
                    for name, hub in marks["hubs"].items():
                        centre = marks["centres"][name]
                        gap = min(abs(centre - x) for x in columns)
                        per_bank.setdefault(name, {"centre": centre})[net] = (gap, drop[hub] * scale)
                say(f"{net} proposed, {mode}: {len(network.layer_of)} nodes, solved in {steps} steps")
                print()
                table(f"{net}, proposed grid, revised floorplan, {label}, scaled by {scale:.3f}", rows, volts, scale)
                if mode == "centre":
                    worst_pct = max(worst_pct, rows[3][1] * scale / volts * 100)
                figures["proposed"][f"{net} {mode}"] = {name: worst * scale * 1000 for name, worst, _ in rows}

        print()
        print("  each bank's centre line, where the sign-off draws its current: distance to the nearest bump "
              "column of each rail and the drop there")
        for name, figures_of in sorted(per_bank.items()):
            print(f"    {name} at x {figures_of['centre']:.2f} um: " + ", ".join(
                f"{net} {figures_of[net][0]:.1f} um, {figures_of[net][1] * 1000:.2f} mV "
                f"({figures_of[net][1] / volts * 100:.2f}%)" for net in ("VDD", "VSS")))
        figures["banks"] = per_bank

        # Work out one bump cell with the banks' current spread over it
        density = bank_amps / (plan_lef[0][0] * plan_lef[0][1])
        for grid in (built, proposed):
            (network, marks), amps = cell_model(grid, sheet, density)
            drop, steps = network.solve()
            rows = levels(network, drop, marks)
            print()
            table(f"bump cell, {grid.name} grid, {amps * 1000:.1f} mA spread over 40 x 40 um "
                  f"({marks['cuts']['V8']} V8, {marks['cuts']['V7']} V7, {marks['cuts']['V6']} V6 cuts a crossing)",
                  rows, volts)
            print("    gained on the way down: " + ", ".join(
                f"{part} {value * 1000:.2f} mV ({value / amps:.3f} ohm)" for part, value in shares(rows).items()))
            figures["cell"][grid.name] = {part: value * 1000 for part, value in shares(rows).items()}
    except InputError as error:
        print(f"bump_cell: ERROR {error}", file=sys.stderr)
        return 1

    print()
    verdict = ("within" if worst_pct <= TARGET_PCT else
               "under the limit but over" if worst_pct <= LIMIT_PCT else "over the limit and")
    say(f"proposed grid: worst {worst_pct:.2f}% at the bank pins with sign-off loads, {verdict} "
        f"the {TARGET_PCT}% aim (limit {LIMIT_PCT}%)")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
        say(f"figures written to {args.json}")
    return 0 if worst_pct <= LIMIT_PCT else 1


if __name__ == "__main__":
    sys.exit(main())
