#!/bin/bash
# Flat timing of the top with its eight tiles, both modes at SS and FF, in laypnr
#
#   tools/flat_timing.sh [EXTRA_SDC]
#
# TILE_STAGE and TOP_STAGE: place (default), cts, route or final. With
# PARASITICS=signoff both levels are read at final, with sign-off's
# extraction of each (BUILD/LEVEL/final_rc/parasitics/CORNER.spef).
set -u
cd "$(dirname "$0")/.."
export BUILD=${BUILD:-build}
export THREADS=${THREADS:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
export EXTRA_SDC=${1:-}
tile_stage=${TILE_STAGE:-place}
top_stage=${TOP_STAGE:-place}
source=${PARASITICS:-flow}
out=$BUILD/checks/flat${EXTRA_SDC:+_extra}
case $source in
  flow) ;;
  signoff) tile_stage=final; top_stage=final; out=$BUILD/checks/flat_signoff${EXTRA_SDC:+_extra} ;;
  *) echo "FAIL: unknown PARASITICS $source"; exit 1 ;;
esac
mkdir -p "$out"
rm -f "$out"/*.figures

fail() {
  echo "FAIL: $1"
  echo "flat_timing: FAIL (could not run)"
  exit 1
}

command -v laypnr > /dev/null || fail "laypnr not found"
for file in constraints/top_func.sdc constraints/top_shift.sdc $EXTRA_SDC; do
  [ -f "$file" ] || fail "no $file"
done

# Views of each level. The routed stages carry their extraction and the
# clock tree stage its estimate, while a placed level gets one here.
for level in tile top; do
  stage=$tile_stage
  [ $level = top ] && stage=$top_stage
  prefix=${level^^}
  folder=$BUILD/$level
  [ -f "$folder/$stage.v" ] || fail "no $folder/$stage.v"
  case $stage in
    route|final) parasitics=extracted ;;
    place|cts) parasitics=estimate ;;
    *) fail "unknown stage $stage" ;;
  esac
  spef=$folder/$stage.spef
  if [ $source = signoff ]; then
    parasitics=signoff
    spef=$folder/final_rc/parasitics/CORNER.spef
    for corner in SS FF; do
      [ -s "${spef/CORNER/$corner}" ] || fail "no ${spef/CORNER/$corner}"
    done
  elif [ ! -f "$spef" ]; then
    [ $parasitics = estimate ] || fail "no $spef"
    spef=$out/$level.spef
    LEVEL=$level DB=$folder/$stage.odb SPEF=$spef timeout 600 laypnr -exit -no_init -no_splash -threads "$THREADS" \
      scripts/estimate_parasitics.tcl > "$out/$level.spef.log" 2>&1 || fail "parasitics of the $level (see $out/$level.spef.log)"
  fi
  export ${prefix}_NETLIST=$folder/$stage.v ${prefix}_SPEF=$spef ${prefix}_PARASITICS=$parasitics
done

for mode in func shift; do
  for corner in SS FF; do
    log=$out/${mode}_$corner.log
    TILE_SPEF=${TILE_SPEF/CORNER/$corner} TOP_SPEF=${TOP_SPEF/CORNER/$corner} \
    MODE=$mode CORNER=$corner OUT=$out/${mode}_$corner.figures timeout 1200 laypnr -exit -no_init -no_splash \
      -threads "$THREADS" scripts/flat_timing.tcl > "$log" 2>&1 || fail "$mode at $corner (see $log)"
    grep '^views' "$log" | sed "s/^/$mode $corner: /"
  done
done

# Limits: no negative slack anywhere, ring links at FF included
failed=0
estimate=""
for mode in func shift; do
  for corner in SS FF; do
    figures=$out/${mode}_$corner.figures
    [ -s "$figures" ] || fail "no figures for $mode at $corner"
    for name in tile_parasitics top_parasitics clocks setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps unannotated_drivers \
        ring_0_1_hold_ps ring_1_2_hold_ps ring_2_3_hold_ps ring_3_4_hold_ps ring_4_5_hold_ps ring_5_6_hold_ps \
        ring_6_7_hold_ps ring_7_0_hold_ps pivot_out_setup_ps pivot_out_hold_ps pivot_in_setup_ps pivot_in_hold_ps \
        port_setup_wns_ps port_hold_wns_ps; do
      value=$(awk -v name=$name '$1 == name {print $2}' "$figures")
      [ -n "$value" ] || fail "no $name for $mode at $corner"
      echo "FIGURE flat_${mode}_${corner}_$name $value"
      case $name in
        *_parasitics)
          [ "$value" = extracted ] || [ "$value" = signoff ] || estimate="placement estimates" ;;
        clocks)
          [ "$value" = propagated ] || estimate="placement estimates, ideal clocks" ;;
        setup_wns_ps|hold_wns_ps|ring_*|pivot_*)
          if ! [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            fail "unparsed $name '$value' for $mode at $corner"
          fi
          if awk -v slack="$value" 'BEGIN {exit !(slack < 0)}'; then
            echo "miss: $mode $corner $name $value"
            failed=$((failed + 1))
          fi
          ;;
      esac
    done
  done
done

note=${estimate:+ on $estimate}
if [ $failed -eq 0 ]; then
  verdict="flat_timing: PASS$note"
else
  verdict="flat_timing: FAIL, negative slacks: $failed$note"
fi

# Summary table, one column a mode and corner
summary=$out/summary.rpt
{
  echo "Flat timing of rzfp_top with its eight tiles (ps)"
  echo "commit: $(git rev-parse --short HEAD 2>/dev/null || echo unknown)$(git diff --quiet HEAD 2>/dev/null || echo ' (with local changes)')"
  echo "parasitics: $source; tile $tile_stage ($TILE_NETLIST), top $top_stage ($TOP_NETLIST)"
  echo
  printf '%-22s %12s %12s %12s %12s\n' figure func/SS func/FF shift/SS shift/FF
  for name in setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps pivot_out_setup_ps pivot_out_hold_ps \
      pivot_in_setup_ps pivot_in_hold_ps ring_0_1_hold_ps ring_1_2_hold_ps ring_2_3_hold_ps ring_3_4_hold_ps \
      ring_4_5_hold_ps ring_5_6_hold_ps ring_6_7_hold_ps ring_7_0_hold_ps port_setup_wns_ps port_hold_wns_ps \
      unannotated_drivers; do
    row=$(printf '%-22s' "$name")
    for column in func_SS func_FF shift_SS shift_FF; do
      row="$row $(printf '%12s' "$(awk -v name=$name '$1 == name {print $2}' "$out/$column.figures")")"
    done
    echo "$row"
  done
  echo
  echo "port_*: paths from and to the top's ports, reported and not judged here;"
  echo "the top's sign-off times them against the mean arrival at its own registers"
  echo
  echo "$verdict"
} > "$summary"
echo "summary: $summary"

echo "$verdict"
[ $failed -eq 0 ] || exit 1
