#!/bin/sh
# ============================================================================
# copy_cells.sh
# Run-time SLVT copies of the kit cell models
# ============================================================================
# The kit ships its behavioural models only as RVT (_R). The RTL instantiates
# SLVT cells (_SL), whose function is the same, so the module names are
# renamed in a copy under the build folder. Usage: copy_cells.sh DIRECTORY

set -e

target=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if ! ls "$kit"/*RVT*.v > /dev/null 2>&1; then
  echo "copy_cells: no RVT cell models in $kit" >&2
  exit 1
fi

# The checks run side by side under make -j and share the copies, so each
# copy is written aside and renamed into place: a check that is reading a
# model never sees it cut short by another check's copy.
mkdir -p "$target"
for model in "$kit"/*RVT*.v; do
  name=$(basename "$model" | sed 's/RVT/SLVT/')
  sed -E 's/\b([A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_SL/g' "$model" > "$target/$name.$$"
  mv -f "$target/$name.$$" "$target/$name"
done
