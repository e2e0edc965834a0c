#!/usr/bin/env bash
# Registers whose next state differs between the released and the changed
# synthesized top, proved with eqcheck on both netlists with registers and
# macros cut out.
#   tools/eco_changed.sh OLD.v NEW.v TOP FOLDER "LIBS"
# Each round compares every endpoint still in the cut netlists and takes the
# ones that the diagnosis names out of the next round, until the rest prove
# equal. FOLDER/changed.txt then lists the differing endpoints.
set -euo pipefail

old=$1 new=$2 top=$3 folder=$4 libs=$5
fail() {
  echo "eco_changed: FAIL ($1)"
  exit 1
}

# The checker refuses paths through symbolic links and inputs in its own folder
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"
: > "$work/changed.txt"
lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done

for round in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16; do
  python3 scripts/eco_cones.py --old "$old" --new "$new" --top "$top" --cut "$work/in" \
    --exclude "$work/changed.txt" > "$work/cut_$round.log" 2>&1 || { cat "$work/cut_$round.log"; fail "cut netlists"; }
  status=0
  ( cd "$work" && eqcheck in/old_cut.v in/new_cut.v --top "${top}_cut" "${lib_words[@]}" --paired \
      --report "round_$round.json" --log "round_$round.log" --threads "${THREADS:-4}" --wall 600 ) \
    > "$work/round_$round.out" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    echo "eco_changed: round $round, every other endpoint proved equal"
    sort -o "$work/changed.txt" "$work/changed.txt"
    sed 's/^/changed: /' "$work/changed.txt"
    exit 0
  fi
  [ $status -eq 1 ] || { tail -5 "$work/round_$round.out"; fail "eqcheck exit $status in round $round"; }
  python3 - "$work/round_$round.json" "$work/changed.txt" <<'PYTHON' || fail "no new difference named in round $round"
import json, re, sys
report = json.load(open(sys.argv[1]))
names = set()
for point in (report.get("diagnosis") or {}).get("failing", []):
    names.update([point["golden"], point["candidate"]])
for difference in report.get("comparison", {}).get("differences", []):
    names.update([difference["golden"], difference["candidate"]])
known = {line.strip() for line in open(sys.argv[2]) if line.strip()}
added = set()
for name in names:
    match = re.fullmatch(r"end:(.+):(\w+)", name)
    if not match:
        sys.exit(f"unparsed compare point {name}")
    line = f"{match.group(1)} {match.group(2)}"
    if line not in known:
        added.add(line)
if not added:
    sys.exit(1)
with open(sys.argv[2], "a") as out:
    out.write("".join(f"{line}\n" for line in sorted(added)))
print(f"round: {len(added)} endpoints differ")
PYTHON
done
fail "still differing after 16 rounds"
