#!/bin/sh
# Simulator hook for the four-state reset check and the scan shift check
set -eu

if [ $# -ne 4 ]; then
  echo "sim_xcheck: expected WORK TOP SEED TIMEOUT, got $*" >&2
  exit 2
fi
work=$1
top=$2
seed=$3
limit=$4

# Turn the lists into an options file
options="$work/poppy.f"
: > "$options"
while read -r path; do
  [ -n "$path" ] && echo "$path" >> "$options"
done < "$work/sources.txt"
while read -r path; do
  [ -n "$path" ] && echo "-I $path" >> "$options"
done < "$work/includes.txt"
while read -r path; do
  [ -n "$path" ] && echo "-v $path" >> "$options"
done < "$work/libraries.txt"

# Simulate in four states with zero-delay cells
# Timing checks stay off, because with zero delays every clock edge would trip them and load X.
echo "sim_xcheck: poppy sim --top $top --seed $seed, limit $limit s"
status=0
timeout "$limit" poppy sim -f "$options" --top "$top" --seed "$seed" --timescale 1ps/1ps -nospecify \
  --threads 4 --build-threads 4 --cache "$work/poppy_cache" || status=$?
if [ "$status" -eq 124 ]; then
  echo "sim_xcheck: poppy did not finish within $limit s" >&2
fi
exit "$status"
