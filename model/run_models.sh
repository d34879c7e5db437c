#!/usr/bin/env bash
# Sequencer model checks
#
# Usage: model/run_models.sh [--broken SWITCH] [MODEL ...]
# With no MODEL, both models run, each followed by its broken-rule switches,
# which must fail with the message written beside the switch.
# With --broken SWITCH, only that variant runs and its trace is kept.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/model
threads=4
limit=300
only_switch=""
models=()

while [ $# -gt 0 ]; do
  case $1 in
    --broken)
      only_switch=$2
      shift 2
      ;;
    *)
      models+=("$1")
      shift
      ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=(feed_protocol seq_pipeline)
fi

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done
mkdir -p "$build"

passed=0
failed=0

# Build one variant and run it; sets run_rc, run_log and run_seconds
run_variant() {
  local name=$1
  local source=$2
  local count=$3
  run_log=$build/$name.log
  rm -f "$build/$name" "$run_log"
  if ! rumur --threads $count --deadlock-detection off --colour off \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    cat "$build/$name.rumur.log"
    run_rc=2
    run_seconds=0
    return
  fi
  if ! gcc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.gcc.log" 2>&1; then
    cat "$build/$name.gcc.log"
    run_rc=2
    run_seconds=0
    return
  fi
  local start=$SECONDS
  timeout $limit "$build/$name" > "$run_log" 2>&1
  run_rc=$?
  run_seconds=$((SECONDS - start))
}

# Print the verifier's verdict, state count and time
summary() {
  local verdict
  local states
  if grep -q "No error found" "$run_log"; then
    verdict="no error found"
  else
    verdict=$(awk '/error trace for the error:/ { found = 1; next } found && NF { print; exit }' "$run_log")
    if [ -z "$verdict" ]; then
      verdict=$(grep -m1 "liveness property" "$run_log")
    fi
  fi
  states=$(grep -m1 -E "^\s+[0-9]+ states," "$run_log" | sed -E 's/ states,.*/ states/')
  echo "$(echo "${verdict:-no verdict}" | sed -E 's/^\s+//; s/:$//; s/Assertion failed: [^ ]+: //'); $(echo "${states:-no state count}" | sed -E 's/^\s+//'); ${run_seconds} s"
}

for model in "${models[@]}"; do
  source=$root/model/$model.m
  if [ ! -f "$source" ]; then
    echo "model: no model $source"
    failed=$((failed + 1))
    continue
  fi

  # Check the model as written
  if [ -z "$only_switch" ]; then
    echo "model: $model, $threads threads, limit $limit s"
    run_variant "$model" "$source" $threads
    if [ $run_rc -eq 0 ] && grep -q "No error found" "$run_log"; then
      echo "  PASS $model: $(summary)"
      passed=$((passed + 1))
    elif [ $run_rc -eq 124 ]; then
      echo "  FAIL $model: did not finish within $limit s"
      failed=$((failed + 1))
    else
      echo "  FAIL $model: $(summary), see $run_log"
      failed=$((failed + 1))
    fi
  fi

  # Check that every broken rule is caught
  while IFS= read -r line; do
    switch=$(echo "$line" | sed -E 's/^\s*(BROKEN_[A-Z_]+):.*/\1/')
    expected=$(echo "$line" | sed -E 's/.*-- *//')
    if [ -n "$only_switch" ] && [ "$switch" != "$only_switch" ]; then
      continue
    fi
    variant=${model}_$(echo "$switch" | tr 'A-Z' 'a-z')
    sed -E "s/^(\s*$switch:) false;/\1 true;/" "$source" > "$build/$variant.m"
    # Search safety failures on one thread, so the trace is the shortest and repeatable
    count=1
    if grep -q "^liveness \"$expected\"" "$source"; then
      count=$threads
    fi
    echo "model: $model with $switch, $count thread(s), expecting \"$expected\""
    run_variant "$variant" "$build/$variant.m" $count
    if [ $run_rc -eq 124 ]; then
      echo "  FAIL $switch: did not finish within $limit s"
      failed=$((failed + 1))
    elif [ $run_rc -eq 1 ] && grep -q -- "$expected" "$run_log"; then
      echo "  PASS $switch caught: $(summary), trace in $run_log"
      passed=$((passed + 1))
    else
      echo "  FAIL $switch: $(summary), see $run_log"
      failed=$((failed + 1))
    fi
  done < <(grep -E "^\s*BROKEN_[A-Z_]+: false; *-- " "$source")
done

# Count a run that checked nothing as a failure
if [ $((passed + failed)) -eq 0 ]; then
  echo "model: nothing was checked${only_switch:+, no switch $only_switch}"
  failed=1
fi

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
