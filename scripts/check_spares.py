#!/usr/bin/env python3
# Spread check of the spare cells on a base layout

import argparse
import collections
import re
import sys
import time

import numpy as np

RULED = ["NAND2", "NOR2", "AND2", "OR2", "XOR2", "AOI21"]
REPORTED = ["OAI21", "INV", "BUF", "flop"]
FUNCTIONS = {"NAND2": "NAND2", "NOR2": "NOR2", "AND2": "AND2", "OR2": "OR2", "XOR2": "XOR2", "XNOR2": "XOR2",
             "AOI21": "AOI21", "AOI22": "AOI21", "OAI21": "OAI21", "INV": "INV", "BUF": "BUF"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
TIE = re.compile(r"TIE(HI|LO)")
FLOP = re.compile(r"(DFF|SDF)")
MASTER = re.compile(r"(?P<stem>\w+?)_ASAP7_75t_(L|R|SL)")
DRIVE = re.compile(r"(?P<base>.+?)(x(\d+(p\d+)?|p\d+)[A-Za-z]*)?")
SPARE = re.compile(r"spare_g(?P<group>\d+)_(?P<rest>\S+)")
ROTATED = {"E", "W", "FE", "FW"}


def read_lef(path, macros, problems):
    # Read class, size and output pins of each macro
    macro = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": None, "size": None, "outputs": set()}
                macros[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = words[1] if len(words) > 1 else None
            elif words[0] == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    problems.append(f"unparsed SIZE at {path}:{number}: {line.strip()}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                if words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def statements(lines, start, end):
    # Join the statements of one DEF section, each up to its semicolon
    text = []
    for number in range(start, end):
        line = lines[number]
        text.append(line)
        if line.rstrip().endswith(";"):
            yield number, " ".join(text)
            text = []
    if text:
        yield end, " ".join(text)


def find_section(lines, name, problems):
    start = None
    for number, line in enumerate(lines):
        if start is None and line.startswith(f"{name} "):
            start = number
        elif start is not None and line.startswith(f"END {name}"):
            return start, number
    problems.append(f"the DEF has no complete {name} section")
    return None, None


def read_components(lines, problems):
    start, end = find_section(lines, "COMPONENTS", problems)
    if start is None:
        return []
    declared = int(lines[start].split()[1])
    components = []
    pattern = re.compile(r"\s*- (\S+) (\S+)(.*);\s*")
    place = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b")
    for number, text in statements(lines, start + 1, end):
        match = pattern.fullmatch(text)
        if not match:
            problems.append(f"unparsed component near DEF line {number + 1}: {text.strip()[:120]}")
            continue
        placed = place.search(match.group(3))
        if placed is None and re.search(r"\+ (PLACED|FIXED|COVER)\b", match.group(3)):
            problems.append(f"unparsed placement near DEF line {number + 1}: {text.strip()[:120]}")
            continue
        components.append((match.group(1), match.group(2), placed.groups() if placed else None))
    if len(components) != declared:
        problems.append(f"COMPONENTS declares {declared} and holds {len(components)}")
    return components


def read_connections(lines, problems):
    # Collect the connections of every net
    # A net's connections stand before its first option; the routing after
    # it is skipped. Ports are left out.
    start, end = find_section(lines, "NETS", problems)
    if start is None:
        return {}, {}
    declared = int(lines[start].split()[1])
    pins = collections.defaultdict(set)
    members = {}
    net = None
    listing = False
    pending = []
    for number in range(start + 1, end):
        stripped = lines[number].strip()
        if stripped.startswith("- "):
            words = stripped.split()
            net = words[1]
            listing = True
            members[net] = []
            pending = words[2:]
        elif listing:
            pending = stripped.split()
        else:
            continue
        index = 0
        while listing and index < len(pending):
            word = pending[index]
            if word == "(":
                close = pending.index(")", index) if ")" in pending[index:] else -1
                if close < 0 or close - index < 3:
                    problems.append(f"unparsed connection at DEF line {number + 1}: {stripped[:120]}")
                    listing = False
                    break
                component, pin = pending[index + 1], pending[index + 2]
                if component != "PIN":
                    members[net].append((component, pin))
                    pins[(component, pin)].add(net)
                index = close + 1
            elif word in ("+", ";"):
                listing = False
            else:
                problems.append(f"unparsed connection at DEF line {number + 1}: {stripped[:120]}")
                listing = False
        if stripped.endswith(";"):
            listing = False
    if len(members) != declared:
        problems.append(f"NETS declares {declared} and holds {len(members)}")
    return pins, members


def drives_data(name, master, macros, masters, pins, members):
    # Follow a flop's outputs through buffers and inverters to their sinks
    # A scan input is a chain sink; any other pin takes the flop's data.
    queue = [(name, pin) for pin in macros[master]["outputs"]]
    seen = set()
    while queue:
        driver = queue.pop()
        for net in pins.get(driver, ()):
            if net in seen:
                continue
            seen.add(net)
            for sink in members[net]:
                sink_master = masters.get(sink[0])
                outputs = macros[sink_master]["outputs"] if sink_master in macros else set()
                if sink == driver or sink[1] == "SI" or sink[1] in outputs:
                    continue
                base = base_name(sink_master) if sink_master else None
                if base in ("BUF", "INV") or (base or "").startswith("HB"):
                    queue.extend((sink[0], pin) for pin in outputs)
                    continue
                return True
    return False


def base_name(master):
    match = MASTER.fullmatch(master)
    if not match:
        return None
    return DRIVE.fullmatch(match.group("stem")).group("base")


def function_of(base):
    if FLOP.match(base):
        return "flop"
    if TIE.fullmatch(base):
        return "tie"
    return FUNCTIONS.get(base, base)


def main():
    parser = argparse.ArgumentParser(description="Check that enough free spare cells stand within reach of every "
                                     "logic cell of a base layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the base layout")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF")
    parser.add_argument("--reach", type=float, required=True, help="reach in um, Manhattan, between cell centres")
    parser.add_argument("--count", type=int, required=True, help="free spares of each ruled function within reach")
    parser.add_argument("--level", default=None, help="level name for the report (default: the DEF's design)")
    args = parser.parse_args()
    if args.reach <= 0 or args.count < 1:
        parser.error("the reach and the count must be positive")
    start = time.time()
    problems = []

    # Read the LEF and the DEF
    macros = {}
    for path in args.lef:
        try:
            read_lef(path, macros, problems)
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
    try:
        with open(args.def_file) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print(f"spares: ERROR cannot read {args.def_file}: {error}")
        return 1
    units = None
    design = None
    for line in lines[:200]:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        units = float(match.group(1)) if match else units
        match = re.match(r"\s*DESIGN (\S+)", line)
        design = match.group(1) if match else design
    if units is None:
        problems.append("the DEF has no UNITS DISTANCE MICRONS line")
        units = 1000.0
    level = args.level or design
    components = read_components(lines, problems)
    print(f"spares: read {len(macros)} LEF macros and {len(components)} components of {args.def_file}")

    # Sort the components
    # Tie cells named spare_ count with the spares; other tie cells, taps,
    # fill and decaps, and blocks are neither spares nor logic.
    logic = []
    spares = []
    counts = collections.Counter()
    unknown = collections.Counter()
    for name, master, placement in components:
        lef = macros.get(master)
        if lef is None or lef["size"] is None:
            unknown[master] += 1
            continue
        if lef["class"] == "BLOCK":
            counts["blocks"] += 1
            continue
        base = base_name(master)
        if lef["class"] != "CORE" or base is None:
            unknown[master] += 1
            continue
        if PHYSICAL.match(base):
            counts["physical"] += 1
            continue
        if placement is None:
            problems.append(f"{name} ({master}) is not placed")
            continue
        width, height = lef["size"]
        if placement[3] in ROTATED:
            width, height = height, width
        centre = (int(placement[1]) / units + width / 2, int(placement[2]) / units + height / 2)
        counts["standard"] += 1
        function = function_of(base)
        if name.startswith("spare_"):
            match = SPARE.fullmatch(name)
            if not match:
                problems.append(f"spare {name} does not follow spare_g<group>_<name>")
                continue
            if (function == "tie") != match.group("rest").startswith("tie"):
                problems.append(f"spare {name} has master {master}, and only tie cells are named spare_g<group>_tie*")
            spares.append({"name": name, "master": master, "base": base, "function": function,
                           "group": int(match.group("group")), "centre": centre})
        elif function == "tie":
            counts["ties"] += 1
        else:
            logic.append((name, centre))
    for master, number in sorted(unknown.items()):
        problems.append(f"unknown master {master} ({number} instances): not in the LEF, or not a core cell or block")
    if not spares:
        problems.append("the DEF holds no spare cells (spare_g<group>_*)")

    # Find which spares are free
    # A spare is free while no net is on its outputs. A spare flip-flop is
    # free while its outputs reach only scan inputs, through buffers and
    # inverters at most, because the chains are stitched through it.
    pins, members = read_connections(lines, problems)
    masters = {name: master for name, master, _ in components}
    for spare in spares:
        outputs = macros[spare["master"]]["outputs"]
        if spare["function"] == "flop":
            spare["free"] = not drives_data(spare["name"], spare["master"], macros, masters, pins, members)
        else:
            spare["free"] = not any(pins.get((spare["name"], pin)) for pin in outputs)

    # Report the level and the spares
    standard = counts["standard"]
    groups = sorted({spare["group"] for spare in spares})
    print(f"spares: level {level}, reach {args.reach:.3f} um, at least {args.count} free spares of "
          f"{', '.join(RULED)} within reach of every logic cell")
    print(f"spares: {len(components)} components, {len(logic)} logic cells, {counts['physical']} taps and fill, "
          f"{counts['blocks']} blocks, {counts['ties']} tie cells outside the groups")
    share = 100.0 * len(spares) / standard if standard else 0.0
    used = sum(1 for spare in spares if not spare["free"] and spare["function"] != "tie")
    print(f"spares: {len(spares)} spares in {len(groups)} groups, ties included, {share:.2f}% of {standard} placed "
          f"standard cells (taps and fill excluded), {used} not free (ties aside)")
    masters = collections.Counter(spare["master"] for spare in spares)
    print("spares: masters " + ", ".join(f"{master} {number}" for master, number in sorted(masters.items())))
    sizes = collections.Counter(spare["group"] for spare in spares)
    if sizes:
        print(f"spares: {min(sizes.values())} to {max(sizes.values())} spares a group")

    # Count the free spares of each function within reach of each logic cell
    # Manhattan distance is the larger of |du| and |dv| in coordinates
    # turned by 45 degrees. Cells go in blocks, to bound the memory, and the
    # reach gains 1 pm against rounding of the centres.
    logic_xy = np.array([centre for _, centre in logic], dtype=float).reshape(-1, 2)
    logic_u = logic_xy[:, 0] + logic_xy[:, 1]
    logic_v = logic_xy[:, 0] - logic_xy[:, 1]
    reach = args.reach + 1e-6
    group_index = {group: index for index, group in enumerate(groups)}
    sole = collections.defaultdict(lambda: collections.defaultdict(set))
    last = collections.defaultdict(set)
    failures = {}
    print(f"{'function':<9} {'spares':>6} {'free':>5} {'worst':>6}  {'at logic cell':<48} {'failing':>7} "
          f"{'reach needed':>13}")
    for function in RULED + REPORTED + ["tie"]:
        members_of = [index for index, spare in enumerate(spares) if spare["function"] == function]
        free = [index for index in members_of if spares[index]["free"]]
        if function == "tie":
            print(f"{function:<9} {len(members_of):>6} {'-':>5} {'-':>6}  {'counted as spares, not ruled':<48}")
            continue
        ruled = function in RULED
        spare_xy = np.array([spares[index]["centre"] for index in free], dtype=float).reshape(-1, 2)
        spare_u = spare_xy[:, 0] + spare_xy[:, 1]
        spare_v = spare_xy[:, 0] - spare_xy[:, 1]
        spare_group = np.array([group_index[spares[index]["group"]] for index in free], dtype=np.int64)
        per_group = np.bincount(spare_group, minlength=len(groups)).max() if len(free) else 0
        within_count = np.zeros(len(logic), dtype=np.int64)
        needed = np.full(len(logic), np.inf)
        block = max(1, 4_000_000 // max(1, len(free)))
        for first in range(0, len(logic), block):
            rows = slice(first, min(len(logic), first + block))
            distance = np.maximum(np.abs(logic_u[rows, None] - spare_u[None, :]),
                                  np.abs(logic_v[rows, None] - spare_v[None, :]))
            within = distance <= reach
            number = within.sum(axis=1)
            within_count[rows] = number
            if len(free) >= args.count:
                needed[rows] = np.partition(distance, args.count - 1, axis=1)[:, args.count - 1]
            if not ruled or not len(free):
                continue

            # Find the groups that alone keep a cell at the count
            tight = np.nonzero((number >= args.count) & (number - per_group < args.count))[0]
            if len(tight):
                cell, column = np.nonzero(within[tight])
                key = tight[cell] * len(groups) + spare_group[column]
                keys, taken = np.unique(key, return_counts=True)
                cells = keys // len(groups)
                alone = number[cells] - taken < args.count
                for cell_index, group in zip(cells[alone] + first, keys[alone] % len(groups)):
                    sole[groups[group]][function].add(int(cell_index))
            exact = np.nonzero(number == args.count)[0]
            if len(exact):
                for column in np.unique(np.nonzero(within[exact])[1]):
                    last[function].add(spares[free[column]]["name"])

        # Report the function
        if len(logic):
            worst = int(np.argmin(within_count))
            name, centre = logic[worst]
            where = f"{name} ({centre[0]:.2f}, {centre[1]:.2f})"
            worst_count = int(within_count[worst])
            hardest = int(np.argmax(needed))
            needed_text = f"{needed[hardest]:.3f} um" if np.isfinite(needed[hardest]) else "none"
        else:
            where, worst_count, hardest, needed_text = "no logic cells", 0, None, "-"
        failing = int((within_count < args.count).sum())
        if ruled:
            failures[function] = (failing, worst_count, where)
        failing_text = str(failing) if ruled else "-"
        note = "" if ruled else "  (not ruled)"
        print(f"{function:<9} {len(members_of):>6} {len(free):>5} {worst_count:>6}  {where:<48} {failing_text:>7} "
              f"{needed_text:>13}{note}")
        if ruled and hardest is not None and np.isfinite(needed[hardest]):
            print(f"spares: {function} reach needed is set by {logic[hardest][0]}")

    # Report the cells that only one group serves
    print(f"spares: groups that alone keep some logic cell at {args.count} spares of a function")
    print(f"{'group':>6} {'spares':>6} {'cells':>6}  by function")
    ranking = []
    for group in groups:
        cells = set().union(*sole[group].values()) if sole[group] else set()
        ranking.append((len(cells), group))
        detail = ", ".join(f"{function} {len(sole[group][function])}" for function in RULED if sole[group][function])
        print(f"{'g' + str(group):>6} {sizes[group]:>6} {len(cells):>6}  {detail}")
    serving = sum(1 for number, _ in ranking if number)
    print(f"spares: {serving} of {len(groups)} groups serve some logic cell alone")
    if ranking:
        number, group = max(ranking, key=lambda item: (item[0], -item[1]))
        print(f"spares: worst group g{group}, the only server of {number} logic cells")
    for function in RULED:
        names = sorted(last[function])
        if names:
            print(f"spares: {len(names)} {function} spares are the last within reach of some logic cell, "
                  f"first {names[0]}")

    # Give the verdict
    for function, (failing, worst_count, where) in failures.items():
        if failing:
            problems.append(f"{function}: {failing} logic cells have fewer than {args.count} free spares within "
                         f"{args.reach:.3f} um, worst {worst_count} at {where}")
    print(f"spares: {time.time() - start:.1f} s")
    for text in problems:
        print(f"FAIL {text}")
    if problems:
        print(f"spares: FAIL, {len(problems)} problems")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
