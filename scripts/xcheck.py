#!/usr/bin/env python3
# Four-state reset check runner
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HOOK = "tools/sim_xcheck.sh"
SENSOR_STUB = "rtl/thermal_droop_sensor.sv"
SENSOR_MODELS = ["tb/models/sensor_model_pkg.sv", "tb/models/thermal_droop_sensor_model.sv"]
BANK_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
LEVELS = {
    "fisher_dir": {
        "design": "design.json",
        "bench": "tb/xcheck/fisher_dir_xcheck_tb.sv",
        "models": BANK_MODELS + ["tb/models/fakeregfile_128x64.sv"] + SENSOR_MODELS,
    },
    "dir_bank": {
        "design": "designs/dir_bank.json",
        "bench": "tb/xcheck/dir_bank_xcheck_tb.sv",
        "models": BANK_MODELS,
    },
}


def fail(message):
    print(f"xcheck: FAIL {message}", flush=True)
    sys.exit(1)


def rtl_sources(level):
    """List the RTL from the level's design description, else from rtl/ with the packages first."""
    design = ROOT / LEVELS[level]["design"]
    if design.exists():
        try:
            description = json.loads(design.read_text())
        except json.JSONDecodeError as error:
            fail(f"{design.relative_to(ROOT)} does not parse: {error}")
        files = description.get("files") or []
        includes = description.get("inc") or []
        if not files:
            fail(f"{design.relative_to(ROOT)} lists no files")
        print(f"xcheck: RTL list from {design.relative_to(ROOT)} ({len(files)} files)", flush=True)
        return files, includes
    packages = sorted(path for path in (ROOT / "rtl").glob("*_pkg.sv"))
    packages.sort(key=lambda path: path.name != "fisher_pkg.sv")
    others = sorted(path for path in (ROOT / "rtl").glob("*.sv") if path not in packages)
    files = [str(path.relative_to(ROOT)) for path in packages + others]
    if not files:
        fail("no RTL under rtl/")
    print(f"xcheck: no {LEVELS[level]['design']} yet, RTL list from rtl/ ({len(files)} files)", flush=True)
    return files, []


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of a Fisher-DIR level")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate-level netlist to simulate in place of the RTL (repeat for the bank's)")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the source FILE")
    parser.add_argument("--out", help="work folder (default build/xcheck/LEVEL or LEVEL_gates)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of the simulation in seconds")
    args = parser.parse_args()

    level = args.level
    args.netlist = [str(Path(path).absolute()) for path in args.netlist]
    gates = bool(args.netlist)
    default_work = ROOT / "build" / "xcheck" / (level + ("_gates" if gates else ""))
    work = Path(args.out).absolute() if args.out else default_work
    work.mkdir(parents=True, exist_ok=True)

    # Collect the design sources
    if gates:
        sources = list(args.netlist)
        includes = []
        print(f"xcheck: {level} from {len(sources)} netlist files", flush=True)
    else:
        sources, includes = rtl_sources(level)
    models = LEVELS[level]["models"]
    if SENSOR_STUB in sources:
        sources.remove(SENSOR_STUB)
        print(f"xcheck: {SENSOR_STUB} replaced by the sensor model", flush=True)
    sources = sources + [model for model in models if model not in sources]

    # Apply replacements
    for item in args.replace:
        original, _, other = item.partition("=")
        if original not in sources or not other:
            fail(f"--replace {item}: {original} is not among the sources")
        sources[sources.index(original)] = other
        print(f"xcheck: {original} replaced by {other}", flush=True)

    # Check that every file is there
    sources.append(LEVELS[level]["bench"])
    for path in sources:
        if not (ROOT / path).is_file():
            fail(f"missing source {path}")
    for path in includes:
        if not (ROOT / path).is_dir():
            fail(f"missing include folder {path}")

    # Find the kit's cell models, and wrap the cells of a netlist
    try:
        libraries = [str(path) for path in kit_cells.model_files()]
        if gates:
            copies, used, missing = kit_cells.timed_netlists(
                [ROOT / path for path in args.netlist], work, kit_cells.cell_ports(libraries))
            if missing:
                fail(f"no kit model for {', '.join(sorted(missing)[:5])}")
            sources = copies + [path for path in sources if path not in args.netlist]
            print(f"xcheck: {len(used)} kit cell types in the netlist, flops given a 1 ps output delay", flush=True)
    except kit_cells.KitError as error:
        fail(str(error))

    # Write the lists for the simulator hook
    (work / "sources.txt").write_text("".join(f"{path}\n" for path in sources))
    (work / "libraries.txt").write_text("".join(f"{path}\n" for path in libraries))
    (work / "includes.txt").write_text("".join(f"{path}\n" for path in includes))

    # Run the bench
    top = Path(LEVELS[level]["bench"]).stem
    log_path = work / "xcheck.log"
    command = ["sh", HOOK, str(work), top, str(args.seed), str(args.timeout)]
    print(f"xcheck: running {top} ({' '.join(command)})", flush=True)
    started = time.time()
    verdict = None
    unshown = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if line.startswith(("xcheck:", "XCHECK", "sim_xcheck:")):
                print(line, end="", flush=True)
            else:
                unshown.append(line)
            if line.startswith(f"XCHECK PASS {level}") or line.startswith(f"XCHECK FAIL {level}"):
                verdict = line.split()[1]
        status = process.wait()
    seconds = time.time() - started
    if status != 0:
        print("".join(unshown[-15:]), end="", flush=True)

    # Judge the run
    if status != 0:
        fail(f"{level}: the simulation ended with status {status} after {seconds:.0f} s (see {log_path})")
    if verdict != "PASS":
        fail(f"{level}: the bench printed no pass line (see {log_path})")
    print(f"xcheck: PASS {level} {'netlist' if gates else 'RTL'} in {seconds:.0f} s (log {log_path})", flush=True)


if __name__ == "__main__":
    main()
