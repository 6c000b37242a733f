#!/bin/bash
# usage: tools/sim_scan.sh LAYOUT_DB CHAIN_RECORD   (FAULT=1 rewires one scan input)
set -euo pipefail
cd "$(dirname "$0")/.."

layout_db=$1
chains=$2
fault=${FAULT:-0}
threads=${VERIFY_THREADS:-3}
PNR=${PNR:-laypnr}
SIM=${SIM:-poppy}
start=$SECONDS

out=${BUILD_DIR:-build/flow}/verify/scan
[ "$fault" = 1 ] && out=${out}_fault
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "FAIL scan_sim: $1 ($((SECONDS - start)) s)"
  exit 1
}

# NETLIST AND CELL MODELS
LAYOUT_DB=$layout_db LAYOUT_NETLIST=$out/$DESIGN.v $PNR -threads "$threads" -exit scripts/write_netlist.tcl \
  > "$out/layout.log" 2>&1 || { tail -5 "$out/layout.log"; fail "netlist from $layout_db"; }
tests/cell_models.sh "$PLATFORM_DIR" "$out/cells.v"

if [ "$fault" = 1 ]; then
  python3 tools/break_chain.py "$out/$DESIGN.v" "$chains" "$out/$DESIGN.broken.v" 5 1000 || fail "no chain to break"
  mv "$out/$DESIGN.broken.v" "$out/$DESIGN.v"
fi

# CHAIN LENGTHS
awk -F '\t' 'NR > 1 { count[$1]++ } END { for (c = 0; c < 16; c++) printf "%x\n", count[c] }' "$chains" > "$out/lengths.hex"

# SHIFT
set +e
$SIM sim "$out/cells.v" tb/macros/*.sv "$out/$DESIGN.v" tests/scan_shift_tb.sv --top scan_shift_tb -nospecify \
  --threads 1 +lengths="$out/lengths.hex" > "$out/sim.log" 2>&1
result=$?
set -e
grep -E '^chain ' "$out/sim.log" | grep -E 'wrong' || true
if [ "$result" -ne 0 ] || ! grep -q '^PASS scan_sim' "$out/sim.log"; then
  grep -m 3 -E 'FAIL|rror' "$out/sim.log" || tail -5 "$out/sim.log"
  fail "see $out/sim.log"
fi
echo "$(grep '^PASS scan_sim' "$out/sim.log") ($((SECONDS - start)) s)"
