#!/usr/bin/env bash
# Four-state reset check of fh_top in Icarus Verilog

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_WORK:-$root/build/xcheck}
omit=none

# Leave one reset out on request (core, apb, rx0 to rx3), to see the check fail
if [ "${1:-}" = "--omit-reset" ]; then
  omit=${2:?missing reset name}
fi

icg_model=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "xcheck: $1"
  echo "XCHECK FAIL"
  exit 1
}

# Collect the sources
[ -f "$icg_model" ] || fail "ASAP7 clock gate model not found at $icg_model"
shopt -s nullglob
rtl=("$root"/rtl/common/*.sv "$root"/rtl/lane/*.sv "$root"/rtl/top/*.sv)
sram=("$root"/model/sram/*.v "$root"/model/sram/*.sv)
shopt -u nullglob
[ -f "$root/rtl/top/fh_core.sv" ] || fail "rtl/top/fh_core.sv is missing"
[ -f "$root/rtl/lane/fh_lane.sv" ] || fail "rtl/lane/fh_lane.sv is missing"
[ ${#sram[@]} -gt 0 ] || fail "no SRAM models in model/sram"
echo "xcheck: ${#rtl[@]} RTL files, ${#sram[@]} SRAM models, clock gate from the ASAP7 cell models"

# Compile, the bench first so that its time scale applies to the RTL
mkdir -p "$work"
echo "xcheck: compiling with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -s fh_xcheck_tb -o "$work/xcheck.vvp" \
    "$root/tests/xcheck/fh_xcheck_tb.sv" "${rtl[@]}" "${sram[@]}" "$icg_model" \
    > "$work/compile.log" 2>&1; then
  grep -E "error" "$work/compile.log" | head -n 40
  fail "compilation failed, see $work/compile.log"
fi

# Run, leaving one reset out if asked
echo "xcheck: running, reset left out: $omit"
vvp -n "$work/xcheck.vvp" "+omit_reset=$omit" > "$work/run.log" 2>&1
cat "$work/run.log"

result=$(grep -E '^XCHECK (PASS|FAIL)$' "$work/run.log" | tail -n 1)
if [ "$result" = "XCHECK PASS" ]; then
  exit 0
fi
[ -n "$result" ] || echo "XCHECK FAIL"
exit 1
