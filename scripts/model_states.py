"""Summary of the reference model's state counts over recall runs"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--ways", required=True)
parser.add_argument("results")
args = parser.parse_args()

# Read one line per run: period, seed, exit status, verdict, count
counts = {}
failed = []
for line in open(args.results):
    fields = line.split()
    if len(fields) != 6 or fields[2] != "0" or fields[3:5] != ["BENCH", "PASS"] or not fields[5].isdigit():
        failed.append(line.strip())
        continue
    counts.setdefault(fields[0], []).append(int(fields[5]))

# Print each period's spread
for period, values in sorted(counts.items()):
    values.sort()
    median = values[(len(values) - 1) // 2]
    print(f"model-states: {args.ways} ways, {period} ns: {len(values)} runs, fewest {values[0]}, "
          f"median {median}, most {values[-1]} states of one set")
for line in failed:
    print(f"model-states: run failed or printed no count: {line}")
if failed or not counts:
    sys.exit(1)
