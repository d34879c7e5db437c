#!/usr/bin/env bash
# Hand-off view checks of one block

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
block=${1:?block name}
only=${2:-all}
dir=${VIEWS_BLOCK_DIR:?}
work=${VIEWS_CHECK_WORK:-$dir/checks}
odb=${VIEWS_ODB:?}
limit=${VIEWS_TIMEOUT:-3600}
threads=${VIEWS_THREADS:-4}
python=${PYTHON_EXE:-python3}
lef=${VIEWS_LEF:-$dir/$block.lef}
gds=${VIEWS_GDS:-$dir/$block.gds}
netlists=${VIEWS_NETLISTS:-$dir/$block.v $dir/${block}_pg.v}
mkdir -p "$work"
failed=()

# Run one check and keep its log
run() {
  local name=$1
  shift
  echo "Views check: $block $name, log in $work/$name.log"
  if timeout "$limit" "$@" > "$work/$name.log" 2>&1; then
    grep -h -E '^(LEF|Netlist|Liberty|GDS) check: PASS|^GDS: ' "$work/$name.log"
    return 0
  else
    grep -h -E 'check: (FAIL|miss)|^GDS: FAIL|^Flat setup: FAIL|^Error' "$work/$name.log" | head -12
    echo "Views check: $block $name FAILED"
    failed+=("$name")
    return 1
  fi
}

# Layout: the block is the only top cell, with any merged blocks placed
if [[ $only == all || $only == gds ]]; then
  run gds "$python" "$root/scripts/views/gds_cells.py" "$gds" "$block" ${VIEWS_GDS_CELLS:-}
fi

# Abstract against the database
if [[ $only == all || $only == lef ]]; then
  run lef env VIEWS_CHECK_BLOCK="$block" VIEWS_CHECK_LEF="$lef" VIEWS_CHECK_ODB="$odb" \
    VIEWS_CHECK_TECH_LEF="${VIEWS_TECH_LEF:?}" VIEWS_CHECK_BLOCKED="${VIEWS_BLOCKED:?}" \
    VIEWS_CHECK_SHAPED="${VIEWS_SHAPED:-}" \
    openroad -no_init -no_splash -threads "$threads" -exit "$here/check_lef.tcl"
fi

# Netlists read back and linked against the kit
if [[ $only == all || $only == netlist ]]; then
  for netlist in $netlists; do
    supplies=0
    [[ $netlist == *_pg.v ]] && supplies=1
    run "netlist_$(basename "$netlist" .v)" env VIEWS_CHECK_BLOCK="$block" VIEWS_CHECK_NETLIST="$netlist" \
      VIEWS_CHECK_SUPPLIES=$supplies VIEWS_CHECK_ODB="$odb" VIEWS_CHECK_LEFS="${VIEWS_LEFS:?}" \
      VIEWS_CHECK_LIBS="${VIEWS_SLOW_LIBS:?}" \
      openroad -no_init -no_splash -threads "$threads" -exit "$here/check_netlist.tcl"
  done
fi

# Timing models against flat timing, one session a side, corner and mode
if [[ $only == all || $only == liberty ]]; then
  for corner in ${VIEWS_CORNERS:-slow typ fast}; do
    case $corner in
      slow) libs=$VIEWS_SLOW_LIBS ;;
      fast) libs=${VIEWS_FAST_LIBS:?} ;;
      typ) libs=${VIEWS_SLOW_LIBS//_SS_/_TT_} ;;
    esac
    # Rewrite the lane's SPEF for the flat read, as make flat-timing does
    lane_spef="${VIEWS_LANE_DIR:-$dir}/fh_lane_$corner.spef"
    if [[ $block == fh_top ]]; then
      mkdir -p "$work/liberty_$corner"
      flat_lane_spef="$work/liberty_$corner/fh_lane_flat.spef"
      if ! FLAT_LANE_SPEF="$lane_spef" FLAT_LANE_FLAT_SPEF="$flat_lane_spef" \
        sta -no_init -no_splash -exit "$root/scripts/flat_lane_spef.tcl" > "$work/liberty_$corner/flat_lane_spef.log" 2>&1; then
        echo "Views check: $block the lane SPEF for flat timing at $corner could not be written"
        failed+=("flat_lane_spef_$corner")
        continue
      fi
      lane_spef="$flat_lane_spef"
    fi
    for mode in ${VIEWS_MODES:-func shift}; do
      model=${VIEWS_MODEL:-$dir/${block}_${corner}_$mode.lib}
      early=${VIEWS_EARLY_MODEL:-$dir/${block}_${corner}_${mode}_early.lib}
      common=(VIEWS_CHECK_BLOCK="$block" VIEWS_CHECK_CORNER="$corner" SIGNOFF_MODE="$mode"
              VIEWS_CHECK_MODEL="$model" VIEWS_CHECK_EARLY_MODEL="$early" VIEWS_CHECK_LIBS="$libs" VIEWS_CHECK_WORK="$work/liberty_$corner"
              VIEWS_CHECK_SAMPLES="${VIEWS_CHECK_SAMPLES:-4}" VIEWS_CHECK_TOLERANCE="${VIEWS_CHECK_TOLERANCE:-5}"
              VIEWS_CHECK_NETLIST="$dir/$block.v" VIEWS_CHECK_SPEF="$dir/${block}_$corner.spef"
              FH_ROOT="$root" FLAT_CORNER="$corner" FLAT_LIBS="$libs" FLAT_THREADS="$threads"
              FLAT_TOP_VERILOG="$dir/$block.v" FLAT_TOP_SPEF="$dir/${block}_$corner.spef"
              FLAT_LANE_VERILOG="${VIEWS_LANE_DIR:-$dir}/fh_lane.v"
              FLAT_LANE_SPEF="$lane_spef")
      run "liberty_${corner}_${mode}_model" env "${common[@]}" VIEWS_CHECK_SIDE=model \
        sta -no_init -no_splash -exit "$here/check_liberty.tcl" || continue
      run "liberty_${corner}_${mode}" env "${common[@]}" VIEWS_CHECK_SIDE=flat \
        sta -no_init -no_splash -exit "$here/check_liberty.tcl"
      grep -h '^Liberty check: .* worst model' "$work/liberty_${corner}_${mode}.log"
    done
  done
fi

if (( ${#failed[@]} > 0 )); then
  echo "Views check: $block FAIL in ${failed[*]}"
  exit 1
fi
echo "Views check: $block PASS"
