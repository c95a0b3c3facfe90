#!/bin/sh
# Build and check one model configuration
# run.sh NAME MODEL EXPECT BUILD_DIR [CONSTANT=VALUE ...] [-drop TAG ...] [-nocover]

set -u

name=$1
model=$2
expect=$3
build=$4
shift 4

: "${RUMUR:=rumur}"
: "${CC:=cc}"
: "${THREADS:=4}"
: "${TIME_LIMIT:=300}"

fail() {
  echo "$name: FAIL: $*"
  exit 1
}

command -v "$RUMUR" > /dev/null || fail "$RUMUR not found (apt-get install rumur)"
command -v timeout > /dev/null || fail "timeout not found"
[ -f "$model" ] || fail "no model $model"
mkdir -p "$build" || fail "cannot create $build"

source_file=$build/$name.m
checker=$build/$name
log=$build/$name.log
cp "$model" "$source_file" || fail "cannot copy $model"

# Set the constants of this configuration
while [ $# -gt 0 ]; do
  case $1 in
    -nocover)
      sed -i '/^ *cover /d' "$source_file"
      ;;
    -drop)
      shift
      sed -i "/cover .*-- $1\$/d" "$source_file"
      ;;
    *=*)
      constant=${1%%=*}
      value=${1#*=}
      grep -q "^  $constant: " "$source_file" || fail "no constant $constant in $model"
      sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
      ;;
    *)
      fail "unknown setting $1"
      ;;
  esac
  shift
done

echo "$name: generating the checker"
"$RUMUR" --threads "$THREADS" --deadlock-detection stuck --colour off \
  --output "$checker.c" "$source_file" > "$build/$name.rumur.log" 2>&1 \
  || fail "rumur rejected $source_file (see $build/$name.rumur.log)"

echo "$name: compiling"
"$CC" -O2 -mcx16 -o "$checker" "$checker.c" -lpthread > "$build/$name.cc.log" 2>&1 \
  || fail "compiler error (see $build/$name.cc.log)"

echo "$name: checking, limit $TIME_LIMIT s"
start=$(date +%s)
timeout "$TIME_LIMIT" "$checker" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ $status -eq 124 ] && fail "time-out after $seconds s (see $log)"
[ -n "$states" ] || fail "no state count in $log (status $status)"

# Pass on no error, or on the expected error text
if [ "$expect" = pass ]; then
  [ $status -eq 0 ] || fail "errors found, status $status, $states states, $seconds s (see $log)"
  grep -q "No error found" "$log" || fail "no pass line in $log"
  echo "$name: PASS, $states states, $seconds s"
else
  [ $status -ne 0 ] || fail "expected \"$expect\" but the check passed, $states states"
  grep -q -- "$expect" "$log" || fail "expected \"$expect\", got: $(grep -A 2 'error trace for' "$log" | tail -n 1)"
  echo "$name: PASS, found \"$expect\" after $states states, $seconds s"
fi
