#!/bin/bash
# usage: tools/sim_reset.sh reset_sim|clock_align [NETLIST|LAYOUT_DB]   (FAULT=1 or 2 plants a fault in a copy of the RTL)
set -euo pipefail
cd "$(dirname "$0")/.."

test=$1
netlist=${2:-}
fault=${FAULT:-0}
threads=${VERIFY_THREADS:-3}
PNR=${PNR:-laypnr}
SIM=${SIM:-poppy}
start=$SECONDS

out=${BUILD_DIR:-build/flow}/verify/$test
[ "$fault" != 0 ] && out=${out}_fault$fault
rm -rf "$out"
mkdir -p "$out"

failed=0
tests/cell_models.sh "$PLATFORM_DIR" "$out/cells.v"

# NETLIST FROM A LAYOUT DATABASE
# A planted fault runs on the RTL only.
if [ "$fault" = 0 ] && [[ $netlist == *.odb ]]; then
  LAYOUT_DB=$netlist LAYOUT_NETLIST=$out/$DESIGN.v $PNR -threads "$threads" -exit scripts/write_netlist.tcl \
    > "$out/layout.log" 2>&1 || { tail -5 "$out/layout.log"; echo "FAIL $test: no netlist from $netlist"; exit 1; }
  echo "netlist from $netlist"
  netlist=$out/$DESIGN.v
fi

# FAULT IN A COPY
# reset_sim: host_valid loses its reset. clock_align, FAULT=1: the forwarded
# clk_h gate takes the inverted root clock, so its edges fall between core
# edges. FAULT=2: the internal clk_h gate takes the forwarded gate's enable, so
# clk_h stops during a core reset instead of running at the core rate.
rtl=()
for file in $RTL_FILES; do
  rtl+=("$file")
done
if [ "$fault" != 0 ]; then
  mkdir -p "$out/rtl"
  case $test$fault in
    reset_sim1)
      target=rtl/rbt_fmt.sv
      sed "/^ *host_valid <= 1'b0;/d" "$target" > "$out/rtl/$(basename "$target")"
      ;;
    clock_align1)
      target=rtl/rbt_clock_gen.sv
      awk '/u_gate_h_out/ { inside = 1 } inside && /\.clk / { sub(/\(clk_root\)/, "(~clk_root)"); inside = 0 } { print }' \
        "$target" > "$out/rtl/$(basename "$target")"
      ;;
    clock_align2)
      target=rtl/rbt_clock_gen.sv
      awk '/u_gate_h / { inside = 1 } inside && /\.en / { sub(/\(enable_h\)/, "(enable_h_out)"); inside = 0 } { print }' \
        "$target" > "$out/rtl/$(basename "$target")"
      ;;
    *)
      echo "FAIL $test: no fault $fault"
      exit 1
      ;;
  esac
  if cmp -s "$target" "$out/rtl/$(basename "$target")"; then
    echo "FAIL $test: the fault could not be planted in $target"
    exit 1
  fi
  diff "$target" "$out/rtl/$(basename "$target")" | sed 's/^/fault: /' | head -4 || true
  rtl=("${rtl[@]/#$target/$out/rtl/$(basename "$target")}")
  netlist=
fi

# RUNS
run() {
  local name=$1
  shift
  local begin=$SECONDS
  set +e
  $SIM sim "$out/cells.v" tb/macros/*.sv "$@" "tests/${test}_tb.sv" --top "${test}_tb" -nospecify --threads 1 \
    > "$out/$name.log" 2>&1
  local result=$?
  set -e
  local line
  line=$(grep -E "(PASS|FAIL) $test" "$out/$name.log" | tail -1 | sed 's/^ERROR: [^ ]* //')
  if [ "$result" -ne 0 ] || [[ $line != PASS* ]]; then
    grep -E '^(cycle|core edge) |unknown in' "$out/$name.log" | head -8 || true
    [ -n "$line" ] || line="FAIL $test: no verdict, see $out/$name.log"
    failed=1
  fi
  echo "${line/$test:/$test $name:} ($((SECONDS - begin)) s)"
}

run rtl "${rtl[@]}"
if [ -n "$netlist" ]; then
  run netlist +define+NETLIST "$netlist"
fi

exit $failed
