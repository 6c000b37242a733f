#!/bin/bash
# usage: tests/cell_models.sh PLATFORM_DIR OUTPUT
set -euo pipefail

models=$1/verilog/stdcell
out=$2
mkdir -p "$(dirname "$out")"
sources=$(ls "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)

# The kit ships RVT models only. LVT and SLVT cells behave alike, so they get
# renamed copies, without the primitives, which may be defined once.
{
  cat $sources "$models/empty.v"
  for vt in L SL; do
    cat $sources | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g"
  done
} > "$out"
