#!/usr/bin/env bash
# Hand-off view check self-test

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${VIEWS_SELFTEST_WORK:?}
python=${PYTHON_EXE:-python3}
lane_dir=${VIEWS_LANE_BLOCK_DIR:?}
top_dir=${VIEWS_TOP_BLOCK_DIR:?}
rm -rf "$work"
mkdir -p "$work"
misses=0

# Expect a failing check whose log names the cause
expect_failure() {
  local name=$1 cause=$2
  shift 2
  echo "Views self-test: running $name"
  if env VIEWS_CHECK_WORK="$work/$name" "$@" > "$work/$name.log" 2>&1; then
    echo "Views self-test: MISS $name passed"
    misses=$((misses + 1))
  elif ! grep -rq -- "$cause" "$work/$name.log" "$work/$name"; then
    echo "Views self-test: MISS $name failed without '$cause' (see $work/$name.log)"
    misses=$((misses + 1))
  else
    echo "Views self-test: $name failed as it must: $(grep -rh -m1 -- "$cause" "$work/$name.log" "$work/$name" | head -1)"
  fi
}

# Damage copies of the lane's views and the top's layout
"$python" "$here/damage.py" lef-drop-pin "$lane_dir/fh_lane.lef" "$work/fh_lane.lef" "hdr_valid" || exit 1
"$python" "$here/damage.py" verilog-drop-instance "$lane_dir/fh_lane.v" "$work/fh_lane.v" || exit 1
"$python" "$here/damage.py" lib-shift-check "$lane_dir/fh_lane_slow_func.lib" "$work/fh_lane_slow_func.lib" setup_rising 20 || exit 1
"$python" "$here/damage.py" lib-shift-check "$lane_dir/fh_lane_slow_func_early.lib" "$work/fh_lane_slow_func_early.lib" \
  hold_rising 20 || exit 1
"$python" "$here/damage.py" gds-clear-cell "$top_dir/fh_top.gds" "$work/fh_top.gds" fh_lane || exit 1

# An abstract without one pin
expect_failure lef "missing from the abstract" \
  VIEWS_BLOCK_DIR="$lane_dir" VIEWS_ODB="${VIEWS_LANE_ODB:?}" VIEWS_LEF="$work/fh_lane.lef" \
  "$here/run_checks.sh" fh_lane lef

# A netlist without one instance
expect_failure netlist "instances in the netlist" \
  VIEWS_BLOCK_DIR="$lane_dir" VIEWS_ODB="$VIEWS_LANE_ODB" VIEWS_NETLISTS="$work/fh_lane.v" \
  "$here/run_checks.sh" fh_lane netlist

# A late model whose setup checks are 20 ps too long
expect_failure liberty "off by more than" \
  VIEWS_BLOCK_DIR="$lane_dir" VIEWS_ODB="$VIEWS_LANE_ODB" VIEWS_MODEL="$work/fh_lane_slow_func.lib" \
  VIEWS_CORNERS=slow VIEWS_MODES=func "$here/run_checks.sh" fh_lane liberty

# An early model whose hold checks are 20 ps too long
expect_failure liberty_early "off by more than" \
  VIEWS_BLOCK_DIR="$lane_dir" VIEWS_ODB="$VIEWS_LANE_ODB" VIEWS_EARLY_MODEL="$work/fh_lane_slow_func_early.lib" \
  VIEWS_CORNERS=slow VIEWS_MODES=func "$here/run_checks.sh" fh_lane liberty

# A top layout whose lanes are empty
expect_failure gds "holds no shapes" \
  VIEWS_BLOCK_DIR="$top_dir" VIEWS_ODB=unused VIEWS_GDS="$work/fh_top.gds" VIEWS_GDS_CELLS="fh_lane=4" \
  "$here/run_checks.sh" fh_top gds

if (( misses > 0 )); then
  echo "Views self-test: FAIL, $misses checks passed a damaged view"
  exit 1
fi
echo "Views self-test: PASS, every check failed on its damaged view"
