#!/usr/bin/env python3
# Layout edits for the mask comparison's cases

import argparse
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")
SEGMENT = re.compile(r"^(\s*NEW M4 \( )(-?\d+) (-?\d+)( \) \( )(-?\d+) (\*)( \)\s*)$")


def move_cell(lines, sites, site_width):
    # Move the first placed logic cell along its row
    section = False
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            section = True
        elif line.startswith("END COMPONENTS"):
            break
        if not section:
            continue
        match = COMPONENT.match(line)
        if not match or PHYSICAL.match(match.group(3)) or "_ASAP7_" not in match.group(3):
            continue
        x = int(match.group(4))
        moved = x + sites * site_width
        lines[index] = f"{match.group(1)}{moved} {match.group(5)}{match.group(6)}"
        print(f"mask_cases: moved {match.group(2)} ({match.group(3)}) from x {x} to {moved}, {sites} sites")
        return True
    print("mask_cases: no placed logic cell in COMPONENTS")
    return False


def move_wire(lines, offset):
    # Move the first horizontal M4 segment of a signal net
    section = False
    signal = False
    net = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        if line.lstrip().startswith("- "):
            net = line.split()[1]
            signal = "+ USE SIGNAL" in line
            continue
        if "+ USE " in line:
            signal = "+ USE SIGNAL" in line
        match = SEGMENT.match(line)
        if not match or not signal:
            continue
        y = int(match.group(3))
        lines[index] = (f"{match.group(1)}{match.group(2)} {y + offset}{match.group(4)}"
                        f"{match.group(5)} {match.group(6)}{match.group(7)}")
        print(f"mask_cases: moved the M4 segment of {net} at x {match.group(2)} to {match.group(5)} "
              f"from y {y} to {y + offset}")
        return True
    print("mask_cases: no horizontal M4 segment of a signal net in NETS")
    return False


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with one cell or one wire moved.")
    parser.add_argument("edit", choices=["move-cell", "move-wire"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sites", type=int, default=3, help="cell move, in sites")
    parser.add_argument("--site-width", type=int, default=54, help="site width in DEF units")
    parser.add_argument("--offset", type=int, default=96, help="wire move in DEF units (two M4 tracks)")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    if args.edit == "move-cell":
        done = move_cell(lines, args.sites, args.site_width)
    else:
        done = move_wire(lines, args.offset)
    if not done:
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"mask_cases: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
