#!/usr/bin/env python3
"""Compare a block's timing views with a reference set, corner by corner."""

import argparse
import re
import sys
from pathlib import Path

# Arcs that the top times against
# A port arc's change moves the top's slack through that port by as much. The
# smallest such slack in the flat run of signoff-1 is +30.8 ps (hold at FF)
# and +70.5 ps at SS, so 2 ps, or 1% of a long clock-to-output arc, stays near
# a tenth of it. The top holds the clock arrival across a bank port to 30 ps
# and has 9.5 ps of that left at SS, so the insertion delay gets 1 ps.
JUDGED = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "max_clock_tree_path": "clock insertion",
    "min_clock_tree_path": "clock insertion",
}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def progress(message):
    print(f"compare_views: {message}", flush=True)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(path):
    items = tokens(Path(path).read_text())
    position = 0

    def take():
        nonlocal position
        if position >= len(items):
            raise ValueError(f"{path}: the file ends inside a group")
        position += 1
        return items[position - 1]

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                words = []
                while (word := take()) != ";":
                    words.append(word)
                group.attributes[name] = " ".join(words).strip('"')
            elif mark == "(":
                args = []
                while (word := take()) != ")":
                    if word != ",":
                        args.append(word.strip('"'))
                after = items[position] if position < len(items) else ";"
                if after == "{":
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if after == ";":
                        take()
                    group.attributes[name] = args
            else:
                raise ValueError(f"{path}: unexpected '{mark}' after '{name}'")

    if take() != "library" or take() != "(":
        raise ValueError(f"{path}: no library group")
    name = take()
    take()
    take()
    library = Group("library", [name.strip('"')])
    body(library)
    return library


def numbers(text):
    return [float(value) for value in str(text).replace('"', "").split(",") if value.strip()]


def table(group, templates):
    template = templates.get(group.args[0] if group.args else "scalar", {})
    indices = []
    for key in ("index_1", "index_2"):
        if key in group.attributes:
            indices.append(numbers(",".join(group.attributes[key])))
        elif key in template:
            indices.append(template[key])
    rows = [numbers(row) for row in group.attributes["values"]]
    if not indices:
        return [], rows
    if len(indices) == 1:
        rows = [[value] for value in rows[0]] if len(rows) == 1 else rows
    return indices, rows


