#!/bin/bash
# ============================================================================
# run_study.sh
# Duty study of the core clock select under routed conditions
# ============================================================================
# Usage: run_study.sh OUT DATABASE SLOW_SPEF FAST_SPEF
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=$1
database=$2
mkdir -p "$out/sweep" "$out/grid"
declare -A spef=([slow]=$3 [fast]=$4)
declare -A corner=([slow]=SS [fast]=FF)

# Conditions and parasitics of each corner
for name in slow fast; do
  ROUTED_DB=$database ROUTED_SPEF=${spef[$name]} ROUTED_CORNER=$name ROUTED_OUT=$out/conditions_$name.tcl \
    openroad -no_init -no_splash -threads 2 -exit "$here/conditions.tcl" > "$out/conditions_$name.log" 2>&1 &
  python3 "$here/mini_spef.py" "${spef[$name]}" "$out/parasitics_$name.spef"
done
wait
for name in slow fast; do
  test -s "$out/conditions_$name.tcl" || { tail "$out/conditions_$name.log"; exit 1; }
done

# One OpenSTA session per structure and corner, side by side
evaluate() {
  local name=$1 label=$2
  shift 2
  env ROUTED_SPEF="$out/parasitics_$name.spef" ROUTED_CORNER=${corner[$name]} \
    ROUTED_COND="$out/conditions_$name.tcl" ROUTED_NETS="$out/netlists/${label}_$name" "$@" \
    sta -no_splash -exit "$here/evaluate.tcl" > "$out/${label}_$name.log" 2>&1
}

# Sweep, the release's select first as the calibration
jobs=()
for topology in built nor2_inv nor3_inv nor2_nand2 nor2_aoi21 nor2_oai21; do
  for name in slow fast; do
    evaluate $name sweep/$topology ROUTED_TOPOS=$topology \
      ROUTED_OUT="$out/sweep/${topology}_${corner[$name]}.csv" &
    jobs+=($!)
  done
done
for job in "${jobs[@]}"; do
  wait "$job"
done
python3 "$here/summary.py" calibrate "$out"

# Finalists over the edge and wire grid
python3 "$here/summary.py" finalists "$out"
jobs=()
for part in "$out"/grid/finalists_*.txt; do
  label=grid/$(basename "$part" .txt)
  for name in slow fast; do
    evaluate $name "$label" ROUTED_FIXED="$part" ROUTED_OUT="$out/${label}_${corner[$name]}.csv" &
    jobs+=($!)
  done
done
for job in "${jobs[@]}"; do
  wait "$job"
done
python3 "$here/summary.py" tables "$out"
