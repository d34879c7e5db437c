#!/usr/bin/env bash
# Flat timing judgement self-test
set -u

work=${1:-build/flat_judge_selftest}
judge="python3 scripts/flat_judge.py"
rm -rf "$work"
mkdir -p "$work"
failures=0

# expect NAME CODE SUMMARY: run the judge on one summary and compare its exit code
expect() {
  local name=$1 code=$2 summary=$3 rc
  printf '%s' "$summary" > "$work/$name.txt"
  printf 'other_row  kept\nflat_timing  old figure\n' > "$work/$name.pending"
  $judge "$work/$name.txt" "$work/$name.pending" "func shift" "slow fast" "self-test" > "$work/$name.log" 2>&1
  rc=$?
  if [ "$rc" = "$code" ]; then
    echo "flat judge self-test: $name exit $rc as expected"
  else
    echo "flat judge self-test: FAIL $name exit $rc, expected $code"; cat "$work/$name.log"
    failures=$((failures + 1))
  fi
}

met() {
  echo "$1  $2 setup WNS     35.1 ps TNS     0.000 ns  hold WNS      7.9 ps TNS     0.000 ns  crossing WNS (ps) setup-into 35.1 hold-into 23.3 setup-out_of 198.5 hold-out_of 3.2"
}

good="$(met func slow)
$(met func fast)
$(met shift slow)
$(met shift fast)
"
bad="${good/func  slow setup WNS     35.1 ps TNS     0.000 ns/func  slow setup WNS   -189.2 ps TNS    -2.671 ns}"

# Every case, with the pending rows each must leave
expect met 0 "$good"
grep -q '^flat_timing' "$work/met.pending" && { echo "flat judge self-test: FAIL met kept the row"; failures=$((failures + 1)); }
grep -q '^other_row' "$work/met.pending" || { echo "flat judge self-test: FAIL met dropped another row"; failures=$((failures + 1)); }
expect missed 2 "$bad"
grep -q '^flat_timing  func setup -189.2 ps at SS' "$work/missed.pending" \
  || { echo "flat judge self-test: FAIL missed wrote no row"; failures=$((failures + 1)); }
expect missing_corner 1 "$(met func slow)
"
expect unparsed 1 "${good}func slow setup WNS garbled
"
expect empty 1 ""
rm -f "$work/absent.txt"
$judge "$work/absent.txt" "$work/absent.pending" "func" "slow" "self-test" > "$work/absent.log" 2>&1
[ $? = 1 ] && echo "flat judge self-test: absent exit 1 as expected" \
  || { echo "flat judge self-test: FAIL absent summary"; failures=$((failures + 1)); }

if [ $failures -gt 0 ]; then
  echo "flat judge self-test: FAIL, $failures cases"
  exit 1
fi
echo "flat judge self-test: PASS"
