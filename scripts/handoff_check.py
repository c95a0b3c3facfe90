#!/usr/bin/env python3
# Hand-off set check
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
HEADER_LINES = 20
GDS_START = b"\x00\x06\x00\x02"
SCAN_COLUMNS = "chain,scan_in,scan_out,length,position,flop,inverted"
SENSOR = "thermal_droop_sensor"


def level_views(level):
    views = [(f"{level}.gds", "gds"), (f"{level}.v", "netlist"), (f"{level}_scan.csv", "scan"),
             (f"{level}.lef", "lef")]
    views += [(f"{level}_{corner}.lib", "lib") for corner in CORNERS]
    views += [(f"{level}_{corner}.spef", "spef") for corner in CORNERS]
    views += [(f"{level}_{mode}_{corner}.sdc", "sdc") for mode in MODES for corner in CORNERS]
    return views


def eco_bank_views(level):
    views = [(f"{level}.gds", "gds"), (f"{level}.v", "netlist"), (f"{level}_scan.csv", "scan")]
    views += [(f"{level}_{corner}.lib", "lib") for corner in CORNERS]
    views += [(f"{level}_{corner}.spef", "spef") for corner in CORNERS]
    return views


# Every view of each set, by folder
EXPECTED = {
    "dir_bank": level_views("dir_bank"),
    "fisher_dir": level_views("fisher_dir"),
    SENSOR: [(f"{SENSOR}.lef", "lef")] + [(f"{SENSOR}_{corner}.lib", "lib") for corner in CORNERS]
            + [("sensor_model_pkg.sv", "model"), (f"{SENSOR}_model.sv", "model")],
    "eco1/dir_bank": eco_bank_views("dir_bank"),
    "eco1/fisher_dir": [("fisher_dir.gds", "gds")],
}
RELEASE = ["dir_bank", "fisher_dir", SENSOR]

# The ECO's views keep the release's file names, so each header and manifest
# must name the ECO to tell them apart from a release view copied over.
ECO_MARKS = {"eco1/dir_bank": "ECO 1", "eco1/fisher_dir": "ECO 1"}

# Views that must say that they are estimates
ESTIMATES = {f"{SENSOR}/{SENSOR}_tt.lib", f"{SENSOR}/{SENSOR}_ff.lib"}

# Text that the body of each kind of view must hold
BODY = {
    "lef": [r"^\s*MACRO\s+\S+", r"^\s*PIN\s+\S+"],
    "lib": [r"\blibrary\s*\("],
    "netlist": [r"^\s*module\s+\S+", r"^\s*endmodule\b"],
    "spef": [r"^\*SPEF\b", r"^\*D_NET\b"],
    "sdc": [r"^\s*create_clock\b"],
    "model": [r"^\s*(module|package)\s+\w+"],
}


HEADER_KEYS = ("Fisher-DIR hand-off", "Run", "Commit", "Source", "Note")


def split_header(text):
    """The header's fields and the view below it."""
    lines = text.splitlines()
    found = {}
    position = 0
    while position < min(len(lines), HEADER_LINES):
        words = lines[position].strip().lstrip("/*#").rstrip("*/").strip()
        key = next((key for key in HEADER_KEYS if words.startswith(key + ":")), None)
        if key is None:
            break
        value = words[len(key) + 1:].strip()
        if key == "Note":
            found.setdefault("notes", []).append(value)
        else:
            found[key] = value
        position += 1
    return found, "\n".join(lines[position:])


def read_manifest(path):
    entries = {}
    header, _ = split_header(path.read_text())
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]) or not fields[1].isdigit():
            raise ValueError(f"{path} line {number}: unparsed '{line}'")
        entries[fields[2]] = fields[0]
    return header, entries


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def unmarked(header, mark):
    """Whether the header's notes fail to name the ECO."""
    return mark is not None and not any(mark in note for note in header.get("notes", []))


def check_text(path, name, kind, mark=None):
    text = path.read_text(errors="replace")
    header, body = split_header(text)
    missing = [key for key in ("Fisher-DIR hand-off", "Run", "Commit") if key not in header]
    if missing:
        return "no header naming its run and commit"
    if not body.strip():
        return "empty below its header"
    if kind == "scan":
        rows = [line for line in body.splitlines() if line.strip() and not line.startswith("#")]
        if not rows or rows[0] != SCAN_COLUMNS:
            return f"no table header '{SCAN_COLUMNS}'"
        if len(rows) < 2:
            return "no chain listed"
    else:
        for pattern in BODY[kind]:
            if not re.search(pattern, body, re.M):
                return f"not a {kind} view (no match for {pattern})"
    if name in ESTIMATES and not any("estimate" in note.lower() for note in header.get("notes", [])):
        return "not marked as an estimate in its header"
    if unmarked(header, mark):
        return f"not marked as the {mark} view in its header"
    return None


def check_folder(root, folder, views):
    results = []
    mark = ECO_MARKS.get(folder)
    directory = root / folder
    manifest_path = directory / "MANIFEST"
    manifest = None
    if not manifest_path.is_file():
        results.append((f"{folder}/MANIFEST", "missing"))
    else:
        try:
            header, entries = read_manifest(manifest_path)
        except ValueError as error:
            results.append((f"{folder}/MANIFEST", str(error)))
        else:
            if "Run" not in header or "Commit" not in header:
                results.append((f"{folder}/MANIFEST", "no header naming its run and commit"))
            elif not entries:
                results.append((f"{folder}/MANIFEST", "lists no file"))
            else:
                manifest = entries
                fault = f"not marked as the {mark} set in its header" if unmarked(header, mark) else None
                results.append((f"{folder}/MANIFEST", fault))

    for file_name, kind in views:
        name = f"{folder}/{file_name}"
        path = directory / file_name
        if not path.is_file():
            results.append((name, "missing"))
            continue
        if path.stat().st_size == 0:
            results.append((name, "empty"))
            continue
        if kind == "gds":
            with open(path, "rb") as stream:
                start = stream.read(4)
            if start != GDS_START:
                fault = "not a GDS stream (no HEADER record)"
            elif manifest is None:
                fault = "no readable MANIFEST to carry its header"
            elif file_name not in manifest:
                fault = "not listed in MANIFEST"
            elif manifest[file_name] != digest(path):
                fault = "differs from its MANIFEST entry"
            else:
                fault = None
        else:
            fault = check_text(path, name, kind, mark)
            if fault is None and manifest is not None and manifest.get(file_name) != digest(path):
                fault = "not listed in MANIFEST" if file_name not in manifest else "differs from its MANIFEST entry"
        results.append((name, fault))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view is there, with its header")
    parser.add_argument("--folder", choices=sorted(EXPECTED), action="append",
                        help="check this folder alone (repeatable), default every folder of the release")
    parser.add_argument("root", help="hand-off folder, holding one folder a level")
    args = parser.parse_args()

    root = Path(args.root)
    folders = args.folder or RELEASE
    print(f"handoff_check: checking {', '.join(folders)} under {root}", flush=True)
    results = []
    for folder in folders:
        results += check_folder(root, folder, EXPECTED[folder])
    failed = 0
    for name, fault in results:
        if fault:
            failed += 1
            print(f"handoff_check: FAIL {name}: {fault}", flush=True)
        else:
            size = (root / name).stat().st_size
            print(f"handoff_check: PASS {name} ({size} bytes)", flush=True)
    print(f"handoff_check: {len(results)} files, {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
