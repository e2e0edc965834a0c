#!/usr/bin/env bash
# Gathers the hand-off package of both levels from the final databases and
# their views into one folder, with a manifest, then reads it back.
#
#   BUILD=build OUT=build/release SDC_DIR=build/release_sdc scripts/release.sh
#
# Run by 'make release' after 'make signoff', and after the standalone SDC
# and its check (scripts/release_sdc.sh). A view, report or figure that is
# missing stops it: the package is whole or not written. Nothing in the
# package is committed.
set -euo pipefail

BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/release}
SDC_DIR=${SDC_DIR:-$BUILD/release_sdc}
PYTHON=${PYTHON:-python3}

fail() { echo "release: $*" >&2; exit 1; }
need() { for f in "$@"; do [ -s "$f" ] || fail "missing or empty: $f (run make signoff first)"; done; }

commit=$(git rev-parse HEAD 2>/dev/null) || fail "not a git checkout"
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  state="with local changes to tracked files"
else
  state="clean"
fi

# The speed grade that the constraints were read at
if [ -n "${CORE_PERIOD:-}" ]; then
  grade="the grade at a core period of $CORE_PERIOD ps (${GRADE:-unnamed}), built in $BUILD"
  rebuild="make cts-${GRADE:-} THREADS=8"
else
  grade="release 1.1's grade at a core period of 909 ps"
  rebuild="make build/top/cts.odb THREADS=8"
fi

rm -rf "$OUT.tmp"
mkdir -p "$OUT.tmp"

for level in tile top; do
  design=rzfp_$level
  src=$BUILD/$level
  dst=$OUT.tmp/$level
  mkdir -p "$dst"
  need "$src/final.gds" "$src/handoff/$design.lef" "$src/handoff/$design.v"
  cp "$src/final.gds" "$dst/$design.gds"
  cp "$src/handoff/$design.lef" "$src/handoff/$design.v" "$dst/"
  for corner in SS TT FF; do
    need "$src/handoff/${design}_$corner.lib" "$src/final_rc/parasitics/$corner.spef"
    cp "$src/handoff/${design}_$corner.lib" "$dst/"
    cp "$src/final_rc/parasitics/$corner.spef" "$dst/${design}_$corner.spef"
  done

  # Standalone SDC, one file a mode and corner, written from this layout and
  # timed against the project's
  for mode in func shift; do
    for corner in SS TT FF; do
      sdc=$SDC_DIR/$level/${design}_${mode}_$corner.sdc
      [ -s "$sdc" ] || fail "missing or empty: $sdc (run make release-sdc-check first)"
      for source in "$src/final.def" "constraints/${level}_$mode.sdc"; do
        [ "$sdc" -nt "$source" ] || fail "$sdc is older than $source (run make release-sdc-check again)"
      done
      cp "$sdc" "$dst/"
    done
  done
  check=$SDC_DIR/$level/sdc_check.rpt
  [ "$check" -nt "$SDC_DIR/$level/${design}_shift_FF.sdc" ] || fail "no $check newer than the SDC (run make release-sdc-check)"
  grep -qx "sdc_check $level: PASS" "$check" || fail "$check does not pass"
  cp "$check" "$dst/sdc_check.rpt"

  tclsh scripts/budget_table.tcl "$dst/$design.v" "$design" "constraints/${level}_func.sdc" \
    "constraints/${level}_shift.sdc" > "$dst/budgets.rst" || fail "budget table of $level"
  report=$BUILD/signoff/${level}_full/report.json
  need "$report"
  cp "$report" "$dst/signoff_report.json"
done

# The top's clock tree: the script that builds it, its hook, and the figures
# of the final layout
mkdir -p "$OUT.tmp/top/clock"
cp flow/top/clock.tcl tools/tree_hooks.tcl "$OUT.tmp/top/clock/"
for corner in SS TT FF; do
  need "$BUILD/clock_figures/final_top_$corner.log"
  grep -E '^(FIGURE|pass|FAIL|clock figures)' "$BUILD/clock_figures/final_top_$corner.log" \
    > "$OUT.tmp/top/clock/figures_$corner.txt"
done
cat > "$OUT.tmp/top/clock/REBUILD.txt" <<EOF
The top's H-tree is built by clock.tcl (the repository's flow/top/clock.tcl),
which sources clock/tree_hooks.tcl (tools/tree_hooks.tcl) and the flow's
setup. From a checkout of commit $commit, with the placed top and the
routed tile's views built, this rebuilds it from the placed database:

  $rebuild

which runs clock.tcl in the layout tool on the placed top, with the routed
tile's views. tools/README.rst in the
repository names the tool and its version.

figures_SS.txt, figures_TT.txt and figures_FF.txt are the tap arrivals,
spread, insertion and skew of the final layout (make clock-figures-final).
EOF

# Flat timing of both levels on sign-off's extraction, and the bump plan
need "$BUILD/checks/flat_signoff/summary.rpt"
cp "$BUILD/checks/flat_signoff/summary.rpt" "$OUT.tmp/top/flat_timing_summary.rpt"
"$PYTHON" scripts/bump_sources.py --bumps "$OUT.tmp/top/bumps.csv"
cp signoff/top_bumps.toml "$OUT.tmp/top/bump_feed_points.toml"

cat > "$OUT.tmp/CONTENTS.txt" <<EOF
Coreopsis-RZFP hand-off package, built from commit $commit ($state),
of $grade.
The integration notes (doc/integration.rst) say what each view is for.

For each level, tile/ (rzfp_tile) and top/ (rzfp_top):
  DESIGN.gds               final layout (the top's holds the tile's)
  DESIGN.lef               abstract of the final layout
  DESIGN_SS/TT/FF.lib      timing views, one corner a session; SRAM paths rest
                           on typical-only SRAM views (estimates)
  DESIGN.v                 final netlist
  DESIGN_SS/TT/FF.spef     sign-off's extraction of the final layout
  DESIGN_MODE_CORNER.sdc   constraints of each mode (func, shift) at each
                           corner, with the clock arrivals of the port
                           budgets written in; scripts/standalone_sdc.tcl
                           writes them from the repository's constraints/
  sdc_check.rpt            worst slacks under those files and under the
                           repository's constraints at every mode and corner
  budgets.rst              every port's budget, written from the SDC
                           by scripts/budget_table.tcl
  signoff_report.json      the whole sign-off run of the level
top/ also holds:
  clock/                   the H-tree script, its hook, the rebuild command
                           and the final tap figures
  flat_timing_summary.rpt  flat timing of both levels on sign-off's extraction
  bumps.csv                supply bumps (scripts/bump_sources.py --bumps)
  bump_feed_points.toml    the drop analysis' feed points under those bumps
MANIFEST.sha256 gives each file's sha256; scripts/check_release.py reads the
package back.
EOF

{
  echo "# Coreopsis-RZFP hand-off package"
  echo "# commit $commit ($state)"
  echo "# $grade"
  echo "# written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
  echo "# level tile rzfp_tile"
  echo "# level top rzfp_top"
  (cd "$OUT.tmp" && find . -type f ! -name MANIFEST.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum)
} > "$OUT.tmp/MANIFEST.sha256"

rm -rf "$OUT"
mv "$OUT.tmp" "$OUT"
"$PYTHON" scripts/check_release.py "$OUT"
