#!/usr/bin/env bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail

# Take the work folder by its real path, since eqcheck refuses one through a link
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
rm -rf "$work"
mkdir -p "$work/in"

# List the slow-corner libraries and the macros
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeram7_64x256 fakeram_256x64 fakeregfile_64x64 fakeram_32x46; do
  libs+=("$lib_dir/$macro.lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference from $# RTL files"
gatesyn ref --top masonry_snb $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/ref.found" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# Copy the netlist with scan_out turned into a wire
echo "equivalence: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(');')
ports = [port.strip() for port in text[text.index('(') + 1:end].split(',')]
header = 'module masonry_snb (' + ',\n    '.join(port for port in ports if port != 'scan_out')
text, count = re.subn(r'\n\s*output \[7:0\] scan_out;', '\n wire [7:0] scan_out;', header + text[end:])
if count != 1:
    sys.exit('equivalence: scan_out is not declared as expected in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PY
cp -r "$stages" "$work/in/stages"

# Write the job
# The reference holds x (findings), so golden_x is dont_care, and with three
# clocks the pulse guard is off. scan_en is held low, as in functional mode,
# and both designs start from all three resets.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: masonry_snb"
  echo "verilog_design2_top: masonry_snb"
  echo "liberty_files: [$(IFS=,; echo "${libs[*]}" | sed 's/,/, /g')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_link, clk_apb]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_core_n: 0, rst_link_n: 0, rst_apb_n: 0}"
  echo "reset_cycles: 4"
  echo "hints: ['in/stages']"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Prove; only exit 0 passes
echo "equivalence: proving in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
