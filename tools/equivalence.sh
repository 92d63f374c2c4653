#!/bin/bash
# Equivalence of the placed netlist with the RTL
set -euo pipefail

top=$1
build=$2
threads=${THREADS:-4}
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

# prove the placed netlist against the synthesized one, register by register, with scan held off
strip_scan "$build/synth.v" "$work/in/synth_core.v"
strip_scan "$build/place.v" "$work/in/place_core.v"
{
  job_head synth_core.v place_core.v
  echo "mode: strict"
  echo "constants: {scan_en: 0}"
  echo "log_file: 'layout.log'"
} > "$work/layout.yaml"

cd "$work"
echo "proving the synthesized netlist against the RTL"
eqcheck --config synthesis.yaml
echo "proving the placed netlist against the synthesized netlist"
eqcheck --config layout.yaml
echo "the placed netlist equals the RTL"
