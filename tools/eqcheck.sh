#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST STAGES WORK THREADS RTL_FILES...
set -euo pipefail

netlist=$1
stages=$2
work=$3
threads=$4
shift 4
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# the checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$cells" "$work/in/cells.lib"
cp "$sram" "$work/in/sram.lib"
cp -r "$stages" "$work/in/stages"

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top mallet_pie --lib "$cells" --lib "$sram" --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.found" "$@"

# netlist copy with the scan outputs turned into inner wires
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^(\s*)output(\s+(?:wire\s+)?\[7:0\]\s+scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PY

# an x or an undriven net in the RTL may then take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|z) ' "$work/in/reference.found" | sed 's/^/reference finding: /'
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'mallet_pie'
verilog_design2_top: 'mallet_pie'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
max_reported_differences: ${EQCHECK_MAX_DIFFERENCES:-16}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
