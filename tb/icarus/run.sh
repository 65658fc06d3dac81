#!/bin/bash
# Four-state check: elaborates the RTL flat with Yosys and simulates it in Icarus from all-X registers.
# Usage: tb/icarus/run.sh [design.json]
set -euo pipefail
cd "$(dirname "$0")/../.."

design=${1:-design.json}
out=build/tb/icarus
mkdir -p "$out"
export TMPDIR=/tmp

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")

cat > "$out/elaborate.ys" <<YOSYS
read_liberty -lib $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
read_slang macros/fakeregfile_32x46.sv macros/fakeram7_128x64.sv $files --top stlf
hierarchy -top stlf
proc
flatten
bwmuxmap
opt_clean
write_verilog -noattr $out/stlf_flat.v
YOSYS
yosys -q -l "$out/yosys.log" -s "$out/elaborate.ys"

iverilog -g2012 -o "$out/xcheck.vvp" -s stlf_xcheck_tb tb/icarus/icg_model.v tb/icarus/stlf_xcheck_tb.sv "$out/stlf_flat.v"
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
