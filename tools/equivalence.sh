#!/bin/bash
# Equivalence of a netlist with the RTL
# Usage: equivalence.sh TOP BUILD [NETLIST [difference | by-name | by-name-difference]]. NETLIST defaults to
# BUILD/place.v. With "difference" the netlist is expected to differ from BUILD's synthesized RTL, and the differing
# compare points are listed. The by-name purposes are for a BUILD synthesized with the netlist's registers: they prove
# the netlist with registers paired by name, or list every compare point that differs.
set -euo pipefail

top=$1
build=$2
netlist=${3:-$2/place.v}
purpose=${4:-proof}
threads=${THREADS:-4}
case $purpose in
  proof | difference | by-name | by-name-difference) ;;
  *) echo "unknown purpose $purpose"; exit 1 ;;
esac
mapfile -t sources < "$build/synth.files"

# Work in the real folder with the inputs one level below, because the checker refuses symbolic links and inputs beside its job
work=$(realpath -m "$build")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

# list slow-corner libraries, with the SLVT cells that timing repair may use
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# Write the common part of a job
job_head() {
  echo "input_paths:"
  echo "  - ['in/$1', 'in/ref.v.boxes']"
  echo "  - ['in/$2', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$lib_list]"
  echo "clock: ['clk', 'cfg_clk']"
  echo "control_rule: off"
  echo "threads: $threads"
  echo "budget_wall_s: 900"
}

# Copy a netlist without the scan outputs and the tap cells
strip_scan() {
  python3 - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\bscan_out,\s*", "", text, count=1)
text = re.sub(r"^(\s*)output (\[15:0\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
text = re.sub(r"^\s*TAPCELL_\w+ \S+ \(\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
PY
}

# write the reference of the synthesized RTL
echo "writing the reference of $top"
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top "$top" "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"
cp "$build/synth.v" "$work/in/synth.v"

# Let an unknown value of the RTL match any value where the reference reports one, because synthesis picks one freely there
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "the RTL leaves values unknown, so they may match anything:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/  /'
fi
cp -r "$build/synth_stages" "$work/in/stages"

# prove the synthesized netlist against the RTL, guided by the synthesis stages
{
  job_head ref.v synth.v
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "hints: ['in/stages']"
  echo "log_file: 'synthesis.log'"
} > "$work/synthesis.yaml"

# prove the netlist against the synthesized one, register by register, with scan held off
strip_scan "$build/synth.v" "$work/in/synth_core.v"
strip_scan "$netlist" "$work/in/layout_core.v"
# A fix's netlist keeps the base's registers, while its reference is a synthesis of its own, which may merge another
# register, so those two are compared with registers free, unless the reference kept the netlist's registers by
# name. A difference is looked for register by register.
register_mode=strict
if [ -n "${3:-}" ] && [ "$purpose" = proof ]; then register_mode=replace; fi
{
  job_head synth_core.v layout_core.v
  echo "mode: $register_mode"
  echo "constants: {scan_en: 0}"
  # Sweep every compare point once, because the default search stops at the first differences it meets
  if [ "$purpose" = by-name-difference ]; then echo "search: points"; fi
  echo "log_file: 'layout.log'"
} > "$work/layout.yaml"

cd "$work"
echo "proving the synthesized netlist against the RTL"
eqcheck --config synthesis.yaml
if [ "$purpose" = difference ]; then
  # A register that the reference's synthesis merged leaves the comparison undecided (exit 2), but the checker
  # still names the compare points that differ with the other registers paired, and those are the change
  echo "comparing $netlist with the synthesized netlist, which must differ"
  status=0
  eqcheck --config layout.yaml || status=$?
  if [ $status -ne 1 ] && [ $status -ne 2 ]; then
    echo "the comparison ended with exit $status, not with a difference"
    exit 1
  fi
  if ! grep -h "points that differ" layout.log; then
    echo "the comparison names no differing compare point"
    exit 1
  fi
  exit 0
fi
if [ "$purpose" = by-name-difference ]; then
  echo "sweeping every compare point of $netlist against the synthesized netlist, registers paired by name"
  status=0
  eqcheck --config layout.yaml || status=$?
  echo "the sweep ended with exit $status"
  python3 - layout.log.report.json "$(dirname "$work")/differences.txt" <<'PY'
import json
import re
import sys

report = json.load(open(sys.argv[1]))
reasons = report.get("reasons", [])

# accept only a finished sweep: every point decided, and the differing ones listed in full
if report.get("exit_code") == 0:
    sys.exit("no compare point differs, though a change was expected")
if report.get("exit_code") != 2 or len(reasons) != 1 or reasons[0].get("code") != "points-left":
    sys.exit(f"the sweep did not finish: {report.get('verdict')} {report.get('why')} {reasons}")
reason = reasons[0]
undecided = re.search(r"(\d+) are not decided", reason.get("detail", ""))
if undecided is None:
    sys.exit(f"unreadable sweep result: {reason.get('detail')}")
if int(undecided.group(1)) != 0:
    sys.exit(f"{undecided.group(1)} compare points are not decided")
objects = reason.get("objects", [])
if len(objects) != reason.get("objects_count") or not all(item.startswith("differs ") for item in objects):
    sys.exit(f"the list of differing points is cut or holds other entries: {reason.get('objects_count')} {objects}")

# list the differing points
points = sorted(item.split(" ", 1)[1] for item in objects)
with open(sys.argv[2], "w") as handle:
    handle.write("".join(point + "\n" for point in points))
print(f"{len(points)} compare points differ, every other point is equal:")
for point in points:
    print(f"  {point}")
PY
  exit 0
fi
if [ "$purpose" = by-name ]; then
  echo "proving $netlist against the synthesized netlist, registers paired by name"
else
  echo "proving $netlist against the synthesized netlist"
fi
eqcheck --config layout.yaml
echo "$netlist equals the RTL"
