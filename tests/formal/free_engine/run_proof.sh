#!/usr/bin/env bash
# Free engine requester proof of fh_core

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${FREE_ENGINE_WORK:-$root/build/free_engine_proof}
limit=${FREE_ENGINE_TIMEOUT:-1800}
misses=0

fail() {
  echo "Free engine proof: $1"
  echo "Free engine proof: FAIL"
  exit 1
}

# Check the tools and sources
for tool in sby yosys yosys-smtbmc yices-smt2 yosys-abc python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in fh_core.sv fh_seq.sv fh_steer.sv fh_desc.sv fh_pbuf.sv fh_pbuf_cells.sv fh_pbuf_write.sv \
    fh_pbuf_read.sv fh_evt_out.sv fh_first_one.sv fh_sram_bank.sv fh_sram_window.sv; do
  [ -f "$root/rtl/top/$file" ] || fail "rtl/top/$file is missing"
done
[ -f "$root/rtl/common/fh_clock_gate.sv" ] || fail "rtl/common/fh_clock_gate.sv is missing"
for file in free_engine.sby free_engine_formal.sv macro_stubs.sv ungate.tcl request_table.py; do
  [ -f "$here/$file" ] || fail "$here/$file is missing"
done

# Every cut net must still exist, or the cut would silently free nothing
nets=$(grep -E '^cutpoint w:' "$here/free_engine.sby" | tr ' ' '\n' | grep -E '^w:' | sed 's/^w:u_core\.//')
[ -n "$nets" ] || fail "no cut nets found in free_engine.sby"
for net in $nets; do
  name=${net##*.}
  case $net in
    u_seq.*) source=$root/rtl/top/fh_seq.sv ;;
    u_pbuf.u_cells.*) source=$root/rtl/top/fh_pbuf_cells.sv ;;
    *) source=$root/rtl/top/fh_core.sv ;;
  esac
  grep -qE "logic( \[[^]]*\])*\s+$name[,;]" "$source" || fail "cut net $net is not declared in $(basename "$source")"
done

echo "Free engine proof: $(yosys -V), $(yices-smt2 --version | head -n 1), work in $work"
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work"/search "$work"/prove "$work"/search.log "$work"/prove.log

# Run one SBY task
run_task() {
  local task=$1
  local log=$work/$task.log
  echo "Free engine proof: $task, log in $log"
  started=$(date +%s)
  (cd "$here" && FH_ROOT=$root timeout "$limit" sby -f -d "$work/$task" free_engine.sby "$task") > "$log" 2>&1
  status=$?
  result=$(sed -nE 's/.*DONE \(([A-Z]+), rc=[0-9]+\).*/\1/p' "$log" | tail -n 1)
  [ $status -eq 124 ] && result=TIMEOUT
  [ -n "$result" ] || result=ERROR
  grep -E 'summary: +(successful|failed assertion)|summary: engine_0 .* returned|ungate: [0-9]+ registers' "$log" \
    | sed -E 's/^SBY +[0-9:]+ +\[[^]]*\] (summary: +)?//'
  echo "Free engine proof: $task ended $result after $(( $(date +%s) - started )) s"
}

# Search for a trace from reset in which all five requests are pending
run_task search
if [ "$result" = PASS ] && [ $status -eq 0 ]; then
  echo "Free engine proof: search PASS, no trace to depth $(sed -nE 's/^search: depth ([0-9]+)/\1/p' "$here/free_engine.sby")"
elif [ "$result" = FAIL ] && grep -q 'failed assertion free_engine_formal.not_all_five' "$work/search.log"; then
  trace=$work/search/engine_0/trace.vcd
  echo "Free engine proof: MISS, all five requests pending in a trace from reset ($trace)"
  echo "Free engine proof: lane_free and lane_taken are lanes 3 to 0, op_kind 1 header, 2 commit, 3 end, 4 release"
  python3 "$here/request_table.py" "$trace" || fail "cannot read $trace"
  misses=$((misses + 1))
else
  echo "Free engine proof: MISS, search ended $result (exit $status)"
  misses=$((misses + 1))
fi

# Prove the property by k-induction
# Only a closed induction counts. An induction that fails, a base case that
# fails, a time-out or an undecided run is a miss.
run_task prove
if [ "$result" = PASS ] && [ $status -eq 0 ] && grep -q 'successful proof by k-induction' "$work/prove.log"; then
  echo "Free engine proof: prove PASS"
else
  echo "Free engine proof: MISS, prove ended $result (exit $status)"
  misses=$((misses + 1))
fi

if [ $misses -ne 0 ]; then
  echo "Free engine proof: FAIL, $misses of 2 runs missed"
  exit 1
fi
echo "Free engine proof: PASS, no trace reaches all five requests and the property proves"
