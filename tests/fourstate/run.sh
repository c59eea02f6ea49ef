#!/bin/bash
# Four-state simulation of the RTL: no control output of the top may be unknown once the resets have acted.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/fourstate
mkdir -p "$out"
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/srpe.json'))['files']))")
if ! iverilog -g2012 -o "$out/srpe_fourstate" -s srpe_fourstate_tb -I rtl \
    $files sim/*.sv "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    tests/fourstate/srpe_fourstate_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  exit 1
fi
vvp -n "$out/srpe_fourstate" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
