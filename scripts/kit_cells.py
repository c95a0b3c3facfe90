# ASAP7 cell models for gate-level simulation
import os
import re
from pathlib import Path

MODEL_PATTERNS = ["asap7sc7p5t_*_RVT_*.v", "empty.v"]
FLAVOUR_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")


class KitError(Exception):
    pass


def model_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise KitError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = []
    for pattern in MODEL_PATTERNS:
        files.extend(sorted(folder.glob(pattern)))
    if len(files) < 2:
        raise KitError(f"no ASAP7 cell models in {folder}")
    return files


def cell_ports(files):
    """Map each cell model to its ports, in order, with their directions."""
    cells = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;", re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    for path in files:
        text = Path(path).read_text(errors="replace")
        for match in header.finditer(text):
            name = match.group(1)
            end = text.find("endmodule", match.end())
            body = text[match.end():end if end >= 0 else len(text)]
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for item in declaration.finditer(body):
                for port in item.group(2).split(","):
                    directions[port.strip()] = item.group(1)
            cells[name] = [(port, directions.get(port, "input")) for port in order]
    return cells


def base_cell(name):
    """Give the RVT twin of an LVT or SLVT cell name, or the name itself."""
    match = FLAVOUR_SUFFIX.match(name)
    if match and match.group(2) != "R":
        return match.group(1) + "R"
    return name


def is_flop(name):
    base = base_cell(name)
    return base.startswith("DFF") or base.startswith("SDF")


def wrapper(name, twin, ports, delayed):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    outputs = [port for port, direction in ports if direction == "output"]
    if delayed:
        lines.append(f"  wire {', '.join(port + '_now' for port in outputs)};")
    connections = ", ".join(f".{port}({port}_now)" if delayed and port in outputs else f".{port}({port})"
                            for port, _ in ports)
    lines.append(f"  {twin} rvt ({connections});")
    if delayed:
        for port in outputs:
            lines.append(f"  assign #1 {port} = {port}_now;")
    lines.append("endmodule")
    lines.append("")
    return lines


def timed_netlists(paths, work, cells):
    """Copy netlists for simulation, with a wrapper for each LVT, SLVT and flop cell.

    The kit ships Verilog models for RVT only, and the three flavours share
    their function and pins, so LVT and SLVT cells wrap their RVT twin. Every
    flop is renamed to a wrapper that delays its output by 1 ps. With
    zero-delay cells a macro or flop clocked through more buffers than its
    source flop would otherwise take the data of the next cycle.
    """
    used = set()
    texts = []
    for path in paths:
        text = Path(path).read_text(errors="replace")
        texts.append((path, text))
        used |= cells_in(text)
    lines = ["// Cell wrappers for gate-level simulation, written by scripts/kit_cells.py", "`timescale 1ps/1ps", ""]
    missing = []
    renamed = {}
    for name in sorted(used):
        twin = base_cell(name)
        if twin not in cells:
            missing.append(name)
            continue
        if is_flop(name):
            renamed[name] = name + "_delayed"
            lines += wrapper(renamed[name], twin, cells[twin], True)
        elif twin != name:
            lines += wrapper(name, twin, cells[twin], False)
    copies = []
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, renamed)) + r")\b") if renamed else None
    for index, (path, text) in enumerate(texts):
        if pattern:
            text = pattern.sub(lambda match: renamed[match.group(1)], text)
        copy = Path(work) / f"netlist{index}_{Path(path).name}"
        copy.write_text(text)
        copies.append(str(copy))
    wrappers = Path(work) / "cell_wrappers.v"
    wrappers.write_text("\n".join(lines))
    return [str(wrappers)] + copies, used, missing


def cells_in(text):
    """Find the kit cell names that a netlist instantiates."""
    return set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", text))
