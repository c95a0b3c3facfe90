"""Floorplan checks of the slice top, run by check_floorplan.py."""

import math
import os
import re
import sys
from pathlib import Path

# Keep the checkout free of byte-code caches
sys.dont_write_bytecode = True
import check_floorplan as frame  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Kit macros placed at the top
MACROS = ["fakeregfile_128x64"]

ASPECT_RATIO = 1.2
FLAT_UTILIZATION = 0.52
FLAT_TOLERANCE = 0.05
OWN_UTILIZATION_MAX = 0.70
CHANNEL_MAX = 12.0
BAND_MIN = 48.0
SENSOR_DISTANCE_MAX = 30.0
QUEUE_DISTANCE_MIN = 40.0
TOP_LAYER = "M7"

# DEF orientation of each bank copy by quadrant: R0, MY, MX, R180
BANK_ORIENTATION = {("west", "south"): "N", ("east", "south"): "FN",
                    ("west", "north"): "FS", ("east", "north"): "S"}


def lef_macros(path):
    """Size and signal pin rectangles of each macro in a LEF."""
    macros = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
            if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            shapes = []
            for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", port.group(2)):
                    shapes.append((port.group(1), tuple(float(value) for value in rect.groups())))
            pins[pin.group(1)] = shapes
        macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def blockages(def_path):
    """Placement and routing blockage rectangles of a DEF, in microns."""
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    for match in re.finditer(r"- (PLACEMENT|LAYER (\S+)).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             frame.section(text, "BLOCKAGES")):
        kind = match.group(2) or "PLACEMENT"
        found.append((kind, tuple(int(value) / units for value in match.groups()[2:])))
    return found


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def placed_point(comp, size, x, y):
    """A point of a macro's LEF in die coordinates, for the four upright orientations."""
    width, height = size
    orient = comp["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return comp["x"] + x, comp["y"] + y


def instances(layout, master):
    return sorted(name for name, comp in layout.components.items() if comp["master"] == master)


def centre(layout):
    return (layout.die[0] + layout.die[2]) / 2, (layout.die[1] + layout.die[3]) / 2


def first_failure(items):
    return f", first {items[0]}" if items else ""


def def_path(layout):
    """The DEF that the layout was read from, as given to check_floorplan.py."""
    if getattr(layout, "def_path", None):
        return layout.def_path
    for index, word in enumerate(sys.argv):
        if word == "--def" and index + 1 < len(sys.argv):
            return sys.argv[index + 1]
        if word.startswith("--def="):
            return word.split("=", 1)[1]
    raise ValueError("the DEF path is not known")


def load_views(report, layout, settings):
    """Read the bank and sensor abstracts that the layout was made with."""
    layout.def_path = def_path(layout)
    bank_views = Path(os.environ.get("BANK_VIEWS") or ROOT / "build" / "dir_bank" / "views")
    if not bank_views.is_absolute():
        bank_views = ROOT / bank_views
    layout.views = {}
    for path in (bank_views / "dir_bank.lef", ROOT / "views" / "thermal_droop_sensor.lef"):
        layout.views.update(lef_macros(path))
    for name, view in layout.views.items():
        layout.sizes[name] = view["size"]
    report.item("views", "dir_bank" in layout.views and "thermal_droop_sensor" in layout.views,
                f"bank abstract from {bank_views}")


def check_layers(report, layout, settings):
    low, high = settings.get("min_routing_layer"), settings.get("max_routing_layer")
    report.item("routing layers", low in ("M1", "M2") and high == TOP_LAYER,
                f"signals {low} to {high}, limit M1 to {TOP_LAYER}; M8 and M9 carry the supply grid")


def check_aspect(report, layout, settings):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    ratio = width / height
    report.item("aspect ratio", abs(ratio / ASPECT_RATIO - 1) <= 0.01,
                f"{width:.3f} x {height:.3f} um, {ratio:.3f}:1 against {ASPECT_RATIO}:1 within 1%")


def bank_quadrants(layout):
    cx, cy = centre(layout)
    found = {}
    for name in instances(layout, "dir_bank"):
        box = layout.box(name)
        side = "west" if (box[0] + box[2]) / 2 < cx else "east"
        level = "south" if (box[1] + box[3]) / 2 < cy else "north"
        found.setdefault((side, level), []).append(name)
    return found


def check_banks(report, layout, settings):
    banks = instances(layout, "dir_bank")
    quadrants = bank_quadrants(layout)
    loose = [name for name in banks if layout.components[name]["status"] not in ("FIXED", "FIRM")]
    report.item("banks 2 x 2", len(banks) == 4 and all(len(quadrants.get(key, [])) == 1 for key in BANK_ORIENTATION)
                and not loose,
                f"{len(banks)} banks in {len(quadrants)} quadrants" + first_failure(loose))
    wrong = [f"{name} {layout.components[name]['orient']}"
             for key, names in quadrants.items() for name in names
             if layout.components[name]["orient"] != BANK_ORIENTATION.get(key)]
    report.item("bank orientation", not wrong and len(banks) == 4,
                "R0 south-west, MY south-east, MX north-west, R180 north-east" + first_failure(wrong))

    # Channels between west and east banks, and the band between the rows
    gaps, bands = [], []
    for level in ("south", "north"):
        west = quadrants.get(("west", level), [])
        east = quadrants.get(("east", level), [])
        if west and east:
            gaps.append(layout.box(east[0])[0] - layout.box(west[0])[2])
    for side in ("west", "east"):
        south = quadrants.get((side, "south"), [])
        north = quadrants.get((side, "north"), [])
        if south and north:
            bands.append(layout.box(north[0])[1] - layout.box(south[0])[3])
    report.item("channel widths", len(gaps) == 2 and all(0 <= gap <= CHANNEL_MAX for gap in gaps),
                ", ".join(f"{gap:.3f}" for gap in gaps) + f" um, at most {CHANNEL_MAX} um")
    report.item("band height", len(bands) == 2 and all(band >= BAND_MIN for band in bands),
                ", ".join(f"{band:.3f}" for band in bands) + f" um, at least {BAND_MIN} um")


def check_bank_pins(report, layout, settings):
    pitch = settings["pin_track_pitch"]
    offset = settings["pin_track_offset"]
    layer = settings["bank_pin_layer"]
    view = layout.views["dir_bank"]
    cy = centre(layout)[1]
    off_track, wrong_layer, away = [], [], []
    count = 0
    for name in instances(layout, "dir_bank"):
        comp = layout.components[name]
        box = layout.box(name)
        inner_y = box[3] if (box[1] + box[3]) / 2 < cy else box[1]
        for pin, shapes in view["pins"].items():
            for shape_layer, rect in shapes:
                count += 1
                x, y_low = placed_point(comp, view["size"], (rect[0] + rect[2]) / 2, rect[1])
                y_high = placed_point(comp, view["size"], 0, rect[3])[1]
                if shape_layer != layer:
                    wrong_layer.append(f"{name}/{pin}")
                if not frame.on_grid(x, offset, pitch):
                    off_track.append(f"{name}/{pin} x {x:.4f}")
                if abs(y_low - inner_y) > 0.001 and abs(y_high - inner_y) > 0.001:
                    away.append(f"{name}/{pin}")
    report.item("bank pins on top tracks", count and not off_track,
                f"{count - len(off_track)} of {count} pins of the four copies on {layer} tracks"
                + first_failure(off_track))
    report.item("bank pin layer", count and not wrong_layer, f"{layer} only" + first_failure(wrong_layer))
    report.item("bank pins face the band", count and not away,
                f"{len(away)} pins off the inner edge" + first_failure(away))


def check_sensor(report, layout, settings):
    sensors = instances(layout, "thermal_droop_sensor")
    if len(sensors) != 1:
        report.item("sensor near the centre", False, f"{len(sensors)} sensors placed")
        return
    name = sensors[0]
    box = layout.box(name)
    cx, cy = centre(layout)
    distance = math.hypot((box[0] + box[2]) / 2 - cx, (box[1] + box[3]) / 2 - cy)
    report.item("sensor near the centre", distance <= SENSOR_DISTANCE_MAX,
                f"{distance:.1f} um from the centre, at most {SENSOR_DISTANCE_MAX} um")
    report.item("sensor orientation", layout.components[name]["orient"] == "N", "R0, pins facing north")

    halo = settings["sensor_halo"]
    halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
    intruders = [other for other in layout.components
                 if other != name and layout.components[other]["x"] is not None
                 and overlap(layout.box(other), halo_box)]
    report.item("sensor halo", not intruders,
                f"{len(intruders)} cells within {halo} um of the sensor" + first_failure(intruders))
    found = blockages(layout.def_path)
    report.item("sensor halo blockage", any(kind == "PLACEMENT" and covers(rect, halo_box) for kind, rect in found),
                "placement blockage over the sensor and its halo")

    # Routing keep-out below M7, open on M5 only over the pin strip
    pin_bottom = min(rect[1] for shapes in layout.views["thermal_droop_sensor"]["pins"].values()
                     for _, rect in shapes)
    missing = []
    for number in range(1, 7):
        layer = f"M{number}"
        need = box if layer != "M5" else (box[0], box[1], box[2], box[1] + pin_bottom - 0.1)
        if not any(kind == layer and covers(rect, need) for kind, rect in found):
            missing.append(layer)
    report.item("sensor routing keep-out", not missing,
                "routing blockages on M1 to M6 over the sensor" + (f", missing on {', '.join(missing)}" if missing else ""))


def check_sensor_flops(report, layout, settings):
    sensors = instances(layout, "thermal_droop_sensor")
    if len(sensors) != 1:
        report.item("sensor flops beside its pins", False, f"{len(sensors)} sensors placed")
        return
    name = sensors[0]
    box = layout.box(name)
    reach = settings["sensor_halo"] + settings["sensor_capture_depth"]
    flops, far = [], []
    connectivity(layout)
    for net, terms in layout.nets.items():
        if not any(inst == name and re.match(r"(temp|droop|valid)", pin) for inst, pin in terms):
            continue
        # Step over the reset gate in front of each capture flop
        loads = [term for term in terms if term[0] not in ("PIN", name)]
        for inst, pin in list(loads):
            if pin != "D" and inst in layout.outputs:
                loads += layout.readers.get(layout.outputs[inst], [])
        for inst, pin in loads:
            if pin != "D" or inst == "PIN":
                continue
            flops.append(inst)
            flop = layout.box(inst)
            if not (flop[1] >= box[3] and flop[3] <= box[3] + reach + 0.3 and flop[0] >= box[0] - reach
                    and flop[2] <= box[2] + reach):
                far.append(inst)
    report.item("sensor flops beside its pins", flops and not far,
                f"{len(flops) - len(far)} of {len(flops)} capture flops within {reach} um north of the sensor"
                + first_failure(far))


def check_queues(report, layout, settings):
    queues = instances(layout, "fakeregfile_128x64")
    cx = centre(layout)[0]
    bad_orient, near, loose = [], [], []
    for name in queues:
        comp = layout.components[name]
        box = layout.box(name)
        west = (box[0] + box[2]) / 2 < cx
        if comp["orient"] != ("FN" if west else "N"):
            bad_orient.append(f"{name} {comp['orient']}")
        if abs((box[0] + box[2]) / 2 - cx) < QUEUE_DISTANCE_MIN:
            near.append(name)
        if comp["status"] not in ("FIXED", "FIRM"):
            loose.append(name)
    report.item("queue orientation", len(queues) == 2 and not bad_orient and not loose,
                "upright, pin edge facing the centre" + first_failure(bad_orient + loose))
    report.item("queues away from the centre", len(queues) == 2 and not near,
                f"at least {QUEUE_DISTANCE_MIN} um from the centre line" + first_failure(near))


def pin_side(name):
    if re.match(r"pt_w2e_in|pt_e2w_out", name):
        return "west"
    if re.match(r"pt_e2w_in|pt_w2e_out", name):
        return "east"
    if name.startswith("apb_") or name in ("pclk", "presetn", "err_irq"):
        return "north"
    return "south"


def check_pin_sides(report, layout, settings):
    x0, y0, x1, y1 = layout.die
    cx = centre(layout)[0]
    banks = bank_quadrants(layout)
    south = banks.get(("west", "south"), [None])[0]
    north = banks.get(("west", "north"), [None])[0]
    band = (layout.box(south)[3], layout.box(north)[1]) if south and north else (y0, y1)
    spans = {"south": settings["south_pin_span"], "north": settings["north_pin_span"]}
    side_layers = {"west": ("M4", "M6"), "east": ("M4", "M6"),
                   "south": (settings["edge_pin_layer"],), "north": (settings["edge_pin_layer"],)}
    wrong = []
    counts = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(name)
        counts[side] = counts.get(side, 0) + 1
        if pin["at"] is None or pin["rect"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x = pin["at"][0] + (pin["rect"][0] + pin["rect"][2]) / 2
        y = pin["at"][1] + (pin["rect"][1] + pin["rect"][3]) / 2
        if side == "west":
            ok = x - x0 < 0.5 and band[0] <= y <= band[1]
        elif side == "east":
            ok = x1 - x < 0.5 and band[0] <= y <= band[1]
        elif side == "north":
            ok = y1 - y < 0.5 and abs(x - cx) <= spans["north"] / 2
        else:
            ok = y - y0 < 0.5 and abs(x - cx) <= spans["south"] / 2
        if not ok:
            wrong.append(f"{name} at {x:.1f} {y:.1f}")
        elif pin["layer"] not in side_layers[side]:
            wrong.append(f"{name} on {pin['layer']}")
    report.item("pin sides", not wrong and counts,
                ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) + first_failure(wrong))


def cell_area(layout, names):
    return sum(layout.size(layout.components[name]["master"])[0] * layout.size(layout.components[name]["master"])[1]
               for name in names)


def check_utilization(report, layout, settings):
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    banks = instances(layout, "dir_bank")
    top_area = cell_area(layout, [name for name in layout.components if name not in banks])
    bank_area = sum(layout.size("dir_bank")[0] * layout.size("dir_bank")[1] for _ in banks)
    own = top_area / (die_area - bank_area)
    report.item("top utilization", own <= OWN_UTILIZATION_MAX,
                f"{100 * own:.1f}% of the area outside the banks ({top_area:.0f} um2), at most {100 * OWN_UTILIZATION_MAX:.0f}%")

    # Flat: the cells and SRAMs of each placed bank count in place of its outline
    bank_def = os.environ.get("BANK_DEF", str(ROOT / "build" / "dir_bank" / "place.def"))
    if not bank_def or not Path(bank_def).exists():
        report.item("flat utilization", False, f"no placed bank to count ({bank_def or 'BANK_DEF empty'})")
        return
    bank = frame.Layout(bank_def, frame.kit_lefs(["fakeram_256x64", "fakeram7_256x32"]))
    content = cell_area(bank, list(bank.components))
    flat = (top_area + len(banks) * content) / die_area
    report.item("flat utilization", abs(flat - FLAT_UTILIZATION) <= FLAT_TOLERANCE,
                f"{100 * flat:.1f}% of the core ({content:.0f} um2 a bank), planned {100 * FLAT_UTILIZATION:.0f}%"
                f" within {100 * FLAT_TOLERANCE:.0f} points")


def port_flop(layout, port, driver_pins, follow):
    """The flop that a pass-through port reaches through buffers and inverters."""
    readers = layout.readers
    net = layout.pins[port]["net"]
    for _ in range(8):
        step = None
        for inst, pin in readers.get(net, []):
            if inst == "PIN":
                continue
            master = layout.components[inst]["master"]
            flop = master.startswith(("SDFH", "DFF"))
            if follow == "forward" and pin == "D" and flop:
                return inst
            if follow == "backward" and pin == "QN" and flop:
                return inst
            if follow == "forward" and pin == "A" and not flop:
                step = layout.outputs.get(inst)
            if follow == "backward" and pin in driver_pins and not flop:
                step = layout.inputs.get(inst)
        if step is None:
            return None
        net = step
    return None


def connectivity(layout):
    """Readers of each net, and the output and A input net of each cell."""
    if hasattr(layout, "readers"):
        return
    layout.readers, layout.outputs, layout.inputs, layout.pin_net = {}, {}, {}, {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            layout.readers.setdefault(net, []).append((inst, pin))
            layout.pin_net[(inst, pin)] = net
            if inst != "PIN" and pin in ("Y", "QN"):
                layout.outputs[inst] = net
            if inst != "PIN" and pin == "A":
                layout.inputs[inst] = net


def check_pass_strips(report, layout, settings):
    connectivity(layout)
    strip = settings["pass_strip_width"]
    x0, x1 = layout.die[0], layout.die[2]
    outside, untraced = [], []
    count = 0
    for port in sorted(layout.pins):
        side = pin_side(port)
        if side not in ("west", "east"):
            continue
        follow = "forward" if re.match(r"pt_\w+_in\b", port) else "backward"
        flop = port_flop(layout, port, ("Y",), follow)
        if flop is None:
            untraced.append(port)
            continue
        count += 1
        box = layout.box(flop)
        inside = box[0] >= x0 and box[2] <= x0 + strip if side == "west" else box[0] >= x1 - strip and box[2] <= x1
        if not inside:
            outside.append(f"{flop} for {port}")
    report.item("pass-through stages at the edges", count and not outside and not untraced,
                f"{count} stages within {strip} um of their edge" + first_failure(untraced + outside))


def driver_map(layout):
    """The driving instance and pin of each net; PIN for a port."""
    drivers = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if inst == "PIN" or pin in ("Y", "QN", "GCLK", "Q"):
                drivers.setdefault(net, (inst, pin))
    return drivers


def clock_port(layout, drivers, flop):
    """The clock port that reaches a flop, through clock gates and buffers."""
    connectivity(layout)
    clock_net = layout.pin_net.get((flop, "CLK"))
    for _ in range(16):
        if clock_net is None or clock_net not in drivers:
            return None
        inst, pin = drivers[clock_net]
        if inst == "PIN":
            return pin
        clock_net = layout.pin_net.get((inst, "CLK" if pin == "GCLK" else "A"))
    return None


def reaches(layout, net, target, limit=6):
    """Whether a net reaches an instance pin forward through buffers and inverters."""
    connectivity(layout)
    pending, seen = [net], set()
    while pending and len(seen) < limit * 8:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in layout.readers.get(net, []):
            if (inst, pin) == target:
                return True
            master = layout.components.get(inst, {}).get("master", "")
            if pin == "A" and re.match(r"(BUF|INV|HB)", master) and inst in layout.outputs:
                pending.append(layout.outputs[inst])
    return False


def check_scan(report, layout, settings):
    chains = frame.trace_chains(layout)
    first = settings["first_core_scan_chain"]
    apb_chain = settings["apb_scan_chain"]
    top_chains = list(range(first, first + settings["core_scan_chain_count"])) + [apb_chain]
    closed = {index: flops for index, (flops, end) in chains.items() if index in top_chains and end}
    scan_flops = {name for name, comp in layout.components.items() if comp["master"].startswith("SDFH")}
    plain = [name for name, comp in layout.components.items() if comp["master"].startswith("DFF")]
    stitched = [flop for flops in closed.values() for flop in flops]
    report.item("top chains", len(closed) == len(top_chains) and set(stitched) == scan_flops
                and len(stitched) == len(scan_flops) and not plain,
                f"{len(closed)} of {len(top_chains)} closed, {len(stitched)} of {len(scan_flops)} scan flops,"
                f" {len(plain)} plain flops")

    # Each chain keeps to one clock, and the APB chain to pclk
    drivers = driver_map(layout)
    mixed = []
    for index, flops in sorted(closed.items()):
        clocks = {clock_port(layout, drivers, flop) for flop in flops}
        want = {"pclk"} if index == apb_chain else {"clk"}
        if clocks != want:
            mixed.append(f"chain {index} on {', '.join(sorted(str(clock) for clock in clocks))}")
    report.item("chains keep to one clock", closed and not mixed,
                f"clk for {first} to {first + settings['core_scan_chain_count'] - 1}, pclk for {apb_chain}"
                + first_failure(mixed))

    # Bank chains pass from the top's ports through each copy
    broken = []
    for bank, name in enumerate(instances(layout, "dir_bank")):
        for chain in range(4):
            port = 4 * bank + chain
            scan_in = layout.pins.get(f"scan_in[{port}]", {}).get("net")
            scan_out = layout.pins.get(f"scan_out[{port}]", {}).get("net")
            bank_out = layout.pin_net.get((name, f"scan_out[{chain}]"))
            if not scan_in or not reaches(layout, scan_in, (name, f"scan_in[{chain}]")):
                broken.append(f"scan_in[{port}] to {name}")
            if not bank_out or not reaches(layout, bank_out, ("PIN", f"scan_out[{port}]")):
                broken.append(f"{name} to scan_out[{port}]")
    report.item("bank chains joined", not broken, "16 chains through the four banks" + first_failure(broken))


CHECKS = [load_views, check_layers, check_aspect, check_banks, check_bank_pins, check_sensor, check_sensor_flops, check_queues,
          check_pin_sides, check_pass_strips, check_scan, check_utilization]
