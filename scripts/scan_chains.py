#!/usr/bin/env python3
# Scan chain table of a stitched netlist
import argparse
import csv
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_cells  # noqa: E402
import scan_shift_check as scan  # noqa: E402


def progress(message):
    print(f"scan_chains: {message}", flush=True)


def trace(design, tracer, scan_in, scan_out):
    """Flops of each chain from its input port, in shift order."""
    inputs = sorted((bit for bit in design.top_ports if bit.split("[")[0] == scan_in),
                    key=lambda bit: int(bit.split("[")[1][:-1]) if "[" in bit else 0)
    if not inputs:
        raise scan.CheckError(f"{design.top_module.name} has no port {scan_in}")
    chains = []
    for chain, bit in enumerate(inputs):
        net = design.find(design.top_ports[bit][0])
        flops = []
        inversions = 0
        last = bit
        while True:
            links, _ = tracer.next_links(net)
            if len(links) != 1:
                raise scan.CheckError(f"chain {chain}: {last} reaches {len(links)} scan inputs or outputs, not one")
            kind, item, parity = links[0]
            inversions += parity
            if kind == "port":
                if item.split("[")[0] != scan_out:
                    raise scan.CheckError(f"chain {chain}: ends at {item}")
                chains.append({"chain": chain, "in": bit, "out": item, "flops": flops,
                               "inverted": inversions % 2})
                break
            if any(index == item for index, _ in flops):
                raise scan.CheckError(f"chain {chain}: loops back to {tracer.name(item)}")
            flops.append((item, inversions % 2))
            last = tracer.name(item)
            net = tracer.pin_net(item, "QN")
            if net is None:
                raise scan.CheckError(f"chain {chain}: {last} has no QN connection")

            # Every scan flop of the kit drives its chain from QN
            inversions += 1
        progress(f"chain {chain}: {bit} to {chains[-1]['out']}, {len(flops)} flops")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains of a stitched netlist as a table")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, repeat for hardened levels")
    parser.add_argument("--out", required=True, help="CSV file")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise scan.CheckError(f"netlist {path} is missing")
        modules = scan.read_netlists(args.netlist)
        if args.top not in modules:
            raise scan.CheckError(f"no module {args.top} in the netlists")
        cell_ports = kit_cells.cell_ports(kit_cells.model_files())
        design = scan.flatten(modules, args.top, set())
        tracer = scan.Tracer(design, cell_ports, args.scan_out)
        chains = trace(design, tracer, args.scan_in, args.scan_out)
        scan_flops = sum(scan.role(cell) == "scan" for _, cell, _ in design.cells)
        chained = sum(len(chain["flops"]) for chain in chains)
        if chained != scan_flops:
            raise scan.CheckError(f"{chained} flops on chains, but the netlist holds {scan_flops} scan flops")
    except (scan.CheckError, kit_cells.KitError) as error:
        print(f"scan_chains: FAIL {error}", flush=True)
        return 1

    # Write one row a flop, in shift order from the chain's input
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as stream:
        stream.write(f"# Scan chains of {args.top}: {len(chains)} chains, {chained} flops\n")
        stream.write("# Position 1 is next to scan_in. Inverted is 1 where the flop holds the complement of the\n")
        stream.write("# bit shifted in, because every scan flop drives the chain from QN.\n")
        for chain in chains:
            clocks = sorted({tracer.clock_root(index) for index, _ in chain["flops"]})
            stream.write(f"# chain {chain['chain']}: {chain['in']} to {chain['out']}, {len(chain['flops'])} flops,"
                         f" clock {', '.join(clocks)}, output {'inverted' if chain['inverted'] else 'true'}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "length", "position", "flop", "inverted"])
        for chain in chains:
            for position, (index, inverted) in enumerate(chain["flops"], start=1):
                writer.writerow([chain["chain"], chain["in"], chain["out"], len(chain["flops"]), position,
                                 tracer.name(index), inverted])
    progress(f"{out}: {len(chains)} chains, {chained} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
