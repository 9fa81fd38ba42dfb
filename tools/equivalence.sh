#!/bin/bash
set -euo pipefail
HINTS=$(realpath "$HINTS")
root=$(pwd)
netlist=$(realpath "$1")
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

source_files=$(grep -v -e '^\s*#' -e '^\s*//' -e '^\s*$' "$RTL_LIST" | sed "s|^|$root/|")
platform=$FLOW_HOME/platforms/asap7
libs=""
for flavour in LVT RVT SLVT; do
    for kind in SEQ INVBUF SIMPLE AO OA; do
        libs="$libs $(ls $platform/lib/NLDM/asap7sc7p5t_${kind}_${flavour}_SS_nldm_2*.lib*)"
    done
done
libs="$libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram7_64x256.lib"
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so neither side keeps it.
cd "$work"
gatesyn ref --top "$TOP" $lib_flags --remove-port scan_out --threads "$THREADS" --findings findings.txt \
    -o in/ref.v $source_files > ref.log 2>&1

# Where the RTL leaves a value open (a read past an array's end), any value of the netlist passes.
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case)\b' findings.txt; then
    golden_x=dont_care
fi

# The synthesis stages guide the search. A copy keeps them fixed while the flow goes on.
cp -r "$HINTS" in/hints

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" in/net.v <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
body = re.sub(r"\boutput\s*(\[[^\]]*\])?\s*scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + " scan_out;", body)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

# JOB
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [core_clk, apb_clk, scan_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {core_rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
YAML
eqcheck --config job.yaml
