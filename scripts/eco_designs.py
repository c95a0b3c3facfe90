#!/usr/bin/env python3
# Design descriptions of a patched copy
import argparse
import json
import sys
from pathlib import Path

# Folders that the copy holds; every other path stays in the checkout
COPIED = ("rtl/", "tb/", "designs/")


def progress(message):
    print(f"eco_designs: {message}", flush=True)


def moved(path, prefix):
    if isinstance(path, str) and path.startswith(COPIED):
        return f"{prefix}/{path}"
    return path


def rewrite(description, prefix):
    changed = 0
    for key in ("files", "inc", "verilog"):
        if isinstance(description.get(key), list):
            description[key] = [moved(path, prefix) for path in description[key]]
            changed += len(description[key])
    bench = description.get("bench")
    if isinstance(bench, dict):
        for key in ("files", "inc", "data"):
            if isinstance(bench.get(key), list):
                bench[key] = [moved(path, prefix) for path in bench[key]]
                changed += len(bench[key])
    if isinstance(description.get("model"), str):
        description["model"] = moved(description["model"], prefix)
    return changed


def main():
    parser = argparse.ArgumentParser(description="point a copy's design descriptions at the copy")
    parser.add_argument("--copy", required=True, help="the copy as it is now, relative to the checkout")
    parser.add_argument("--prefix", help="the path at which the copy will be read (default: --copy)")
    parser.add_argument("descriptions", nargs="+", help="descriptions inside the copy, relative to it")
    arguments = parser.parse_args()

    copy = Path(arguments.copy)
    prefix = (arguments.prefix or arguments.copy).rstrip("/")
    for name in arguments.descriptions:
        path = copy / name
        description = json.loads(path.read_text())
        count = rewrite(description, prefix)

        # Check that every copied file named is there
        named = description.get("files", []) + description.get("bench", {}).get("files", [])
        missing = [entry for entry in named
                   if entry.startswith(prefix + "/") and not (copy / entry[len(prefix) + 1:]).is_file()]
        if missing:
            print(f"eco_designs: {path} names missing files: {' '.join(missing)}", file=sys.stderr)
            return 1
        path.write_text(json.dumps(description, indent=2) + "\n")
        progress(f"{path}: {count} paths, copied ones under {prefix}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