def arcs(path):
    library = parse(path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            templates[group.args[0]] = {key: numbers(",".join(group.attributes[key]))
                                        for key in ("index_1", "index_2") if key in group.attributes}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [child for child in group.groups if child.kind == "pin"]
    found = {}
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            key = (pin.args[0], timing.attributes.get("related_pin", ""), kind,
                   timing.attributes.get("timing_sense", ""), timing.attributes.get("sdf_cond", ""))
            for entry in timing.groups:
                if entry.kind in TABLES:
                    found[key + (entry.kind,)] = table(entry, templates)
    return found


# Value of a table at a point, interpolated linearly within the grid
def lookup(grid, x, y):
    indices, rows = grid

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((number for number, point in enumerate(axis) if point >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        share = (value - axis[lower]) / (axis[upper] - axis[lower])
        return lower, upper, share

    if not indices:
        return rows[0][0]
    first_low, first_high, first_share = bracket(indices[0], x)
    if len(indices) == 1:
        low, high = rows[first_low][0], rows[first_high][0]
        return low + (high - low) * first_share
    second_low, second_high, second_share = bracket(indices[1], y)
    top = rows[first_low][second_low] + (rows[first_low][second_high] - rows[first_low][second_low]) * second_share
    bottom = rows[first_high][second_low] + (rows[first_high][second_high] - rows[first_high][second_low]) * second_share
    return top + (bottom - top) * first_share


# Whether a point lies on an axis, or within 2% of its span beyond an end
# The views round their last index (274.119 against 274.11 ps), and the
# tables are continued straight to such a point.
def covers(axis, value):
    margin = 0.02 * (axis[-1] - axis[0])
    return axis[0] - margin <= value <= axis[-1] + margin


# Largest difference of two tables over the reference's grid points, its
# largest share of what the bound allows there, and the points left out
# because the candidate's grid does not reach them
def difference(reference, candidate, bound, share):
    indices, rows = reference
    ratio = 0.0
    largest = 0.0
    skipped = 0
    others = candidate[0]
    first_axis = indices[0] if indices else [0.0]
    second_axis = indices[1] if len(indices) > 1 else [0.0]
    for row, x in enumerate(first_axis):
        for column, y in enumerate(second_axis):
            if (indices and others and not covers(others[0], x)) or \
                    (len(indices) > 1 and len(others) > 1 and not covers(others[1], y)):
                skipped += 1
                continue
            value = rows[row][column]
            change = abs(lookup(candidate, x, y) - value)
            ratio = max(ratio, change / max(bound, share * abs(value)))
            largest = max(largest, change)
    return ratio, largest, skipped


def describe(key):
    pin, related, kind, sense, condition = key[:5]
    text = f"{pin} {JUDGED.get(kind, kind)} ({kind}"
    text += f", {related}" if related else ""
    text += f", {sense}" if sense else ""
    text += ", early" if condition else ""
    return text + f") {key[5]}"


def compare(reference_path, candidate_path, bounds):
    reference = arcs(reference_path)
    candidate = arcs(candidate_path)
    failures = []
    for key in sorted(set(reference) - set(candidate)):
        failures.append(f"missing in {candidate_path}: {describe(key)}")
    for key in sorted(set(candidate) - set(reference)):
        failures.append(f"not in {reference_path}: {describe(key)}")
    judged = []
    unjudged = []
    for key in sorted(set(reference) & set(candidate)):
        kind = JUDGED.get(key[2])
        bound, share = bounds.get(kind, bounds["port"])
        ratio, change, skipped = difference(reference[key], candidate[key], bound, share)
        (judged if kind else unjudged).append((change, ratio, key))
        if skipped and kind:
            failures.append(f"{describe(key)}: {skipped} points lie beyond the candidate's table")
    if not judged:
        failures.append(f"{reference_path}: no setup, hold, clock-to-output or clock insertion arc found")
    for change, ratio, key in judged:
        if ratio > 1.0:
            failures.append(f"{describe(key)} differs by {change:.2f} ps, {ratio:.2f} times its bound")
    return judged, unjudged, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, type=Path, help="folder or Liberty file of the reference")
    parser.add_argument("--candidate", required=True, type=Path, help="folder or Liberty file to compare")
    parser.add_argument("--block", default="dir_bank")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--bound", type=float, default=2.0, help="port arcs: least difference allowed, in ps")
    parser.add_argument("--share", type=float, default=1.0, help="port arcs: difference allowed, in %% of the value")
    parser.add_argument("--clock-bound", type=float, default=1.0, help="clock insertion: difference allowed, in ps")
    options = parser.parse_args()

    if options.reference.is_dir():
        pairs = [(corner, options.reference / f"{options.block}_{corner}.lib",
                  options.candidate / f"{options.block}_{corner}.lib") for corner in options.corners]
    else:
        pairs = [("file", options.reference, options.candidate)]

    bounds = {"port": (options.bound, options.share / 100.0), "clock insertion": (options.clock_bound, 0.0)}
    failed = []
    for corner, reference_path, candidate_path in pairs:
        progress(f"{corner}: {reference_path} against {candidate_path}")
        try:
            judged, unjudged, failures = compare(reference_path, candidate_path, bounds)
        except (OSError, ValueError, KeyError, IndexError) as error:
            failed.append(f"{corner}: cannot compare: {error}")
            print(f"FAIL {corner}: cannot compare: {error}")
            continue
        by_kind = {}
        for change, ratio, key in judged:
            kind = JUDGED[key[2]]
            if kind not in by_kind or change > by_kind[kind][0]:
                by_kind[kind] = (change, ratio, key)
        for kind in ("setup", "hold", "clock to output", "clock insertion"):
            count = sum(1 for _, _, key in judged if JUDGED[key[2]] == kind)
            if kind in by_kind:
                change, ratio, key = by_kind[kind]
                worst = max(entry[1] for entry in judged if JUDGED[entry[2][2]] == kind)
                print(f"{corner}: {kind}: {count} tables, largest difference {change:.2f} ps ({describe(key)}), "
                      f"largest share of a bound {worst:.2f}")
            else:
                print(f"{corner}: {kind}: no tables")
        for change, ratio, key in sorted(unjudged, reverse=True):
            print(f"{corner}: not judged: {describe(key)} differs by {change:.2f} ps")
        for failure in failures:
            print(f"FAIL {corner}: {failure}")
        failed += [f"{corner}: {failure}" for failure in failures]

    if failed:
        progress(f"{len(failed)} failures beyond the bounds or unmatched")
        return 1
    progress(f"every port arc within {options.bound} ps or {options.share}%, "
             f"and the clock insertion within {options.clock_bound} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
