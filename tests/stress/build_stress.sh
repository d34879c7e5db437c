#!/bin/bash
# Build the stress bench with Verilator
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
bench=${1:-stress}
work=${STRESS_WORK:-$root/build/stress}
models=${STRESS_MODELS:-$root/build/signoff/function/bench/models.sv}
[ -f "$models" ] || { echo "$bench: no SRAM models at $models, run make function first"; exit 1; }
[ -f "$root/tests/stress/fh_${bench}_tb.sv" ] || { echo "$bench: no tests/stress/fh_${bench}_tb.sv"; exit 1; }
mkdir -p "$work"
rtl=$(python3 -c "import json;print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"

# Compile the bench with the RTL and the bench's classes
echo "$bench: building in $work/obj_$bench"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj_$bench" --cc \
  --main --exe --prefix "V$bench" --top-module "fh_${bench}_tb" -o "$bench" --x-initial unique --x-assign unique \
  --output-groups 2 --output-split-cfuncs 1000 -j 2 \
  -Imodel -Itb -Irtl/common -Irtl/lane -Irtl/top -I. \
  "$models" $rtl model/fh_ref_model.sv tb/fh_tb_pkg.sv tb/fh_tb_if.sv tb/fh_tb_stim.sv tb/fh_tb_env.sv \
  tb/fh_tb_tests.sv "tests/stress/fh_${bench}_tb.sv"
make -s -C "$work/obj_$bench" -f "V$bench.mk" -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1
echo "$bench: built $work/obj_$bench/$bench"
