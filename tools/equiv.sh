#!/bin/bash
# usage: tools/equiv.sh LAYOUT_DB|NETLIST FLOW_NETLIST   (FAULT=1 changes one gate of the candidate)
set -euo pipefail
cd "$(dirname "$0")/.."

layout_db=$1
flow_netlist=$2
fault=${FAULT:-0}
threads=${VERIFY_THREADS:-3}
budget=${EQUIV_BUDGET_S:-1200}
SYNTH=${SYNTH:-gatesyn}
PNR=${PNR:-laypnr}
EQUIV=${EQUIV:-eqcheck}
start=$SECONDS

# The checker refuses paths through a symbolic link, and build/ is one.
out=$(readlink -f "${BUILD_DIR:-build/flow}")/verify/equiv
[ "$fault" = 1 ] && out=${out}_fault
rm -rf "$out"
mkdir -p "$out/in"

fail() {
  echo "FAIL equiv: $1 ($((SECONDS - start)) s)"
  exit 1
}

# SYNTHESIS WITH STAGES
THREADS=$threads SYNTH_DIR=$out/in/synth EQUIV_STAGES=$out/in/stages \
  $SYNTH tools/equiv_synth.tcl > "$out/synth.log" 2>&1 || { tail -5 "$out/synth.log"; fail "synthesis"; }
if ! cmp -s "$out/in/synth/$DESIGN.v" "$flow_netlist"; then
  echo "note: this synthesis differs from $flow_netlist, so the stages guide the search less"
fi

# REFERENCE
libs=()
for lib in $CELL_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
$SYNTH ref --top "$DESIGN" "${libs[@]}" --remove-port scan_out -o "$out/in/ref.v" --findings "$out/in/ref.findings" \
  $RTL_FILES > "$out/ref.log" 2>&1 || { tail -5 "$out/ref.log"; fail "reference"; }

# CANDIDATE
# The netlist is written from the layout checkpoint, unless a netlist is given. Its copy loses the scan
# outputs, which the reference does not have.
if [[ $layout_db == *.v ]]; then
  cp "$layout_db" "$out/layout.v"
else
  LAYOUT_DB=$layout_db LAYOUT_NETLIST=$out/layout.v $PNR -threads "$threads" -exit scripts/write_netlist.tcl \
    > "$out/layout.log" 2>&1 || { tail -5 "$out/layout.log"; fail "netlist from $layout_db"; }
fi
python3 tools/remove_port.py "$out/layout.v" "$out/in/$DESIGN.v" scan_out || fail "scan port removal"

# The gate that drives rx_ready is swapped between inverter and buffer, so the
# difference shows at a port.
if [ "$fault" = 1 ]; then
  python3 tools/change_gate.py "$out/in/$DESIGN.v" rx_ready | sed 's/^/fault: /' || fail "no gate to change"
fi

# JOB
# Several clocks turn the control rule off, so glitches and crossings go
# unchecked here. The reference has x on reads past the end of a few arrays,
# which synthesis may fill with any value.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$DESIGN.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN"
  echo "verilog_design2_top: $DESIGN"
  echo "liberty_files: [$(for lib in $CELL_LIBS $MACRO_LIBS; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [clk_core, scan_clk]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R]"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

# CHECK
set +e
(cd "$out" && $EQUIV --config job.yaml > run.log 2>&1)
result=$?
set -e
tail -3 "$out/run.log"
case $result in
  0) echo "PASS equiv: $(basename "$layout_db") equals the RTL ($((SECONDS - start)) s)" ;;
  1) fail "$(basename "$layout_db") differs from the RTL, see $out/run.log" ;;
  2) fail "no answer within the budget, see $out/run.log" ;;
  *) fail "checker exit $result, see $out/run.log" ;;
esac
