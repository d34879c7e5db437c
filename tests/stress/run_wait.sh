#!/bin/bash
# Free engine load and header wait at line rate, over directed and random runs
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${STRESS_WORK:-$root/build/stress}
bench=$work/obj_wait/wait
logs=$work/wait_logs
# WAIT_LOGS names a folder of earlier logs to check again without running
checks_only=${WAIT_LOGS:+1}
logs=${WAIT_LOGS:-$logs}
if [ -z "$checks_only" ]; then
  [ -x "$bench" ] || { echo "wait: no bench at $bench"; exit 1; }
  rm -rf "$logs"
  mkdir -p "$logs"
fi
cd "$root"

# Run one case and check its results
# A run fails on a model error, a wait over 60 cycles, a frame lost at a
# lane, or a missing result line.
failed=0
run() {
  local name=$1
  shift
  "$bench" "$@" > "$logs/$name.log" 2>&1
  echo "wait: $name: $(grep -h 'RESULT pending: maximum\|RESULT wait: [0-9]' "$logs/$name.log" | sed 's/RESULT //' | tr '\n' ' ')"
}
check() {
  local log=$1
  local name
  name=$(basename "$log" .log)
  grep -q '^wait: model errors 0$' "$log" || { echo "wait: $name: model errors or no model line"; return 1; }
  grep -q 'BENCH FAIL' "$log" && { echo "wait: $name: $(grep -m1 'BENCH FAIL' "$log")"; return 1; }
  local over
  over=$(sed -nE 's/^RESULT wait: worst [0-9]+ cycles capture to decision, [0-9]+ waits over 58, ([0-9]+) over 60$/\1/p' "$log")
  [ -n "$over" ] || { echo "wait: $name: no wait result"; return 1; }
  [ "$over" = 0 ] || { echo "wait: $name: $over waits over 60 cycles"; return 1; }
  local lost
  lost=$(sed -nE 's/^RESULT loss: ([0-9]+) frames dropped or closed early.*/\1/p' "$log")
  [ -n "$lost" ] || { echo "wait: $name: no loss result"; return 1; }
  [ "$lost" = 0 ] || { echo "wait: $name: $lost frames lost at the lanes"; return 1; }
  grep -q '^RESULT pending: maximum' "$log" || { echo "wait: $name: no pending result"; return 1; }
  return 0
}

# Directed trials and the generator at line rate, two runs at a time
if [ -z "$checks_only" ]; then
for seed in 11 12 13 14; do run d_a_s$seed +seed=$seed +trials=300; done &
for seed in 21 22 23 24; do
  run d_b_s$seed +seed=$seed +trials=300 +spread=10 +standby_spread=40 +park_delay=8 +follow_gap=3
done &
wait
for seed in 31 32 33 34; do run d_c_s$seed +seed=$seed +trials=300 +spread=2 +standby_spread=12 +park_delay=14; done &
for seed in 1 2 3 4; do run r_a_s$seed +mode=random +seed=$seed +packets=3000; done &
wait
for seed in 5 6 7 8; do
  run r_b_s$seed +mode=random +seed=$seed +packets=3000 +skew=3 +reorder_pm=300 +bad_pm=250 +long_pm=600 +channels=8
done &
for seed in 41 42 43 44; do run d_d_s$seed +seed=$seed +trials=300 +long_bad +spread=6 +standby_spread=200; done &
wait
fi

# Check every run and sum the pending counts
for log in "$logs"/*.log; do
  check "$log" || failed=1
done
[ "$(ls "$logs"/*.log | wc -l)" = 24 ] || { echo "wait: $(ls "$logs"/*.log | wc -l) of 24 logs"; failed=1; }
python3 - "$logs" <<'PY'
import glob, re, sys
counts = [0] * 6
worst = 0
for path in glob.glob(sys.argv[1] + "/*.log"):
    text = open(path).read()
    match = re.search(r"RESULT pending: cycles with 0 to 5 requests: ([\d ]+)", text)
    if match:
        counts = [a + int(b) for a, b in zip(counts, match.group(1).split())]
    match = re.search(r"RESULT wait: \d+ headers, worst (\d+) cycles", text)
    if match:
        worst = max(worst, int(match.group(1)))
print("wait: cycles with 0 to 5 free requests pending:", " ".join(str(c) for c in counts))
print(f"wait: worst header wait {worst} cycles from offer to decision")
PY
if [ $failed != 0 ]; then
  echo "wait: FAIL"
  exit 1
fi
echo "wait: PASS, no wait over 60 cycles and no frame lost"
