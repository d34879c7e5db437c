#!/usr/bin/env bash
# Flat timing and clock target self-test

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${FLAT_SELFTEST_WORK:?}
extracted_spef=${FLAT_LANE_EXTRACTED_SPEF:?}
python=${PYTHON_EXE:-python3}
limit=${FLAT_TIMEOUT:-3600}
mkdir -p "$work"
misses=0

# Run one script with some inputs replaced
run() {
  local name=$1 script=$2
  shift 2
  mkdir -p "$work/$name"
  echo "Flat self-test: running $name"
  env "$@" SIGNOFF_MODE=func FLAT_CORNER=slow FLAT_REPORT_DIR="$work/$name" \
    FLAT_PENDING="$work/$name/pending" FLAT_SOURCE="self-test $name" \
    timeout "$limit" sta -no_init -no_splash -exit "$root/scripts/$script" > "$work/$name/run.log" 2>&1
}

# Expect a failing run whose log names the cause
expect_failure() {
  local name=$1 status=$2 cause=$3
  if [ "$status" -eq 0 ]; then
    echo "Flat self-test: MISS $name passed"
    misses=$((misses + 1))
  elif ! grep -q -- "$cause" "$work/$name/run.log"; then
    echo "Flat self-test: MISS $name failed without '$cause' (see $work/$name/run.log)"
    misses=$((misses + 1))
  else
    echo "Flat self-test: $name failed as it must: $(grep -m1 -- "$cause" "$work/$name/run.log")"
  fi
}

# Read the spread of a region from a clock target report
region_spread() {
  awk -v key="clock_skew_region_$2" '$1 == key { print $2 }' "$work/$1/clock_targets.txt"
}

# Spoil the inputs
"$python" "$here/bad_inputs.py" strip-lane-spef "$FLAT_TOP_SPEF" "$work/no_lane2.spef" u_lane2 || exit 1
"$python" "$here/bad_inputs.py" strip-port-nets "$FLAT_LANE_SPEF" "$work/no_ports.spef" || exit 1
"$python" "$here/bad_inputs.py" unlink-lane "$FLAT_TOP_VERILOG" "$work/unlinked.v" u_lane3 || exit 1
"$python" "$here/bad_inputs.py" delay-region-clock "$FLAT_TOP_VERILOG" "$work/slow_seq.v" \
  "$FLAT_TOP_SPEF" "$work/slow_seq.spef" seq || exit 1

# Fail flat timing on a lane without parasitics, on a lane SPEF without its
# port nets and on a lane without a module
run no_lane2_spef flat_timing.tcl FLAT_TOP_SPEF="$work/no_lane2.spef"
expect_failure no_lane2_spef $? "without parasitics\|on part of their net\|lack parasitics on one side"
run no_lane_ports flat_timing.tcl FLAT_LANE_SPEF="$work/no_ports.spef"
expect_failure no_lane_ports $? "lane boundary nets lack parasitics on one side"
run unlinked_lane flat_timing.tcl FLAT_TOP_VERILOG="$work/unlinked.v"
expect_failure unlinked_lane $? "fh_lane_missing"

# Fail flat timing on the lane SPEF as extracted
# read_spef -path drops the coupling capacitors on its port nodes, so the
# boundary nets come out lighter than their D_NETs.
run extracted_lane_spef flat_timing.tcl FLAT_LANE_SPEF="$extracted_spef"
expect_failure extracted_lane_spef $? "lane boundary nets differ from their D_NETs"

# Fail the clock targets on a missing SPEF
run missing_spef clock_targets.tcl FLAT_LANE_SPEF="$work/missing.spef"
expect_failure missing_spef $? "cannot read"

# Fail the region spread on a chain of delay cells in the sequencer's tree
# The unchanged inputs run first, so that the spread must grow from their own
# figure and the pending row must name the region.
printf 'other_row  kept by the clock targets\n' > "$work/pending_start"
mkdir -p "$work/base" "$work/slow_seq"
cp "$work/pending_start" "$work/base/pending"
cp "$work/pending_start" "$work/slow_seq/pending"
run base clock_targets.tcl
base_status=$?
run slow_seq clock_targets.tcl FLAT_TOP_VERILOG="$work/slow_seq.v" FLAT_TOP_SPEF="$work/slow_seq.spef"
expect_failure slow_seq $? "clock_skew_region_seq .*MISSED"
if ! grep -q '^Flat setup: [0-9]* lane boundary nets, each annotated on both sides' "$work/base/run.log"; then
  echo "Flat self-test: MISS the unchanged inputs did not pass the boundary net check (see $work/base/run.log)"
  misses=$((misses + 1))
else
  echo "Flat self-test: unchanged inputs pass with $(grep -m1 '^Flat setup: [0-9]* lane boundary nets' "$work/base/run.log" | sed 's/^Flat setup: //')"
fi
base=$(region_spread base seq)
slow=$(region_spread slow_seq seq)
echo "Flat self-test: seq region spread ${base:-none} ps unchanged, ${slow:-none} ps with the delay chain (base run exit $base_status)"
if [ -z "$base" ] || [ -z "$slow" ] || ! awk -v a="$base" -v b="$slow" 'BEGIN { exit !(b > a && b > 80) }'; then
  echo "Flat self-test: MISS the delay chain did not widen the seq region past 80 ps"
  misses=$((misses + 1))
fi
if ! grep -q '^clock_skew_region_seq ' "$work/slow_seq/pending" || ! grep -q '^other_row ' "$work/slow_seq/pending"; then
  echo "Flat self-test: MISS the pending copy lacks the seq row or lost the other row"
  misses=$((misses + 1))
fi

if [ "$misses" -gt 0 ]; then
  echo "Flat self-test: FAIL $misses misses"
  exit 1
fi
echo "Flat self-test: PASS"
