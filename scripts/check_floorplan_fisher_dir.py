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
QUEUE = "fakeregfile_128x64"
BANK = "dir_bank"
SENSOR = "thermal_droop_sensor"

ASPECT_RATIO = 1.2
FLAT_UTILIZATION = 0.52
FLAT_TOLERANCE = 0.05
OWN_UTILIZATION_MAX = 0.70
CHANNEL_MAX = 12.0
BAND_MIN = 48.0
SPINE_WIDTH = 33.912
QUEUE_GAP_MIN = 14.0
QUEUE_PIN_CLEARANCE = 3.24
SLICE_HEIGHT = 5.0
SENSOR_DISTANCE_MAX = 30.0
TOP_LAYER = "M7"
EDGE_PIN_LAYERS = ("M5", "M7")
SIDE_PIN_LAYERS = ("M4", "M6")

# DEF orientation of each bank copy by quadrant: R0, MY, MX, R180
BANK_ORIENTATION = {("west", "south"): "N", ("east", "south"): "FN",
                    ("west", "north"): "FS", ("east", "north"): "S"}

# Queue SRAMs by unit and DEF orientation: request queue R180 west, egress queue MX east
QUEUE_PLACES = {"request": ("request_queue", "S"), "egress": ("egress_queue", "FS")}

# Units held in the north gap and in the spine
NORTH_GAP_UNITS = ("u_regs.u_apb_slave.", "u_regs.u_irq_sync.", "u_reset_apb.")
SPINE_UNITS = ("u_ingress.",)
EGRESS_OUTPUTS = re.compile(r"egr_(message|mask|valid)\b")

# Cells without logic
FILLER = re.compile(r"(TAPCELL|FILLER|DECAP)")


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


def blockages(layout):
    """Placement and routing blockages of the DEF, one entry for each rectangle."""
    if hasattr(layout, "blockage_list"):
        return layout.blockage_list
    found = []
    body = frame.section(layout.text, "BLOCKAGES")
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"- (PLACEMENT|LAYER (\S+))", statement)
        if not head or "POLYGON" in statement:
            raise ValueError(f"unparsed blockage: {statement[:80]}")
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rects:
            raise ValueError(f"blockage without a rectangle: {statement[:80]}")
        kind = head.group(2) or "PLACEMENT"
        partial = bool(re.search(r"\+ (PARTIAL|SOFT)", statement))
        for rect in rects:
            found.append({"kind": kind, "rect": tuple(int(value) / layout.units for value in rect),
                          "partial": partial})
    layout.blockage_list = found
    return found


def rows(layout, settings):
    """Placement row rectangles of the DEF, in microns."""
    if hasattr(layout, "row_boxes"):
        return layout.row_boxes
    height = settings["row_height"]
    layout.row_boxes = []
    for line in re.findall(r"^ROW .*$", layout.text, re.M):
        match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", line.strip())
        if not match:
            raise ValueError(f"unparsed row: {line.strip()}")
        x, y, count, step = (int(value) for value in match.groups())
        units = layout.units
        layout.row_boxes.append((x / units, y / units, (x + count * step) / units, y / units + height))
    return layout.row_boxes


