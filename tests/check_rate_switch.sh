#!/bin/sh
# ============================================================================
# check_rate_switch.sh
# Rate switch test of the RTL under Verilator
# ============================================================================
# Usage: tests/check_rate_switch.sh [PATCH]
# With a patch, the test runs on a patched scratch copy of rtl/. RTL_DIR
# names another RTL folder to use in place of rtl/, CHECK_OUT another
# output folder than build/checks, and CELL_MODELS further cell models.

set -e
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

rtl_source=${RTL_DIR:-rtl}
checks=${CHECK_OUT:-build/checks}

patch_file=$1
if [ -n "$patch_file" ]; then
  out=$checks/rate_switch_$(basename "$patch_file" .patch)
  rm -rf "$out/source"
  mkdir -p "$out/source"
  cp -r "$rtl_source" "$out/source/rtl"
  patch -s -p1 -d "$out/source" < "$patch_file"
  rtl_dir=$out/source/rtl
else
  out=$checks/rate_switch
  rtl_dir=$rtl_source
fi
mkdir -p "$out"

tests/copy_cells.sh build/checks/cells
cells=""
for model in build/checks/cells/*.v ${CELL_MODELS:-}; do
  cells="$cells -v $model"
done

rtl_files="$rtl_dir/dcs_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/dcs_pkg\.sv$')"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1fs -j 8 \
  --top-module rate_switch_tb -Mdir "$out/obj" -o rate_switch_tb \
  $rtl_files tb/fakeram7_256x32.sv tb/fakeram_256x64.sv \
  tests/rate_switch_tb.sv $cells > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "check_rate_switch: build failed (see $out/build.log)"
  exit 1
}
built=$(date +%s)

status=0
timeout 600 "$out/obj/rate_switch_tb" > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)

grep -E "^(ERROR|FIGURE|CHECK|SWITCH)" "$out/run.log" || true
echo "check_rate_switch: build $((built - start)) s, run $((done_at - built)) s, log $out/run.log"

if [ "$status" -ne 0 ] || ! grep -qx 'CHECK PASS' "$out/run.log" ||
   grep -q '^CHECK FAIL' "$out/run.log"; then
  echo "check_rate_switch: FAIL"
  exit 1
fi
echo "check_rate_switch: PASS"
