#!/bin/bash
# Run the stress bench over seeds, timeouts and stall profiles, then analyse every log
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${STRESS_WORK:-$root/build/stress}
seeds=${STRESS_SEEDS:-"1 2 3"}
packets=${STRESS_PACKETS:-600}
timeouts=${STRESS_TIMEOUTS:-1500}
stalls=${STRESS_STALLS:-"200:2000"}
strict=${STRESS_STRICT:-0}
mkdir -p "$work/logs"
cd "$root"
logs=()
failed=0
for seed in $seeds; do
  for timeout in $timeouts; do
    for stall in $stalls; do
      minimum=${stall%%:*}
      span=${stall##*:}
      log="$work/logs/seed${seed}_t${timeout}_s${minimum}-${span}_strict${strict}.log"
      "$work/obj_stress/stress" +seed="$seed" +packets="$packets" +timeout="$timeout" +stall_min="$minimum" \
        +stall_span="$span" +strict="$strict" > "$log" 2>&1
      echo "stress: seed $seed timeout $timeout stalls $minimum+$span strict $strict: $(grep -m1 '^BENCH' "$log" | cut -c1-60)"
      logs+=("$log")

      # Check that the run ended and, without strict checks, passed
      if ! grep -q ' stalled cycles$' "$log"; then
        echo "stress: $log did not reach its end"
        failed=1
      elif [ "$strict" = 0 ] && ! grep -q '^BENCH PASS' "$log"; then
        echo "stress: $log did not pass"
        failed=1
      fi
    done
  done
done
python3 tests/stress/analyse_stress.py --examples "${logs[@]}" || failed=1
exit $failed
