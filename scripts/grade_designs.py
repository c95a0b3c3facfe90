#!/usr/bin/env python3
# Design description at a grade's clock period
import argparse
import copy
import json
import sys
from pathlib import Path


def progress(message):
    print(f"grade_designs: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="copy a design description with one clock's period changed")
    parser.add_argument("--clock", required=True, help="port of the clock to change")
    parser.add_argument("--period-ns", required=True, type=float, help="the clock's new period and target")
    parser.add_argument("source", help="description to copy")
    parser.add_argument("copy", help="description to write")
    arguments = parser.parse_args()

    description = json.loads(Path(arguments.source).read_text())
    graded = copy.deepcopy(description)

    # Set the period and target of the one clock of that port
    clocks = [clock for clock in graded.get("clocks") or [] if clock.get("port") == arguments.clock]
    if len(clocks) != 1:
        print(f"grade_designs: {arguments.source} has {len(clocks)} clocks on port {arguments.clock}, not one",
              file=sys.stderr)
        return 1
    old = (clocks[0].get("period_ns"), clocks[0].get("target_ns"))
    clocks[0]["period_ns"] = arguments.period_ns
    clocks[0]["target_ns"] = arguments.period_ns

    # Check that nothing else differs from the source
    restored = copy.deepcopy(graded)
    for clock in restored["clocks"]:
        if clock.get("port") == arguments.clock:
            clock["period_ns"], clock["target_ns"] = old
    if restored != description:
        print(f"grade_designs: the copy of {arguments.source} differs in more than {arguments.clock}", file=sys.stderr)
        return 1

    # Write beside the old copy and swap it in
    target = Path(arguments.copy)
    target.parent.mkdir(parents=True, exist_ok=True)
    written = target.with_name(target.name + ".new")
    written.write_text(json.dumps(graded, indent=2) + "\n")
    written.replace(target)
    progress(f"{target}: {arguments.clock} period {old[0]} -> {arguments.period_ns} ns, "
             f"target {old[1]} -> {arguments.period_ns} ns, from {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
