#!/usr/bin/env python3
# Bank supply pins at the top's M7 crossings
"""Rewrite the VDD and VSS pins of the bank's LEF abstract as the pieces of
its M6 straps that the top's M7 straps cross.

The abstract first gives each strap whole as a pin. A tool that spreads a
block's current over its supply pins then draws all of it at the bank's
centre line. Pins where the top's grid meets the straps put the current
where the top delivers it. The rest of each strap stays under the M6
obstruction.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bank_power_sources import STRAP_PITCH, STRAP_WIDTH, strap_starts  # noqa: E402

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="bank LEF abstract, rewritten in place")
    parser.add_argument("--layer", default="M6", help="layer of the bank's supply straps")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()
    size = next((re.match(r"\s*SIZE\s+([\d.]+)\s+BY", line) for line in lines if re.match(r"\s*SIZE\s", line)), None)
    if not size:
        sys.exit(f"bank_supply_pins: no SIZE in {args.lef}")
    starts = strap_starts(float(size.group(1)))

    output = []
    net = None
    layer = None
    counts = {}
    for line in lines:
        pin = re.match(r"\s*PIN\s+(\S+)", line)
        if pin:
            net = pin.group(1) if pin.group(1) in starts else None
        if re.match(r"\s*END\s+(VDD|VSS)\s*$", line):
            net = None
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        rect = RECT.match(line)
        if net is None or not rect:
            output.append(line)
            continue
        if layer != args.layer:
            sys.exit(f"bank_supply_pins: {net} has a shape on {layer}, expected {args.layer} only")
        indent = rect.group(1)
        x_min, y_min, x_max, y_max = (float(value) for value in rect.groups()[1:])
        centre = starts[net]
        pieces = 0
        while centre + STRAP_WIDTH / 2 <= x_max + 1e-6:
            if centre - STRAP_WIDTH / 2 >= x_min - 1e-6:
                output.append(f"{indent}RECT  {centre - STRAP_WIDTH / 2:.3f} {y_min:.3f} "
                              f"{centre + STRAP_WIDTH / 2:.3f} {y_max:.3f} ;")
                pieces += 1
            centre += STRAP_PITCH
        if pieces == 0:
            sys.exit(f"bank_supply_pins: no M7 crossing on the {net} strap at y {y_min:.3f}")
        counts[net] = counts.get(net, 0) + pieces
    for name in starts:
        if not counts.get(name):
            sys.exit(f"bank_supply_pins: no {name} pin on {args.layer} in {args.lef}")
        print(f"bank_supply_pins: {name} {counts[name]} pin pieces at the top's M7 crossings")
    Path(args.lef).write_text("\n".join(output) + "\n")
    print(f"bank_supply_pins: rewrote {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
