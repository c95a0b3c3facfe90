#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class Layout:
    """The parts of a DEF that the checks read, with cell sizes from the kit's LEF."""

    def __init__(self, def_path, lef_paths):
        text = Path(def_path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not box:
            raise ValueError(f"{def_path}: no rectangular DIEAREA")
        self.die = tuple(int(v) / self.units for v in box.groups())
        self.sizes = {}
        for path in lef_paths:
            self.sizes.update(read_lef_sizes(path))
        self.components = self._components(section(text, "COMPONENTS"))
        self.pins = self._pins(section(text, "PINS"))
        self.nets = self._nets(section(text, "NETS"))
        self.rows = [tuple(int(v) / self.units for v in m.groups())
                     for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    def _components(self, body):
        found = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / self.units,
                             y=int(place.group(3)) / self.units, orient=place.group(4))
            found[unescape(name)] = entry
        return found

    def _pins(self, body):
        found = {}
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", body, re.M | re.S):
            name, net, rest = match.groups()
            entry = {"net": unescape(net), "use": None, "layer": None, "rect": None, "at": None}
            use = re.search(r"\+ USE (\S+)", rest)
            entry["use"] = use.group(1) if use else "SIGNAL"
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            if layer:
                entry["layer"] = layer.group(1)
                entry["rect"] = tuple(int(v) / self.units for v in layer.groups()[1:])
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                entry["at"] = (int(place.group(2)) / self.units, int(place.group(3)) / self.units,
                               place.group(4))
            found[unescape(name)] = entry
        return found

    def _nets(self, body):
        found = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
            name, rest = match.groups()
            rest = rest.split("+")[0]
            found[unescape(name)] = [(unescape(inst), pin)
                                     for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        return found

    def size(self, master):
        if master not in self.sizes:
            raise KeyError(f"no LEF size for {master}")
        return self.sizes[master]

    def box(self, name):
        """Placed box of a component, turned by its orientation."""
        comp = self.components[name]
        width, height = self.size(comp["master"])
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end:
        return ""
    return text[start.end():end.start()]


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(path):
    sizes = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_settings(path):
    """Plain 'set name value' lines of a flow settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
        if match:
            value = match.group(2)
            try:
                value = float(value) if "." in value else int(value)
            except ValueError:
                pass
            settings[match.group(1)] = value
    return settings


def kit_lefs(masters):
    """Technology-free LEFs of the kit that define the given masters."""
    lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    paths = sorted(glob.glob(str(lef_dir / "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [str(lef_dir / f"{name}.lef") for name in masters]
    missing = [path for path in paths if not Path(path).exists()]
    if missing or not paths:
        raise FileNotFoundError(f"kit LEF missing: {missing or lef_dir}")
    return paths


def on_grid(value, offset, pitch, tolerance=0.0005):
    steps = (value - offset) / pitch
    return abs(steps - round(steps)) * pitch < tolerance


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# Bank checks

def check_layers(report, layout, settings):
    top = settings.get("max_routing_layer")
    report.item("routing layers", top == "M6" and settings.get("min_routing_layer") in ("M1", "M2"),
                f"{settings.get('min_routing_layer')} to {top}, limit M1 to M6")


def check_width(report, layout, settings):
    width = layout.die[2] - layout.die[0]
    pitch = settings["pin_track_pitch"]
    ok = on_grid(width, pitch / 2, pitch)
    report.item("die width", ok, f"{width:.3f} um, must be {pitch} n + {pitch / 2} um")


def check_pins(report, layout, settings):
    layer = settings["pin_layer"]
    pitch = settings["pin_track_pitch"]
    offset = settings["pin_track_offset"]
    width = layout.die[2] - layout.die[0]
    top = layout.die[3]
    signals = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong_layer, off_track, off_mirror, off_edge, unplaced = [], [], [], [], []
    for name, pin in sorted(signals.items()):
        if pin["at"] is None or pin["rect"] is None:
            unplaced.append(name)
            continue
        x = pin["at"][0] + (pin["rect"][0] + pin["rect"][2]) / 2
        y_top = pin["at"][1] + pin["rect"][3]
        if pin["layer"] != layer:
            wrong_layer.append(name)
        if not on_grid(x, offset, pitch):
            off_track.append(name)
        if not on_grid(width - x, offset, pitch):
            off_mirror.append(name)
        if abs(y_top - top) > 0.001:
            off_edge.append(name)
    report.item("pins placed", not unplaced and signals,
                f"{len(signals) - len(unplaced)} of {len(signals)}" + (f", first unplaced {unplaced[0]}" if unplaced else ""))
    report.item(f"pins on {layer}", not wrong_layer,
                f"{len(wrong_layer)} elsewhere" + (f", first {wrong_layer[0]}" if wrong_layer else ""))
    report.item("pins on tracks (R0, MX)", not off_track,
                f"{len(off_track)} off track" + (f", first {off_track[0]}" if off_track else ""))
    report.item("pins on tracks (MY, R180)", not off_mirror,
                f"{len(off_mirror)} off track when mirrored" + (f", first {off_mirror[0]}" if off_mirror else ""))
    report.item("pins on the inner edge", not off_edge,
                f"{len(off_edge)} away from the north edge" + (f", first {off_edge[0]}" if off_edge else ""))


def check_utilization(report, layout, settings):
    margin = settings["core_margin"]
    core = (layout.die[2] - layout.die[0] - 2 * margin) * (layout.die[3] - layout.die[1] - 2 * margin)
    area = 0.0
    for name, comp in layout.components.items():
        width, height = layout.size(comp["master"])
        area += width * height
    share = area / core
    target = settings["core_utilization"]
    report.item("utilization", abs(share - target) <= 0.06,
                f"{100 * share:.1f}% of the core, planned {100 * target:.0f}% within 6 points")


def check_macros(report, layout, settings):
    channel = settings["way_channel"]
    ways = sorted(name for name, comp in layout.components.items() if comp["master"] == settings["way_master"])
    lrus = [name for name, comp in layout.components.items() if comp["master"] == settings["lru_master"]]
    loose = [name for name in ways + lrus if layout.components[name]["status"] not in ("FIXED", "FIRM")]
    report.item("macros fixed", ways and not loose,
                f"{len(ways)} ways, {len(lrus)} LRU" + (f", {loose[0]} not fixed" if loose else ""))
    bad = [name for name in ways if layout.components[name]["orient"] not in ("N", "FN")]
    report.item("way orientation", not bad,
                "MY and R0 only" + (f", {bad[0]} is {layout.components[bad[0]]['orient']}" if bad else ""))
    # Pair each MY way with the R0 way across its channel
    facing = [name for name in ways if layout.components[name]["orient"] == "FN"]
    plain = [name for name in ways if layout.components[name]["orient"] == "N"]
    unpaired, narrow = [], []
    for name in facing:
        left = layout.box(name)
        partners = [other for other in plain
                    if abs(layout.box(other)[1] - left[1]) < 0.01 and layout.box(other)[0] > left[2]]
        if not partners:
            unpaired.append(name)
            continue
        gap = min(layout.box(other)[0] for other in partners) - left[2]
        if gap < channel - 0.001:
            narrow.append(f"{name} {gap:.2f} um")
    lone = len(facing) - len(plain)
    report.item("ways in facing pairs", len(unpaired) <= max(lone, 0) and lone in (0, 1),
                f"{len(facing)} MY, {len(plain)} R0, {len(unpaired)} unpaired")
    report.item("way channels", not narrow,
                f"at least {channel} um" + (f", {narrow[0]}" if narrow else ""))
    bad_lru = [name for name in lrus if layout.components[name]["orient"] != "N"]
    report.item("LRU orientation", lrus and not bad_lru, "R0, pins facing the inner region")


def next_stop(layout, readers, output_net, net, index):
    """The scan input or scan_out port that a net reaches through buffers and inverters."""
    queue, seen = [net], set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in readers.get(net, []):
            if inst == "PIN" and pin == f"scan_out[{index}]":
                return "port", pin
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "SI" and master.startswith("SDFH"):
                return "flop", inst
            if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", master) and inst in output_net:
                queue.append(output_net[inst])
    return None


def trace_chains(layout):
    """Follow each scan_in port through SI and QN pins to a scan_out port."""
    readers = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            readers.setdefault(net, []).append((inst, pin))
    output_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst != "PIN" and pin in ("QN", "Y", "Q"):
                output_net[inst] = net
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    chains = {}
    for name in sorted(port_net):
        match = re.fullmatch(r"scan_in\[(\d+)\]", name)
        if not match:
            continue
        index = int(match.group(1))
        net = port_net[name]
        flops, end = [], None
        while net:
            stop = next_stop(layout, readers, output_net, net, index)
            if stop is None:
                break
            kind, inst = stop
            if kind == "port":
                end = inst
                break
            if inst in flops:
                break
            flops.append(inst)
            net = output_net.get(inst)
        chains[index] = (flops, end)
    return chains


def check_scan(report, layout, settings):
    chains = trace_chains(layout)
    scan_flops = {name for name, comp in layout.components.items() if comp["master"].startswith("SDFH")}
    plain_flops = [name for name, comp in layout.components.items() if re.match(r"DFF", comp["master"])]
    closed = {index: flops for index, (flops, end) in chains.items() if end}
    stitched = [flop for flops in closed.values() for flop in flops]
    report.item("chain count", len(closed) == settings["scan_chains"] and len(chains) == len(closed),
                f"{len(closed)} closed of {len(chains)}, planned {settings['scan_chains']}")
    report.item("flops on chains", set(stitched) == scan_flops and len(stitched) == len(scan_flops)
                and not plain_flops,
                f"{len(stitched)} stitched of {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    if closed:
        lengths = [len(flops) for flops in closed.values()]
        report.item("chain balance", max(lengths) - min(lengths) <= 1,
                    f"{min(lengths)} to {max(lengths)} flops")


BANK_CHECKS = [check_layers, check_width, check_pins, check_utilization, check_macros, check_scan]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="dir_bank or fisher_dir")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of the level")
    parser.add_argument("--settings", help="flow settings, default flow/LEVEL/settings.tcl")
    args = parser.parse_args()

    settings_path = Path(args.settings or ROOT / "flow" / args.level / "settings.tcl")
    print(f"check_floorplan: {args.level} from {args.def_path}", flush=True)
    report = Report()
    try:
        settings = read_settings(settings_path)
        if args.level == "dir_bank":
            layout = Layout(args.def_path, kit_lefs([settings["way_master"], settings["lru_master"]]))
            checks = BANK_CHECKS
        else:
            # The top's checks live beside this script, one module for each level
            module_path = Path(__file__).with_name(f"check_floorplan_{args.level}.py")
            spec = importlib.util.spec_from_file_location(module_path.stem, module_path)
            module = importlib.util.module_from_spec(spec)
            spec.loader.exec_module(module)
            layout = Layout(args.def_path, kit_lefs(module.MACROS))
            checks = module.CHECKS
        for check in checks:
            check(report, layout, settings)
    except (OSError, KeyError, ValueError) as error:
        report.item("inputs", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
