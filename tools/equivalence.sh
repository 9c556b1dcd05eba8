#!/bin/sh
# eqcheck of a level's last flow netlist against its RTL, with the scan outputs taken off both
# usage: equivalence.sh LEVEL NETLIST STAGES FOLDER -- LIBS -- RTL...
set -eu
level=$1 netlist=$2 stages=$3 folder=$4
shift 5
libs=""
while [ "$1" != "--" ]; do libs="$libs $1"; shift; done
shift

# eqcheck refuses links in its path and inputs in its own folder
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(readlink -f "$folder")

lib_options=""
for lib in $libs; do lib_options="$lib_options --lib $lib"; done
gatesyn ref --top "$level" $lib_options --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "$@"

python3 - "$netlist" "$folder/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header, body = text.split(";", 1)
header = re.sub(r"\s*scan_out,", "", header)
header = re.sub(r",\s*scan_out\)", ")", header)
body = re.sub(r"^\s*output\s+(\[[0-9:]+\]\s+)?scan_out;", r" wire \1scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(header + ";" + body)
PY
cp -r "$stages" "$folder/in/stages"

# an x of the RTL may then take any value, as synthesis was free to choose one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  golden_x=dont_care
fi

lib_list=$(for lib in $libs; do printf "'%s', " "$(readlink -f "$lib")"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0, scan_mode: 0}
reset: {rst_core_n: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1800
threads: 4
report_json: 'report.json'
log_file: 'equivalence.log'
JOB

cd "$folder"
eqcheck --config job.yaml