def regions(layout):
    """Region rectangles and group members of the DEF."""
    if hasattr(layout, "region_boxes"):
        return layout.region_boxes, layout.group_members
    layout.region_boxes, layout.group_members = {}, {}
    for statement in frame.section(layout.text, "REGIONS").split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)(\+ TYPE \S+)?$", statement)
        if not match:
            raise ValueError(f"unparsed region: {statement[:80]}")
        rects = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        layout.region_boxes[match.group(1)] = [tuple(int(value) / layout.units for value in rect) for rect in rects]
    for statement in frame.section(layout.text, "GROUPS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or "+" not in words or words[words.index("+") + 1] != "REGION":
            raise ValueError(f"unparsed group: {' '.join(words[:4])}")
        members = words[2:words.index("+")]
        region = words[words.index("+") + 2]
        layout.group_members[region] = [frame.unescape(name) for name in members]
    return layout.region_boxes, layout.group_members


def overlap(first, second, tolerance=1e-6):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def covers(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


def shared_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def uncovered_area(box, rects):
    """Area of a box outside every rectangle of a list."""
    xs = sorted({box[0], box[2]} | {min(max(value, box[0]), box[2]) for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({box[1], box[3]} | {min(max(value, box[1]), box[3]) for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                area += (right - left) * (top - bottom)
    return area


def placed_point(comp, size, x, y):
    """A point of a macro's LEF in die coordinates, for the four upright orientations."""
    width, height = size
    orient = comp["orient"]
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return comp["x"] + x, comp["y"] + y


def pin_box(pin):
    """Die rectangle of a top pin, turned by its orientation."""
    x, y, orient = pin["at"]
    left, bottom, right, top = pin["rect"]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
            "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FW": lambda a, b: (-b, -a), "FE": lambda a, b: (b, a)}
    if orient not in turn:
        raise ValueError(f"pin orientation {orient}")
    corners = [turn[orient](a, b) for a in (left, right) for b in (bottom, top)]
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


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


def placed(layout):
    """Boxes of the placed components."""
    if not hasattr(layout, "boxes"):
        layout.boxes = {name: layout.box(name) for name, comp in layout.components.items() if comp["x"] is not None}
        layout.unplaced = sorted(name for name in layout.components if name not in layout.boxes)
    return layout.boxes


def kind(layout, name):
    master = layout.components[name]["master"]
    if master == BANK:
        return "bank"
    if master in MACROS or master == SENSOR:
        return "macro"
    if FILLER.match(master):
        return "filler"
    return "logic"


def load_views(report, layout, settings):
    """Read the bank, sensor and queue abstracts that the layout was made with."""
    layout.def_path = def_path(layout)
    layout.text = Path(layout.def_path).read_text()
    bank_views = Path(os.environ.get("BANK_VIEWS") or ROOT / "build" / "dir_bank" / "views")
    if not bank_views.is_absolute():
        bank_views = ROOT / bank_views
    layout.views = {}
    queue_lef = [path for path in frame.kit_lefs(MACROS) if Path(path).name == f"{QUEUE}.lef"]
    for path in [bank_views / f"{BANK}.lef", ROOT / "views" / f"{SENSOR}.lef"] + queue_lef:
        layout.views.update(lef_macros(path))
    for name, view in layout.views.items():
        layout.sizes[name] = view["size"]
    report.item("views", all(name in layout.views for name in (BANK, SENSOR, QUEUE)),
                f"bank abstract from {bank_views}, sensor and {QUEUE} abstracts")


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
    for name in instances(layout, BANK):
        box = layout.box(name)
        side = "west" if (box[0] + box[2]) / 2 < cx else "east"
        level = "south" if (box[1] + box[3]) / 2 < cy else "north"
        found.setdefault((side, level), []).append(name)
    return found


def floorplan(layout):
    """Band, spine and north gap between the bank copies, or None without one bank a quadrant."""
    quadrants = bank_quadrants(layout)
    if any(len(quadrants.get(key, [])) != 1 for key in BANK_ORIENTATION):
        return None
    south_west, south_east, north_west, north_east = (
        layout.box(quadrants[key][0]) for key in BANK_ORIENTATION)
    x0, y0, x1, y1 = layout.die
    return {"band": (x0, max(south_west[3], south_east[3]), x1, min(north_west[1], north_east[1])),
            "spine": (south_west[2], y0, south_east[0], min(south_west[3], south_east[3])),
            "north gap": (north_west[2], max(north_west[1], north_east[1]), north_east[0], y1),
            "outer": (north_west[0] - x0, x1 - north_east[2]),
            "banks": [south_west, south_east, north_west, north_east]}


def check_banks(report, layout, settings):
    banks = instances(layout, BANK)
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

    plan = floorplan(layout)
    if plan is None:
        report.item("band height", False, "no bank in every quadrant")
        return
    band = plan["band"][3] - plan["band"][1]
    report.item("band height", band >= BAND_MIN,
                f"{band:.3f} um from y {plan['band'][1]:.3f} to {plan['band'][3]:.3f}, at least {BAND_MIN} um")


def check_bank_pins(report, layout, settings):
    pitch = settings["pin_track_pitch"]
    offset = settings["pin_track_offset"]
    layer = settings["bank_pin_layer"]
    view = layout.views[BANK]
    cy = centre(layout)[1]
    off_track, wrong_layer, away = [], [], []
    count = 0
    for name in instances(layout, BANK):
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


def queue_pins(layout, name):
    """Placed centres of a queue SRAM's signal pins, by pin name."""
    comp = layout.components[name]
    view = layout.views[QUEUE]
    centres = {}
    for pin, shapes in view["pins"].items():
        for _, rect in shapes:
            centres[pin] = placed_point(comp, view["size"], (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
    return centres


def pin_edge(layout, name):
    """The side of a queue SRAM that carries its pins: west, east or neither."""
    box = layout.box(name)
    xs = [x for x, _ in queue_pins(layout, name).values()]
    if xs and all(x - box[0] < 0.1 for x in xs):
        return "west"
    if xs and all(box[2] - x < 0.1 for x in xs):
        return "east"
    return "neither"


def check_spine(report, layout, settings):
    plan = floorplan(layout)
    if plan is None:
        report.item("spine width", False, "no bank in every quadrant to measure the spine from")
        return
    spine = plan["spine"]
    pitch = settings["pin_track_pitch"]
    width = spine[2] - spine[0]
    report.item("spine width", abs(width - SPINE_WIDTH) <= pitch + 1e-6,
                f"{width:.3f} um between the south banks, planned {SPINE_WIDTH} um within {pitch} um")

    # Name each queue SRAM by its unit
    queues = instances(layout, QUEUE)
    named = {}
    for role, (unit, _) in QUEUE_PLACES.items():
        named[role] = [name for name in queues if unit in name]
    found = {role: names[0] for role, names in named.items() if len(names) == 1}
    strays = [name for name in queues if name not in found.values()]
    outside = [f"{name} at x {layout.box(name)[0]:.3f} to {layout.box(name)[2]:.3f}"
               for name in found.values() if not covers(spine, layout.box(name))]
    swapped = len(found) == 2 and layout.box(found["request"])[0] > layout.box(found["egress"])[0]
    report.item("queues in the spine", len(found) == 2 and not strays and not outside and not swapped,
                f"{len(queues)} queue SRAMs, {len(found)} named request and egress, spine x {spine[0]:.3f} to"
                f" {spine[2]:.3f}" + (", request queue east of the egress queue" if swapped else "")
                + first_failure(strays + outside))
    if len(found) != 2:
        report.item("queue pin gap", False, "no request and egress queue pair to measure")
        return
    request, egress = found["request"], found["egress"]

    gap = layout.box(egress)[0] - layout.box(request)[2]
    report.item("queue pin gap", gap >= QUEUE_GAP_MIN,
                f"{gap:.3f} um between the request queue's east and the egress queue's west edge,"
                f" at least {QUEUE_GAP_MIN} um")

    wrong = [f"{name} {layout.components[name]['orient']}" for role, name in found.items()
             if layout.components[name]["orient"] != QUEUE_PLACES[role][1]]
    report.item("queue orientation", not wrong,
                "request queue R180 (S) west, egress queue MX (FS) east" + first_failure(wrong))

    edges = {role: pin_edge(layout, name) for role, name in found.items()}
    facing = edges["request"] == "east" and edges["egress"] == "west"
    report.item("queue pin edges face each other", facing,
                f"request queue pins on its {edges['request']} edge, egress queue pins on its {edges['egress']} edge")

    # Read data pins must sit in the half of each SRAM nearest the band
    far = []
    spans = []
    for role, name in found.items():
        box = layout.box(name)
        ys = [y for pin, (_, y) in queue_pins(layout, name).items() if pin.startswith("rdata")]
        if not ys or min(ys) < (box[1] + box[3]) / 2:
            far.append(name)
        if ys:
            spans.append(f"{role} queue y {min(ys):.2f} to {max(ys):.2f} of {box[1]:.2f} to {box[3]:.2f}")
    report.item("queue read data toward the band", not far,
                "read data pins in the upper half: " + ", ".join(spans) + first_failure(far))

    loose = [f"{name} {layout.components[name]['status']}" for name in found.values()
             if layout.components[name]["status"] not in ("FIXED", "FIRM")]
    report.item("queues fixed", not loose, "both FIXED or FIRM" + first_failure(loose))

    # Rows stop short of each pin edge over the SRAM's height
    clearance = QUEUE_PIN_CLEARANCE
    strips = []
    for name in found.values():
        box = layout.box(name)
        side = pin_edge(layout, name)
        if side == "east":
            strips.append((name, (box[2], box[1], box[2] + clearance, box[3])))
        elif side == "west":
            strips.append((name, (box[0] - clearance, box[1], box[0], box[3])))
    intruders = [f"row at x {row[0]:.3f} y {row[1]:.3f} by {name}" for name, strip in strips
                 for row in rows(layout, settings) if overlap(row, strip)]
    report.item("queue pin clearance", len(strips) == 2 and not intruders,
                f"no row within {clearance} um of either pin edge, rows there: {len(intruders)}"
                + first_failure(intruders))


def slice_report(layout, box):
    """Logic cells and the widest stretch free of cells in each horizontal slice of a box."""
    count = max(1, round((box[3] - box[1]) / SLICE_HEIGHT))
    height = (box[3] - box[1]) / count
    occupants = [(name, cell) for name, cell in placed(layout).items()
                 if kind(layout, name) in ("logic", "macro") and overlap(cell, box)]
    report = []
    for index in range(count):
        low = box[1] + index * height
        high = low + height
        inside = [(name, cell) for name, cell in occupants if cell[1] < high and cell[3] > low]
        logic = sum(1 for name, _ in inside if kind(layout, name) == "logic")
        spans = sorted((max(cell[0], box[0]), min(cell[2], box[2])) for _, cell in inside)
        widest, at, edge = 0.0, box[0], box[0]
        for left, right in spans + [(box[2], box[2])]:
            if left - edge > widest:
                widest, at = left - edge, edge
            edge = max(edge, right)
        report.append({"low": low, "high": high, "cells": logic, "widest": widest, "at": at})
    return report


def check_north_gap(report, layout, settings):
    plan = floorplan(layout)
    if plan is None:
        report.item("north gap", False, "no bank in every quadrant to measure the gap from")
        return
    gap = plan["north gap"]
    width = gap[2] - gap[0]
    outer = ", spare {:.3f} and {:.3f} um at the outer sides".format(*plan["outer"])
    if 0 <= width <= CHANNEL_MAX:
        report.item("north gap", True, f"{width:.3f} um between the north banks, at most {CHANNEL_MAX} um" + outer)
        return

    # A wider gap, such as north banks over the south pair, must hold cells over its height
    slices = slice_report(layout, gap) if width > 0 else []
    empty = [f"y {part['low']:.1f} to {part['high']:.1f} empty" for part in slices if part["cells"] == 0]
    widest = max(slices, key=lambda part: part["widest"]) if slices else None
    report.item("north gap", width > 0 and not empty and widest["widest"] <= CHANNEL_MAX,
                f"{width:.3f} um between the north banks, over {CHANNEL_MAX} um, so it must hold cells:"
                f" {len(empty)} of {len(slices)} slices empty"
                + (f", widest stretch without cells {widest['widest']:.3f} um at y {widest['low']:.1f}"
                   if widest else "") + outer + first_failure(empty))


def check_bank_cover(report, layout, settings):
    plan = floorplan(layout)
    banks = instances(layout, BANK)
    found = blockages(layout)
    m7 = [entry["rect"] for entry in found if entry["kind"] == TOP_LAYER]
    open_banks = []
    for name in banks:
        area = uncovered_area(layout.box(name), m7)
        if area > 0.001:
            open_banks.append(f"{name} {area:.0f} um2 open")
    report.item("bank M7 obstruction", banks and not open_banks,
                f"{len(banks) - len(open_banks)} of {len(banks)} banks under {TOP_LAYER} routing blockages"
                + first_failure(open_banks))

    bank_boxes = {name: layout.box(name) for name in banks}
    over = []
    count = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None or pin["rect"] is None:
            continue
        count += 1
        box = pin_box(pin)
        over += [f"{name} over {bank}" for bank, bank_box in bank_boxes.items() if overlap(box, bank_box)]
    report.item("pins off the banks", count and not over,
                f"{count} placed top pins, {len(over)} over a bank" + first_failure(over))

    if plan is None:
        report.item("rows off the banks", False, "no bank in every quadrant to bound the rows")
        return
    cross = [plan["band"], plan["spine"], plan["north gap"]]
    all_rows = rows(layout, settings)
    stray = [f"row at x {row[0]:.3f} y {row[1]:.3f}" for row in all_rows if uncovered_area(row, cross) > 1e-6]
    report.item("rows off the banks", all_rows and not stray,
                f"{len(all_rows) - len(stray)} of {len(all_rows)} rows in the band, the spine and the north gap"
                + first_failure(stray))

    boxes = placed(layout)
    covered = [f"{name} over {bank}" for name, box in boxes.items() if kind(layout, name) != "bank"
               for bank, bank_box in bank_boxes.items() if overlap(box, bank_box)]
    report.item("cells off the banks", not covered and not layout.unplaced,
                f"cells over a bank: {len(covered)}, unplaced: {len(layout.unplaced)}"
                + first_failure(covered + layout.unplaced))


def check_sensor(report, layout, settings):
    sensors = instances(layout, SENSOR)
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
    intruders = [other for other, cell in placed(layout).items() if other != name and overlap(cell, halo_box)]
    report.item("sensor halo", not intruders,
                f"{len(intruders)} cells within {halo} um of the sensor" + first_failure(intruders))
    found = blockages(layout)
    report.item("sensor halo blockage", any(entry["kind"] == "PLACEMENT" and not entry["partial"]
                                            and covers(entry["rect"], halo_box) for entry in found),
                "full placement blockage over the sensor and its halo")

    # Routing keep-out below M7, open on M5 only over the pin strip
    pin_bottom = min(rect[1] for shapes in layout.views[SENSOR]["pins"].values() for _, rect in shapes)
    missing = []
    for number in range(1, 7):
        layer = f"M{number}"
        need = box if layer != "M5" else (box[0], box[1], box[2], box[1] + pin_bottom - 0.1)
        if not any(entry["kind"] == layer and covers(entry["rect"], need) for entry in found):
            missing.append(layer)
    report.item("sensor routing keep-out", not missing,
                "routing blockages on M1 to M6 over the sensor" + (f", missing on {', '.join(missing)}" if missing else ""))


def check_sensor_flops(report, layout, settings):
    sensors = instances(layout, SENSOR)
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


def check_regions(report, layout, settings):
    plan = floorplan(layout)
    if plan is None:
        report.item("region utilization", False, "no bank in every quadrant to bound the regions")
        return

    # Cell area over row area inside each region
    boxes = placed(layout)
    cells = [box for name, box in boxes.items() if kind(layout, name) in ("logic", "filler")]
    all_rows = rows(layout, settings)
    figures, bare = [], []
    for region in ("band", "spine", "north gap"):
        box = plan[region]
        row_area = sum(shared_area(row, box) for row in all_rows)
        cell_area = sum(shared_area(cell, box) for cell in cells)
        if row_area <= 0 or cell_area <= 0:
            bare.append(f"{region} with {row_area:.0f} um2 of rows and {cell_area:.0f} um2 of cells")
            figures.append(f"{region} none")
            continue
        figures.append(f"{region} {100 * cell_area / row_area:.1f}% ({cell_area:.0f} of {row_area:.0f} um2)")
    report.item("region utilization", not bare, "cells over rows: " + ", ".join(figures) + first_failure(bare))

    # The spine may not open a channel without cells between the south banks
    slices = slice_report(layout, plan["spine"])
    empty = [f"y {part['low']:.1f} to {part['high']:.1f}" for part in slices if part["cells"] == 0]
    fewest = min(slices, key=lambda part: part["cells"])
    report.item("spine slices hold cells", not empty,
                f"{len(slices) - len(empty)} of {len(slices)} slices {fewest['high'] - fewest['low']:.2f} um high"
                f" hold logic cells, fewest {fewest['cells']} at y {fewest['low']:.1f} to {fewest['high']:.1f}"
                + (", empty at " + ", ".join(empty[:3]) if empty else ""))
    widest = max(slices, key=lambda part: part["widest"])
    wide = [part for part in slices if part["widest"] > CHANNEL_MAX]
    report.item("spine stretch without cells", not wide,
                f"widest {widest['widest']:.3f} um at x {widest['at']:.3f}, y {widest['low']:.1f} to"
                f" {widest['high']:.1f}, at most {CHANNEL_MAX} um; {len(wide)} of {len(slices)} slices wider")

    # Units held in the north gap and the spine
    groups = [("north gap", NORTH_GAP_UNITS), ("spine", SPINE_UNITS)]
    counts, stray = [], []
    for region, units in groups:
        members = [name for name in boxes if name.startswith(units)]
        counts.append(f"{len(members)} in the {region}")
        stray += [f"{name} outside the {region}" for name in members if not covers(plan[region], boxes[name])]
        if not members:
            stray.append(f"no cells of {', '.join(units)}")
    connectivity(layout)
    egress = 0
    for port in sorted(layout.pins):
        if not EGRESS_OUTPUTS.match(port):
            continue
        flop = port_flop(layout, port, ("Y",), "backward")
        if flop is None:
            stray.append(f"{port} reaches no flop")
            continue
        egress += 1
        if not covers(plan["spine"], boxes[flop]):
            stray.append(f"{flop} for {port} outside the spine")
    report.item("units in their regions", not stray and egress,
                ", ".join(counts) + f", {egress} egress output flops traced" + first_failure(stray))

    # Every member of the north gap and spine groups stands inside its region
    boxes_by_region, members_by_region = regions(layout)
    outside, figures = [], []
    # The spine may be split into stacked regions (its foot and the rest)
    for region, name in (("north gap", "north_gap"), ("spine", "spine")):
        names = [key for key in boxes_by_region if key == name or key.startswith(name + "_")]
        rects = [rect for key in names for rect in boxes_by_region[key]]
        members = [member for key in names for member in members_by_region.get(key, [])]
        if not rects or not members:
            outside.append(f"no {name} region with members")
            continue
        # A region may cover part of its area only, so that clock and repair
        # buffers find rows beside it; it must not reach outside it.
        if any(not covers(plan[region], rect) for rect in rects):
            outside.append(f"{name} region reaches outside the {region}")
        strays = [member for member in members
                  if member not in boxes or all(not covers(rect, boxes[member]) for rect in rects)]
        figures.append(f"{len(members) - len(strays)} of {len(members)} {name} members inside")
        outside += [f"{member} in {name}" for member in strays]
    report.item("region groups", not outside,
                ", ".join(figures) + f", faults: {len(outside)}" + first_failure(outside))


def pin_side(name):
    if re.match(r"pt_w2e_in|pt_e2w_out", name):
        return "west"
    if re.match(r"pt_e2w_in|pt_w2e_out", name):
        return "east"
    if name.startswith("apb_") or name in ("pclk", "presetn", "err_irq"):
        return "north"
    return "south"


def check_pin_sides(report, layout, settings):
    plan = floorplan(layout)
    if plan is None:
        report.item("pin sides", False, "no bank in every quadrant to bound the pin spans")
        return
    x0, y0, x1, y1 = layout.die
    band, spine, gap = plan["band"], plan["spine"], plan["north gap"]
    tolerance = 0.001
    wrong = []
    spans = {}
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = pin_side(name)
        if pin["at"] is None or pin["rect"] is None:
            wrong.append(f"{name} unplaced")
            continue
        box = pin_box(pin)
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if side == "west":
            ok = box[0] <= x0 + tolerance and band[1] <= box[1] and box[3] <= band[3]
            layers, along = SIDE_PIN_LAYERS, y
        elif side == "east":
            ok = box[2] >= x1 - tolerance and band[1] <= box[1] and box[3] <= band[3]
            layers, along = SIDE_PIN_LAYERS, y
        elif side == "north":
            ok = box[3] >= y1 - tolerance and gap[0] <= box[0] and box[2] <= gap[2]
            layers, along = EDGE_PIN_LAYERS, x
        else:
            ok = box[1] <= y0 + tolerance and spine[0] <= box[0] and box[2] <= spine[2]
            layers, along = EDGE_PIN_LAYERS, x
        low, high, count = spans.get(side, (along, along, 0))
        spans[side] = (min(low, along), max(high, along), count + 1)
        if not ok:
            wrong.append(f"{name} ({side}) at {x:.3f} {y:.3f}")
        elif pin["layer"] not in layers:
            wrong.append(f"{name} ({side}) on {pin['layer']}")
    figures = [f"{spans[side][2]} {side} {spans[side][0]:.1f} to {spans[side][1]:.1f}"
               for side in ("south", "north", "west", "east") if side in spans]
    report.item("pin sides", not wrong and spans,
                ", ".join(figures) + f", {len(wrong)} misplaced; spine x {spine[0]:.3f} to {spine[2]:.3f}, north gap x {gap[0]:.3f} to"
                f" {gap[2]:.3f}, band y {band[1]:.3f} to {band[3]:.3f}" + first_failure(wrong))


def cell_area(layout, names):
    return sum(layout.size(layout.components[name]["master"])[0] * layout.size(layout.components[name]["master"])[1]
               for name in names)


def check_utilization(report, layout, settings):
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    banks = instances(layout, BANK)
    top_area = cell_area(layout, [name for name in layout.components if name not in banks])
    bank_area = sum(layout.size(BANK)[0] * layout.size(BANK)[1] for _ in banks)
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
    for _ in range(16):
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
    for bank, name in enumerate(instances(layout, BANK)):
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


CHECKS = [load_views, check_layers, check_aspect, check_banks, check_bank_pins, check_spine, check_north_gap,
          check_bank_cover, check_sensor, check_sensor_flops, check_regions, check_pin_sides, check_pass_strips,
          check_scan, check_utilization]
