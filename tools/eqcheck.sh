#!/usr/bin/env bash
# Proves a level's synthesized or final netlist equal to its RTL.
# usage: eqcheck.sh FOLDER STAGE TOP "CLOCKS" "BLACKBOXES" "LIBS" SOURCES...
#   STAGE synth: FOLDER/synth.v; STAGE final: FOLDER/final.v after routing and the ECO
set -euo pipefail

folder=$1 stage=$2 top=$3 clocks=$4 boxes=$5 libs=$6
shift 6

fail() {
  echo "equivalence $top $stage: FAIL ($1)"
  exit 1
}

case $stage in
  synth) work=$(realpath -m "$folder/equivalence") ;;
  final) work=$(realpath -m "$folder/equivalence_final") ;;
  *) fail "unknown stage $stage" ;;
esac
netlist=$folder/$stage.v
[ -s "$netlist" ] || fail "no $netlist"
[ -d "$folder/stages" ] || fail "no $folder/stages"

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

lib_words=()
for lib in $libs; do lib_words+=(--lib "$lib"); done
box_words=()
for box in $boxes; do box_words+=(--blackbox "$box"); done

# Scan chains are stitched in layout, so after it the scan outputs are taken
# off both sides and the proof holds scan_en at 0
port_words=()
[ "$stage" = final ] && port_words=(--remove-port scan_out)

gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" "${port_words[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; fail "no reference"; }

if [ "$stage" = synth ]; then
  cp "$netlist" "$work/in/net.v"
else
  # Fill and tap cells have no function and no Liberty view, so they are
  # dropped from the copy, and with them the scan outputs, which become
  # unread wires.
  python3 - "$netlist" "$work/in/net.v" <<'EOF' || fail "the final netlist could not be prepared"
import re, sys
source, target = sys.argv[1:3]
text = open(source).read()
physical = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*)\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
text, dropped = physical.subn("", text)
head = re.match(r"\s*module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out port")
ports.remove("scan_out")
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, declared = re.subn(r"^\s*output\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r" wire \1scan_out;", text, count=1, flags=re.M)
if declared != 1:
    sys.exit("no scan_out declaration")
left = len(re.findall(r"^\s*(FILLER|TAPCELL)\w*\s", text, re.M))
if left:
    sys.exit(f"{left} fill or tap cells left")
open(target, "w").write(text)
print(f"netlist copy: {dropped} fill and tap cells dropped, scan_out made a wire")
EOF
fi
cp -r "$folder/stages" "$work/in/stages"

# The stage netlists instantiate black boxes without declaring them, and the
# checker then drops every stage as a hint, so each copy gets the
# declarations that the reference wrote.
if [ -n "$boxes" ]; then
  for stage_netlist in "$work"/in/stages/*.v; do
    cat "$work/in/ref.v.boxes" >> "$stage_netlist"
  done
fi

quoted_libs=$(printf "'%s', " $libs)
clock_list=$(printf "'%s', " $clocks)
{
  echo "input_paths:"
  echo "  - [in/ref.v, in/ref.v.boxes]"
  echo "  - [in/net.v, in/ref.v.boxes]"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [${quoted_libs%, }]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  # Several clocks: glitches and crossings are left to the sign-off checks
  if [ "$(echo $clocks | wc -w)" -gt 1 ]; then echo "control_rule: off"; fi
  if [ "$stage" = final ]; then echo "constants: {scan_en: 0}"; fi
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log || echo "equivalence $top $stage: no verdict in $work/eqcheck.log"
if [ $status -ne 0 ]; then
  echo "equivalence $top $stage: FAIL (exit $status)"
fi
exit $status
