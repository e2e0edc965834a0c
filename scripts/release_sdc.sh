#!/usr/bin/env bash
# Standalone SDC of both levels for the hand-off package, and its timing
# against the project's SDC
#
#   BUILD=build scripts/release_sdc.sh generate|check
#
# generate writes SDC_DIR/LEVEL/rzfp_LEVEL_MODE_CORNER.sdc from the final
# layout of each level. check times each level, mode and corner twice on the
# final layout, once with the project's SDC and the sign-off command's helper
# and once with the standalone SDC alone, and writes SDC_DIR/LEVEL/sdc_check.rpt.
# LEVELS, MODES and CORNERS narrow the check for the fault test only.
set -uo pipefail
cd "$(dirname "$0")/.."

export BUILD=${BUILD:-build}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export THREADS=1
export TILE_VIEWS=$BUILD/tile/handoff
SDC_DIR=${SDC_DIR:-$BUILD/release_sdc}
JOBS=${JOBS:-4}
LEVELS=${LEVELS:-tile top}
MODES=${MODES:-func shift}
CORNERS=${CORNERS:-SS TT FF}
FIGURES="setup_ps hold_ps input_setup_ps input_hold_ps output_setup_ps output_hold_ps"
TOLERANCE=0.1

fail() {
  echo "FAIL: $*"
  echo "release_sdc: FAIL (could not run)"
  exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
for level in $LEVELS; do
  for file in "$BUILD/$level/final.def" constraints/${level}_func.sdc constraints/${level}_shift.sdc; do
    [ -s "$file" ] || fail "no $file"
  done
  for corner in $CORNERS; do
    [ -s "$BUILD/$level/final_rc/parasitics/$corner.spef" ] || fail "no $BUILD/$level/final_rc/parasitics/$corner.spef"
    [ $level = tile ] || [ -s "$TILE_VIEWS/rzfp_tile_$corner.lib" ] || fail "no $TILE_VIEWS/rzfp_tile_$corner.lib"
  done
done
if [[ " $LEVELS " == *" top "* ]]; then
  [ -s "$TILE_VIEWS/rzfp_tile.lef" ] || fail "no $TILE_VIEWS/rzfp_tile.lef"
fi

# One OpenROAD session a level, mode and corner, JOBS at a time. A session
# that fails leaves no output, which the steps below catch.
session() {
  local script=$1 log=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  env "$@" timeout 1800 openroad -exit -no_init -no_splash -threads 1 "$script" > "$log" 2>&1 &
}

generate() {
  for level in $LEVELS; do
    mkdir -p "$SDC_DIR/$level"
    rm -f "$SDC_DIR/$level"/*.sdc
    for mode in $MODES; do
      for corner in $CORNERS; do
        session scripts/standalone_sdc.tcl "$SDC_DIR/$level/${mode}_$corner.log" \
          LEVEL=$level MODE=$mode CORNER=$corner OUT="$SDC_DIR/$level/rzfp_${level}_${mode}_$corner.sdc"
      done
    done
  done
  wait
  for level in $LEVELS; do
    for mode in $MODES; do
      for corner in $CORNERS; do
        sdc=$SDC_DIR/$level/rzfp_${level}_${mode}_$corner.sdc
        [ -s "$sdc" ] || fail "no $sdc (see $SDC_DIR/$level/${mode}_$corner.log)"
        grep '^#   ' "$sdc" | sed "s|^# *|$sdc: |"
      done
    done
  done
  echo "release_sdc: generated"
}

check() {
  for level in $LEVELS; do
    mkdir -p "$SDC_DIR/$level/timing"
    rm -f "$SDC_DIR/$level/timing"/* "$SDC_DIR/$level/sdc_check.rpt"
    for mode in $MODES; do
      for corner in $CORNERS; do
        sdc=$SDC_DIR/$level/rzfp_${level}_${mode}_$corner.sdc
        [ -s "$sdc" ] || fail "no $sdc (run generate first)"
        timing=$SDC_DIR/$level/timing/${mode}_$corner
        session scripts/sdc_slack.tcl "$timing.project.log" LEVEL=$level MODE=$mode CORNER=$corner \
          SDC=constraints/${level}_$mode.sdc HELPER=1 OUT="$timing.project"
        session scripts/sdc_slack.tcl "$timing.standalone.log" LEVEL=$level MODE=$mode CORNER=$corner \
          SDC="$sdc" HELPER=0 OUT="$timing.standalone"
      done
    done
  done
  wait

  failed=0
  for level in $LEVELS; do
    report=$SDC_DIR/$level/sdc_check.rpt
    misses=0
    {
      echo "Worst slack of rzfp_$level under the project's SDC and under the package's standalone SDC (ps)"
      echo "commit: $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ' (with local changes)')"
      echo "layout: $level/final.def with sign-off's extraction $level/final_rc/parasitics/CORNER.spef"
      [ $level = top ] && echo "tile: its hand-off LEF and Liberty views, tile/handoff/rzfp_tile.lef and rzfp_tile_CORNER.lib"
      echo "project: constraints/${level}_MODE.sdc, which sources the sign-off command's helper"
      echo "standalone: rzfp_${level}_MODE_CORNER.sdc, in a session without the helper"
      echo "sessions: OpenROAD, one corner each, clocks propagated; a difference over $TOLERANCE ps fails"
      echo
      printf '%-6s %-6s %-16s %10s %10s %10s\n' mode corner figure project standalone difference
      for mode in $MODES; do
        for corner in $CORNERS; do
          timing=$SDC_DIR/$level/timing/${mode}_$corner
          for side in project standalone; do
            [ -s "$timing.$side" ] || { echo "FAIL $level $mode $corner: no figures from the $side SDC (see $timing.$side.log)"; misses=$((misses + 1)); }
          done
          [ "$(awk '$1 == "helper" {print $2}' "$timing.project" 2>/dev/null)" = 1 ] \
            || { echo "FAIL $level $mode $corner: the project's SDC did not load the helper"; misses=$((misses + 1)); }
          [ "$(awk '$1 == "helper" {print $2}' "$timing.standalone" 2>/dev/null)" = 0 ] \
            || { echo "FAIL $level $mode $corner: the standalone SDC loaded the helper"; misses=$((misses + 1)); }
          for name in $FIGURES; do
            project=$(awk -v name=$name '$1 == name {print $2}' "$timing.project" 2>/dev/null)
            standalone=$(awk -v name=$name '$1 == name {print $2}' "$timing.standalone" 2>/dev/null)
            number='^-?[0-9]+(\.[0-9]+)?$'
            if ! [[ $project =~ $number && $standalone =~ $number ]]; then
              echo "FAIL $level $mode $corner $name: unparsed or missing (project '$project', standalone '$standalone')"
              misses=$((misses + 1))
              continue
            fi
            difference=$(awk -v a="$project" -v b="$standalone" 'BEGIN {printf "%.3f", b - a}')
            printf '%-6s %-6s %-16s %10s %10s %10s\n' $mode $corner $name $project $standalone $difference
            if awk -v d="$difference" -v t=$TOLERANCE 'BEGIN {exit !(d > t || d < -t)}'; then
              echo "FAIL $level $mode $corner $name: standalone $standalone ps against $project ps"
              misses=$((misses + 1))
            fi
          done
        done
      done
      echo
      if [ $misses -eq 0 ]; then
        echo "sdc_check $level: PASS"
      else
        echo "sdc_check $level: FAIL, $misses misses"
      fi
    } > "$report"
    grep -E '^(FAIL|sdc_check)' "$report"
    [ $misses -eq 0 ] || failed=1
  done
  echo "release_sdc: $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
  return $failed
}

case ${1:-} in
  generate) generate ;;
  check) check ;;
  *) echo "usage: scripts/release_sdc.sh generate|check"; exit 2 ;;
esac
