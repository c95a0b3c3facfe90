#!/usr/bin/env python3
"""Check that a block's timing views are ordered by corner.

Each corner's view of a partition is written in a session of its own. With
several corners loaded in one session, the fast view takes the slow corner's
clock-to-output delays, and the top then reads hold through the block's ports
as better than it is. This check reads the SS, TT and FF views of one block
and requires every delay arc (clock to output, combinational and clock
insertion) to be faster at TT than at SS, and faster at FF than at TT, at
every point of the SS table that the other two tables cover. The corners'
tables have their own input-slew points, so TT and FF are interpolated at
the SS points. Setup and hold constraints are not judged, since
they need not follow the corners in one direction.
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from compare_views import arcs, covers, lookup  # noqa: E402

DELAYS = {"rising_edge", "falling_edge", "combinational", "max_clock_tree_path", "min_clock_tree_path"}
TABLES = {"cell_rise", "cell_fall"}


def delay_tables(path):
    found = {}
    for key, grid in arcs(path).items():
        if key[2] in DELAYS and key[-1] in TABLES:
            found[key] = grid
    return found


def name(key):
    pin, related, kind, _sense, _cond, table = key
    return f"{pin} from {related or '-'} ({kind}) {table}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, help="slow view")
    parser.add_argument("--tt", required=True, help="typical view")
    parser.add_argument("--ff", required=True, help="fast view")
    args = parser.parse_args()

    views = {}
    for corner in ("ss", "tt", "ff"):
        path = getattr(args, corner)
        try:
            views[corner] = delay_tables(path)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"FAIL {corner}: {path} cannot be read ({error})")
            print("view_corners: FAIL")
            return 1

    failures = []
    judged = 0
    closest = None
    for key in sorted(views["ss"]):
        missing = [corner for corner in ("tt", "ff") if key not in views[corner]]
        if missing:
            failures.append(f"{name(key)}: no such arc in the {' and '.join(missing).upper()} view")
            continue
        grids = {corner: views[corner][key] for corner in ("ss", "tt", "ff")}
        indices, rows = grids["ss"]
        first_axis = indices[0] if indices else [0.0]
        second_axis = indices[1] if len(indices) > 1 else [0.0]
        worst = None
        points = 0
        for row, x in enumerate(first_axis):
            for column, y in enumerate(second_axis):
                inside = True
                for corner in ("tt", "ff"):
                    axes = grids[corner][0]
                    if len(axes) != len(indices):
                        inside = False
                    elif axes and not (covers(axes[0], x) and (len(axes) < 2 or covers(axes[1], y))):
                        inside = False
                if not inside:
                    continue
                slow = rows[row][column]
                typical = lookup(grids["tt"], x, y)
                fast = lookup(grids["ff"], x, y)
                points += 1
                if not fast < typical < slow:
                    worst = (x, y, slow, typical, fast)
                elif slow > 0:
                    ratio = fast / slow
                    if closest is None or ratio > closest[0]:
                        closest = (ratio, key, slow, fast)
        judged += points
        if points == 0:
            failures.append(f"{name(key)}: no point of the SS table lies within the TT and FF tables")
            continue
        if worst:
            x, y, slow, typical, fast = worst
            failures.append(f"{name(key)}: at ({x:g}, {y:g}) SS {slow:g}, TT {typical:.2f}, FF {fast:.2f} ps")
    for corner in ("tt", "ff"):
        extra = set(views[corner]) - set(views["ss"])
        for key in sorted(extra):
            failures.append(f"{name(key)}: only in the {corner.upper()} view")

    arcs_judged = len(views["ss"])
    if arcs_judged == 0 or judged == 0:
        failures.append("no delay arc found in the SS view")
    for line in failures[:40]:
        print(f"FAIL {line}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if closest:
        ratio, key, slow, fast = closest
        print(f"closest: {name(key)}, FF {fast:g} ps against SS {slow:g} ps ({100 * ratio:.1f}%)")
    print(f"view_corners: {arcs_judged} delay tables, {judged} points, {len(failures)} failed")
    print("view_corners: FAIL" if failures else "view_corners: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
