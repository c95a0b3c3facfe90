#!/usr/bin/env python3
# Top bumps kept by a candidate

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_sources  # noqa: E402

NETS = ("VDD", "VSS")
SHOWN = 6


def progress(message):
    print(f"check_bumps: {message}", flush=True)


def m9_wiring(path):
    """Every M9 segment of VDD and VSS in SPECIALNETS, in um, whatever its shape."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nSPECIALNETS")
    end = text.find("\nEND SPECIALNETS")
    if units is None or start < 0 or end < start:
        raise ValueError("no UNITS statement or SPECIALNETS section")
    units = int(units.group(1))

    wiring = {net: Counter() for net in NETS}
    net = None
    for line in text[start:end].splitlines():
        name = re.match(r"\s*- (\S+)", line)
        if name:
            net = name.group(1)
        if net not in wiring or " M9 " not in line:
            continue
        segment = re.search(r"(?:ROUTED|FIXED|COVER|NEW) M9 (\d+)(.*)", line.rstrip(" ;"))
        if segment is None:
            raise ValueError(f"M9 shape not read: {line.strip()}")

        # Resolve the points, "*" repeating the previous coordinate
        points = []
        for point in re.findall(r"\( ([^)]*) \)", segment.group(2)):
            values = point.split()[:2]
            if "*" in values and not points:
                raise ValueError(f"M9 shape not read: {line.strip()}")
            points.append(tuple(points[-1][index] if value == "*" else round(int(value) / units, 3)
                                for index, value in enumerate(values)))
        shape = re.search(r"\+ SHAPE (\S+)", segment.group(2))
        via = re.search(r"\)\s+(\w+)$", segment.group(2))
        wiring[net][(round(int(segment.group(1)) / units, 3), shape.group(1) if shape else "none",
                     tuple(points), via.group(1) if via else "")] += 1
    return wiring


def read(path):
    progress(f"reading {path}")
    if not Path(path).is_file():
        raise ValueError("no such file")
    wiring = m9_wiring(path)
    try:
        die, origin, straps = power_sources.read_def(path)
    except AttributeError:
        raise ValueError("no UNITS or DIEAREA statement that can be read") from None
    centre, rails = power_sources.bumps(die, origin, straps)
    sites = {net: {} for net in NETS}
    for net in NETS:
        for x, y, feed in rails[net]:
            sites[net][(round(x, 3), round(y, 3))] = None if feed is None else sorted(
                f"{px:.3f} {py:.3f}" for px, py in feed)
    progress(f"{path}: die {die[2]:.3f} x {die[3]:.3f} um, sensor centre {centre[0]:.3f} {centre[1]:.3f} um, "
             + ", ".join(f"{net} {sum(wiring[net].values())} M9 segments and {len(sites[net])} bumps" for net in NETS))
    return die, wiring, sites


def describe(segment):
    width, shape, points, via = segment
    text = f"{width:.3f} um {shape} " + " ".join(f"({x:.3f} {y:.3f})" for x, y in points)
    return f"{text} {via}".strip()


def counted(count, text):
    return f"{count} x {text}" if count > 1 else text


def listed(problems):
    more = f"; and {len(problems) - SHOWN} more" if len(problems) > SHOWN else ""
    return "; ".join(problems[:SHOWN]) + more


def compare_straps(net, reference, candidate):
    problems = []
    for side, wiring in (("reference", reference), ("candidate", candidate)):
        if not wiring:
            problems.append(f"the {side} has no {net} M9 strap")
    for segment, count in sorted((reference - candidate).items()):
        problems.append(f"only in the reference: {counted(count, describe(segment))}")
    for segment, count in sorted((candidate - reference).items()):
        problems.append(f"only in the candidate: {counted(count, describe(segment))}")
    if problems:
        return f"FAIL {net} M9 straps: {listed(problems)}"
    return f"PASS {net} M9 straps: {sum(reference.values())} segments of the same width, shape, position and extent"


def compare_bumps(net, reference, candidate):
    problems = []
    for side, sites in (("reference", reference), ("candidate", candidate)):
        if not sites:
            problems.append(f"the {side} has no {net} bump")
        for (x, y), feed in sorted(sites.items()):
            if feed is None:
                problems.append(f"no M9 strap under the bump at {x:.3f} {y:.3f} in the {side}")
    for (x, y) in sorted(reference.keys() - candidate.keys()):
        problems.append(f"bump at {x:.3f} {y:.3f} only in the reference")
    for (x, y) in sorted(candidate.keys() - reference.keys()):
        problems.append(f"bump at {x:.3f} {y:.3f} only in the candidate")
    for (x, y) in sorted(reference.keys() & candidate.keys()):
        old, new = reference[(x, y)], candidate[(x, y)]
        if old is not None and new is not None and old != new:
            problems.append(f"feed points of the bump at {x:.3f} {y:.3f} differ ({len(old)} in the reference,"
                            f" {len(new)} in the candidate)")
    if problems:
        return f"FAIL {net} bumps: {listed(problems)}"
    points = sum(len(feed) for feed in reference.values())
    return f"PASS {net} bumps: {len(reference)} bumps at the same places with the same {points} M9 feed points"


def main():
    parser = argparse.ArgumentParser(
        description="Compare a candidate top's supply bumps and M9 feed points with a reference top's.")
    parser.add_argument("--reference", required=True, help="routed DEF of the reference top")
    parser.add_argument("--candidate", required=True, help="routed DEF of the candidate top")
    args = parser.parse_args()

    items = ["die area"] + [f"{net} M9 straps" for net in NETS] + [f"{net} bumps" for net in NETS]
    lines = []
    tops = {}
    for side in ("reference", "candidate"):
        path = getattr(args, side)
        try:
            tops[side] = read(path)
        except (OSError, ValueError, SystemExit) as error:
            lines.append(f"FAIL {side} DEF {path}: {error}")

    # Compare only when both tops were read
    if len(tops) < 2:
        lines += [f"FAIL {item}: not compared, a DEF could not be read" for item in items]
    else:
        (die, reference_wiring, reference_sites), (candidate_die, candidate_wiring, candidate_sites) = \
            tops["reference"], tops["candidate"]
        area = "({:.3f} {:.3f}) ({:.3f} {:.3f}) um"
        if die == candidate_die:
            lines.append(f"PASS die area: {area.format(*die)} in both")
        else:
            lines.append(f"FAIL die area: {area.format(*die)} in the reference, {area.format(*candidate_die)}"
                         " in the candidate")
        lines += [compare_straps(net, reference_wiring[net], candidate_wiring[net]) for net in NETS]
        lines += [compare_bumps(net, reference_sites[net], candidate_sites[net]) for net in NETS]

    failed = sum(line.startswith("FAIL") for line in lines)
    for line in lines:
        print(line)
    print(f"check_bumps: {len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
