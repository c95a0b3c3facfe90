#!/usr/bin/env python3
# Spare groups for the spread check's cases

import argparse
import re
import sys

# Spare mix, RVT, in the order placed; ties last
MIX = ["INVx1", "INVx3", "BUFx2", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1",
       "AOI22x1", "XOR2x1", "SDFHx1", "TIEHIx1", "TIELOx1"]
SUFFIX = "_ASAP7_75t_R"


def read_lef(paths):
    # Read size, class and pin directions of each macro
    macros = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": None, "inputs": [], "outputs": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS":
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        macro["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        macro["outputs"].append(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def set_count(lines, name, delta):
    start, _ = section(lines, name)
    declared = int(lines[start].split()[1])
    lines[start] = f"{name} {declared + delta} ;"


def add_groups(lines, macros, pitch, units):
    # Read rows and block placements
    rows = []
    for line in lines:
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", line)
        if match:
            x, y, count, step = int(match.group(1)), int(match.group(2)), int(match.group(4)), int(match.group(5))
            rows.append((y, x, x + count * step, step, match.group(3)))
    if not rows:
        print("spare_cases: the DEF has no rows")
        return None
    start, end = section(lines, "COMPONENTS")
    blocks = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- \S+ (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if match and macros.get(match.group(1), {}).get("class") == "BLOCK":
            width, height = macros[match.group(1)]["size"]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)), int(match.group(4))
            blocks.append((x, y, x + round(width * units), y + round(height * units)))

    # Spread groups along the row nearest each grid line
    # The groups stand on rows and clear of the blocks but overlap the cells
    # there, since the spread check needs no legal placement.
    masters = [name + SUFFIX for name in MIX]
    missing = [master for master in masters if master not in macros]
    if missing:
        print(f"spare_cases: no LEF for {' '.join(missing)}")
        return None
    widths = [round(macros[master]["size"][0] * units) for master in masters]
    span = sum(widths)
    height = round(macros[masters[0]]["size"][1] * units)
    rows_at = {}
    for row in rows:
        rows_at.setdefault(row[0], []).append(row)
    heights = sorted(rows_at)
    step = round(pitch * units)
    components = []
    nets = []
    group = 0
    grid_lines = max(1, round((heights[-1] - heights[0]) / step))
    for grid_line in range(grid_lines):
        line_y = heights[0] + (heights[-1] - heights[0]) * (2 * grid_line + 1) // (2 * grid_lines)
        y = min(heights, key=lambda row_y: abs(row_y - line_y))
        for low, high, site, orient in sorted(row[1:] for row in rows_at[y]):
            if high - low < span:
                continue
            count = max(1, round((high - low) / step))
            for index in range(count):
                x = low + (high - low) * (2 * index + 1) // (2 * count) - span // 2
                origin = low + min(max(0, x - low), high - low - span) // site * site
                box = (origin, y, origin + span, y + height)
                if not all(box[2] <= b[0] or box[0] >= b[2] or box[3] <= b[1] or box[1] >= b[3] for b in blocks):
                    continue
                group += 1
                names = []
                place = origin
                for master, width in zip(masters, widths):
                    stem = re.sub(r"x\d+(p\d+)?$", "", master.replace(SUFFIX, "")).lower()
                    number = sum(1 for name in names if name.startswith(f"spare_g{group}_{stem}_"))
                    name = f"spare_g{group}_{stem}_{number}"
                    names.append(name)
                    components.append(f"    - {name} {master} + SOURCE DIST + PLACED ( {place} {y} ) {orient} ;")
                    place += width
                pins = " ".join(f"( {name} {pin} )" for name, master in zip(names, masters)
                                for pin in macros[master]["inputs"] if pin != "CLK")
                tie_pin = macros[masters[-1]]["outputs"][0]
                nets.append(f"    - spare_g{group}_tie_lo ( {names[-1]} {tie_pin} ) {pins} + USE SIGNAL ;")

    # Insert the groups and their tie nets
    start, end = section(lines, "COMPONENTS")
    lines[end:end] = components
    set_count(lines, "COMPONENTS", len(components))
    start, end = section(lines, "NETS")
    lines[end:end] = nets
    set_count(lines, "NETS", len(nets))
    print(f"spare_cases: added {group} groups of {len(masters)} cells on a {pitch} um grid, {len(components)} spares")
    return lines


def drop(lines, pattern, label):
    # Take the components out, and their pins out of the nets
    start, end = section(lines, "COMPONENTS")
    kept = []
    removed = 0
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) > 1 and words[0] == "-" and pattern.fullmatch(words[1]):
            removed += 1
            continue
        kept.append(line)
    if not removed:
        print(f"spare_cases: no component matches {label}")
        return None
    lines[start + 1:end] = kept
    set_count(lines, "COMPONENTS", -removed)
    start, end = section(lines, "NETS")
    connection = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    for index in range(start + 1, end):
        if "(" in lines[index]:
            lines[index] = connection.sub(lambda match: "" if pattern.fullmatch(match.group(1)) else match.group(0),
                                          lines[index])
    print(f"spare_cases: took out {removed} components of {label}")
    return lines


def use_spare(lines, name, macros):
    # Connect the spare's output to a net of its own
    start, end = section(lines, "COMPONENTS")
    master = next((line.split()[2] for line in lines[start + 1:end] if line.split()[:2] == ["-", name]), None)
    if master is None:
        print(f"spare_cases: no component {name}")
        return None
    pin = macros[master]["outputs"][0]
    start, end = section(lines, "NETS")
    lines[end:end] = [f"    - eco_taken_{name} ( {name} {pin} ) + USE SIGNAL ;"]
    set_count(lines, "NETS", 1)
    print(f"spare_cases: connected {name} {pin}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Add spare groups to a DEF, take a group, a spare or all spares "
                                     "out, or connect a spare.")
    parser.add_argument("edit", choices=["add", "drop-group", "drop-spare", "drop-all", "use-spare"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pitch", type=float, default=10.0, help="grid pitch of the groups, um")
    parser.add_argument("--group", type=int, help="group to take out")
    parser.add_argument("--name", help="spare to take out or connect")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            lines = handle.read().split("\n")
        units = next(float(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))
        macros = read_lef(args.lef)
    except (OSError, StopIteration, ValueError, IndexError) as error:
        print(f"spare_cases: cannot read the inputs: {error!r}")
        return 1
    if args.edit == "add":
        lines = add_groups(lines, macros, args.pitch, units)
    elif args.edit == "drop-group":
        lines = drop(lines, re.compile(rf"spare_g{args.group}_\S+"), f"group g{args.group}")
    elif args.edit == "drop-spare":
        lines = drop(lines, re.compile(re.escape(args.name)), args.name)
    elif args.edit == "drop-all":
        lines = drop(lines, re.compile(r"spare_\S+"), "every group")
    else:
        lines = use_spare(lines, args.name, macros)
    if lines is None:
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spare_cases: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
