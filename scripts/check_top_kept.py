#!/usr/bin/env python3
# Top database kept by an ECO

import argparse
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def run_input(report, path):
    """The digest with which a sign-off run read a file."""
    inputs = json.loads(Path(report).read_text())["inputs"]
    if path not in inputs:
        raise ValueError(f"{report}: the run did not read {path}")
    return path, inputs[path]


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO's top is the released top, byte for byte.")
    parser.add_argument("--release", required=True, help="sign-off output folder of the released top")
    parser.add_argument("--eco", required=True, help="sign-off output folder of the ECO's top")
    parser.add_argument("--release-def", default="build/fisher_dir/final.def")
    parser.add_argument("--eco-def", default="build/eco1/fisher_dir/final.def")
    parser.add_argument("--synth", default="build/fisher_dir/synth.v", help="the top's netlist, read by both runs")
    args = parser.parse_args()

    failed = 0
    for suffix, release_file, eco_file in (("final.def", args.release_def, args.eco_def),
                                           ("synth.v", args.synth, args.synth)):
        try:
            release_path, release_digest = run_input(Path(args.release) / "report.json", release_file)
            eco_path, eco_digest = run_input(Path(args.eco) / "report.json", eco_file)
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL {suffix}: {error}")
            failed += 1
            continue

        # The runs' own record of what they read, then the files as they stand
        problems = []
        if release_digest != eco_digest:
            problems.append(f"the ECO run read {eco_path} {eco_digest[:12]}, the release run {release_path}"
                            f" {release_digest[:12]}")
        for path, recorded in ((release_path, release_digest), (eco_path, eco_digest)):
            full = ROOT / path
            if not full.is_file():
                problems.append(f"{path} is missing")
            elif digest(full) != recorded:
                problems.append(f"{path} changed since its run")
        if problems:
            print(f"FAIL {suffix}: " + "; ".join(problems))
            failed += 1
        else:
            print(f"PASS {suffix}: {eco_path} equals {release_path} ({eco_digest[:12]}), as both runs read it")

    print(f"top kept: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
