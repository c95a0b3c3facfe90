#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with the nets of two pins of one
instance swapped.

This makes a bad input for the equivalence check of a level: the copy must
be reported as not equivalent. Both pins must be single connections of the
named instance; the script fails if either is missing or is a bus.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pins", nargs=2, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(r"^\s*\S+\s+" + re.escape(args.instance) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"netlist_swap_pins: instance {args.instance} not found")
    end = text.find(");", start.end())
    if end < 0:
        sys.exit(f"netlist_swap_pins: instance {args.instance} has no end")
    body = text[start.end():end]
    nets = {}
    for pin in args.pins:
        found = re.findall(r"\." + re.escape(pin) + r"\(([^(){},]+)\)", body)
        if len(found) != 1:
            sys.exit(f"netlist_swap_pins: pin {pin} of {args.instance} is missing or not a single net")
        nets[pin] = found[0]
    first, second = args.pins
    swapped = re.sub(r"\." + re.escape(first) + r"\([^()]*\)", f".{first}(@SECOND@)", body)
    swapped = re.sub(r"\." + re.escape(second) + r"\([^()]*\)", f".{second}({nets[first]})", swapped)
    swapped = swapped.replace("@SECOND@", nets[second])
    if swapped == body or nets[first] == nets[second]:
        sys.exit("netlist_swap_pins: the swap changed nothing")
    with open(args.out, "w") as out:
        out.write(text[:start.end()] + swapped + text[end:])
    print(f"netlist_swap_pins: {args.instance}.{first} now on {nets[second]}, "
          f".{second} on {nets[first]}")


if __name__ == "__main__":
    main()
