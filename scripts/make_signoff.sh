#!/usr/bin/env bash
# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own scripts (the target `make signoff`).
#
# Steps that do not need each other's results run side by side, so that the
# eight-thread flow of the top is never kept waiting by a check:
#   1. forwarding proof and four-state simulation, beside everything else
#   2. the lane to GDS, its ECO and its views
#   3. the lane's target scripts; then, beside the top's flow, the lane's scan
#      shift simulation and the lane's sign-off (4 cores)
#   4. the top's placement; its target scripts; then, beside the top's tree,
#      route and ECO, the top's scan shift simulation
#   5. on the top's final results, the top's sign-off (8 cores) beside the
#      flat timing, clock target and gate report scripts, one after another
#      since each rewrites rows of signoff/pending, and beside the
#      hand-off views of both levels and their checks (4 cores)
# Every step runs even after another fails, unless it needs that step's
# results; the script fails at the end if any step failed or was left out.
# Each step's output goes to its own log under $BUILD/signoff_logs, and the
# script prints one line as each starts and ends.

set -u

make_cmd=${MAKE:-make}
signoff_cmd=${SIGNOFF:-signoff}
build=${BUILD:-build}
logs=$build/signoff_logs
status_dir=$logs/status

rm -rf "$logs"
mkdir -p "$logs" "$status_dir"
start=$(date +%s)
echo "make signoff: started at $(date -u '+%Y-%m-%d %H:%M:%S') UTC, logs in $logs"

# step NAME COMMAND...: run one step into its log and note its exit code
step() {
  local name=$1
  shift
  local t0 rc
  t0=$(date +%s)
  echo "make signoff: $name started at $(date -u +%H:%M:%S)"
  "$@" > "$logs/$name.log" 2>&1
  rc=$?
  echo "$rc $(( $(date +%s) - t0 ))" > "$status_dir/$name"
  echo "make signoff: $name ended with exit code $rc after $(( $(date +%s) - t0 )) s"
  return $rc
}

# skipped NAME REASON: note a step left out because an earlier one failed
skipped() {
  echo "skipped 0" > "$status_dir/$1"
  echo "make signoff: $1 left out, since $2 failed"
}

mk() {
  "$make_cmd" --no-print-directory "$@"
}

# 1. Checks on the RTL alone
( step forwarding-proof mk forwarding-proof; step xcheck mk xcheck ) &
rtl_pid=$!

# 2. The lane
lane_pid=""
if step lane-views mk lane-views; then
  # 3. The lane's checks
  step lane-targets mk lane-targets
  (
    step lane-scan-sim mk lane-scan-sim
    step signoff-fh_lane "$signoff_cmd" run signoff/fh_lane.toml -j 4 --record \
      --out "$build/signoff/fh_lane"
  ) &
  lane_pid=$!
  # 4. The top's flow
  top_ok=0
  if step top-place mk top-place; then
    step top-targets mk top-targets
    ( step top-scan-sim mk top-scan-sim ) &
    top_scan_pid=$!
    step top-cts mk top-cts && step top-final mk top-final && step top-eco mk top-eco && top_ok=1
    wait "$top_scan_pid"
  else
    for name in top-targets top-scan-sim top-cts top-final top-eco; do skipped $name top-place; done
  fi
  # 5. Checks of the top's final results
  if [ $top_ok = 1 ]; then
    ( step flat-timing mk flat-timing; step clock-targets mk clock-targets; step gate-report mk gate-report ) &
    scripts_pid=$!
    ( step views mk views && step views-check mk views-check || [ -f "$status_dir/views-check" ] \
        || skipped views-check views ) &
    views_pid=$!
    step signoff-fh_top "$signoff_cmd" run signoff/fh_top.toml -j 8 --record --out "$build/signoff/fh_top"
    wait "$scripts_pid"
    wait "$views_pid"
  else
    for name in flat-timing clock-targets gate-report views views-check signoff-fh_top; do
      skipped $name "the top's flow"
    done
  fi
else
  for name in lane-targets lane-scan-sim signoff-fh_lane top-place top-targets top-scan-sim top-cts \
              top-final top-eco flat-timing clock-targets gate-report views views-check signoff-fh_top; do
    skipped $name lane-views
  done
fi
[ -n "$lane_pid" ] && wait "$lane_pid"
wait "$rtl_pid"

# Summary
status=0
expected="forwarding-proof xcheck lane-views lane-targets lane-scan-sim signoff-fh_lane top-place top-targets
          top-scan-sim top-cts top-final top-eco flat-timing clock-targets gate-report views views-check
          signoff-fh_top"
echo "make signoff: summary (step, exit code, seconds)"
for name in $expected; do
  if [ -f "$status_dir/$name" ]; then
    read -r rc secs < "$status_dir/$name"
  else
    rc="missing"; secs=0
  fi
  printf '  %-18s %-8s %6s\n' "$name" "$rc" "$secs"
  [ "$rc" = 0 ] || status=1
done
for name in signoff-fh_lane signoff-fh_top; do
  [ -f "$logs/$name.log" ] && grep -h "^SIGNOFF " "$logs/$name.log"
done
echo "make signoff: $(( $(date +%s) - start )) s in all, exit code $status"
exit $status
