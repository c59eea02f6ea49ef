#!/bin/bash
# Usage: scripts/scan_shift.sh LEVEL [NETLIST ...], with LEVEL srpe_slice or srpe.
# The netlists default to the level's last netlist and those of its blocks.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
shift
case $level in
  srpe_slice)
    netlists=(build/srpe_slice/close.v)
    define=""
    ;;
  srpe)
    netlists=(build/srpe_slice/close.v build/srpe/patch.v)
    define=-DSCAN_TOP
    ;;
  *)
    echo "unknown level $level" >&2
    exit 2
    ;;
esac
if [ $# -gt 0 ]; then
  netlists=("$@")
fi
out=${SCAN_OUT:-build/scan/$level}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"
start=$SECONDS
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || { echo "scan shift: missing netlist $netlist" >&2; exit 1; }
  echo "scan shift: netlist $netlist ($(stat -c %y "$netlist" | cut -c1-19))"
done

# CELL MODELS
# Yosys writes a model of every cell from its Liberty function. It skips the
# clock gate, whose model is written by hand.
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*)
read_libs=""
for lib in $libs; do
  read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
done
yosys -q -l "$out/yosys.log" -p "$read_libs write_verilog -noattr $out/cells.v" > /dev/null

# Tap, fill and decap cells have no pins and no function, so they get empty modules.
grep -h -o -E '^ *[A-Za-z0-9_]+ +[^ ]+ +\( *\) *;' "${netlists[@]}" | awk '{print $1}' | sort -u |
  while read -r cell; do
    grep -q "^module $cell(" "$out/cells.v" || echo "module $cell; endmodule"
  done > "$out/physical.v"
models=("$out/cells.v" tests/scan/icg_cells.v "$out/physical.v")

# The cell bench checks the flops and the clock gate against these Liberty
# functions, so the kit must still give them.
seq_libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_*.lib)
awk '/^  cell \(/ { cell = $2; kind = cell; sub(/^\(/, "", kind); sub(/x[0-9].*/, "", kind) }
     /next_state/ && (kind == "SDFH" || kind == "DFFHQN") { $1 = $1; print kind, $0 }
     cell ~ /^\(ICGx1_ASAP7_75t_(L|R|SL)\)$/ && /statetable|: [HLN] *[,"]|state_function/ { gsub(/[ \\]/, ""); print "ICG", $0 }' \
  $seq_libs | LC_ALL=C sort | uniq -c | sed 's/^ *//' > "$out/liberty_functions.txt"
cat > "$out/liberty_expected.txt" <<'EOF'
9 DFFHQN next_state : "!D";
3 ICG H--:-:N";}
3 ICG LHH:-:H,
3 ICG LHL:-:H,
3 ICG LLH:-:H,
3 ICG state_function:"CLK&IQ";
3 ICG statetable("CLKENASE","IQ"){
3 ICG table:"LLL:-:L,
12 SDFH next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)";
EOF
if ! diff "$out/liberty_expected.txt" "$out/liberty_functions.txt"; then
  echo "scan shift: FAIL, the kit's sequential functions differ from those the cell bench checks"
  exit 1
fi
iverilog -g2012 -o "$out/scan_cells" -s scan_cells_tb tests/scan/scan_cells_tb.sv "${models[@]}"
vvp -n "$out/scan_cells" | tee "$out/scan_cells.log" | grep -v '\$finish'
grep -q "^SCAN CELLS PASS" "$out/scan_cells.log"

# CHAINS
# Lengths, polarities and clocks are traced in the netlist itself. A broken
# chain still goes to simulation, so the bench shows how its output behaves.
yosys -q -l "$out/netlist.log" -p "read_verilog -lib ${models[*]}; read_verilog -sv -lib sim/fakeram_256x64.sv sim/fakeram_256x128.sv;
  read_verilog ${netlists[*]}; hierarchy -check -top $level; write_json $out/netlist.json" > /dev/null
trace=0
python3 scripts/scan_chains.py "$out/netlist.json" "$level" "$out/chains.txt" "$out/chains.mem" "$out/chain_order.txt" || trace=1

# SHIFT
# Verilator by default. SCAN_SIM=icarus runs the same bench in four states,
# which takes about 2 minutes for the slice and 44 for the top.
sources=(tests/scan/scan_shift_tb.sv "${models[@]}" sim/fakeram_256x64.sv sim/fakeram_256x128.sv "${netlists[@]}")
if [ "${SCAN_SIM:-verilator}" = icarus ]; then
  iverilog -g2012 $define -o "$out/scan_shift" -s scan_shift_tb "${sources[@]}"
  simulate=(vvp -n "$out/scan_shift")
else
  if ! verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -j 4 $define --top-module scan_shift_tb \
      --Mdir "$out/verilator" -o scan_shift "${sources[@]}" > "$out/verilator.log" 2>&1; then
    tail -20 "$out/verilator.log"
    exit 1
  fi
  simulate=("$out/verilator/scan_shift")
fi
"${simulate[@]}" +chains="$out/chains.mem" | tee "$out/scan_shift.log" | grep -v -E '\$finish|^- '
echo "scan shift: $level, $((SECONDS - start)) s"
if [ $trace = 1 ] || ! grep -q "^SCAN SHIFT PASS" "$out/scan_shift.log"; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
