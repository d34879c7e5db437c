#!/usr/bin/env bash
# Lane cases on fh_lane in Icarus Verilog

set -u
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${LANE_CASES_RTL:-$root/rtl}
work=${LANE_CASES_WORK:-$root/build/lane_cases}
case_timeout=${LANE_CASES_TIMEOUT:-400}
read -r -a cases <<< "${LANE_CASES:-match_race rx_reset_boundary header_wait counter_reset header_order}"
seed_arg=()
if [ -n "${LANE_CASES_SEED:-}" ]; then
  seed_arg=("+seed=$LANE_CASES_SEED")
fi

fail() {
  echo "lane cases: $1"
  echo "LANE CASES FAIL"
  exit 1
}

# Collect the sources, with the ASAP7 clock gate model only if the lane uses a gate
[ -f "$rtl/lane/fh_lane.sv" ] || fail "no fh_lane.sv in $rtl/lane"
shopt -s nullglob
sources=("$rtl"/common/*.sv "$rtl"/lane/*.sv)
shopt -u nullglob
if grep -q "fh_clock_gate" "$rtl"/lane/*.sv; then
  icg_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -f "$icg_model" ] || fail "ASAP7 clock gate model not found at $icg_model"
  sources+=("$icg_model")
fi
echo "lane cases: ${#sources[@]} source files from $rtl"

# Compile the bench first, so that its time scale applies to the RTL
mkdir -p "$work"
echo "lane cases: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -DFH_LANE_CASES_INSIDE -s fh_lane_cases_tb -o "$work/lane_cases.vvp" \
    "$root/tests/lane/fh_lane_cases_tb.sv" "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -E "error" "$work/compile.log" | head -n 40
  fail "compilation failed, see $work/compile.log"
fi

# Run each case with its own time limit
failed=()
for name in "${cases[@]}"; do
  echo "lane cases: running $name, log in $work/$name.log"
  start=$SECONDS
  timeout "$case_timeout" vvp -n "$work/lane_cases.vvp" "+case=$name" "${seed_arg[@]}" 2>&1 | tee "$work/$name.log"
  status=$?
  result=$(grep -E "^LANE CASE $name (PASS|FAIL)" "$work/$name.log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "lane cases: $name timed out after $case_timeout s"
    failed+=("$name")
  elif [ -z "$result" ]; then
    echo "lane cases: $name ended without a result (exit status $status)"
    failed+=("$name")
  elif [[ "$result" != "LANE CASE $name PASS"* ]] || [ "$status" -ne 0 ]; then
    failed+=("$name")
  fi
  echo "lane cases: $name took $((SECONDS - start)) s"
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "LANE CASES PASS"
  exit 0
fi
echo "lane cases: failed ${failed[*]}"
echo "LANE CASES FAIL"
exit 1
