#!/bin/sh
# ============================================================================
# check_xreset.sh
# Four-state output check after reset under Icarus Verilog
# ============================================================================
# Usage: tests/check_xreset.sh [PATCH]
# With a patch, the check runs on a patched scratch copy of rtl/. RTL_DIR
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
  out=$checks/xreset_$(basename "$patch_file" .patch)
  rm -rf "$out/source"
  mkdir -p "$out/source"
  cp -r "$rtl_source" "$out/source/rtl"
  patch -s -p1 -d "$out/source" < "$patch_file"
  rtl_dir=$out/source/rtl
else
  out=$checks/xreset
  rtl_dir=$rtl_source
fi
mkdir -p "$out"

tests/copy_cells.sh build/checks/cells
models=""
for model in ${CELL_MODELS:-}; do
  models="$models -l $model"
done

rtl_files="$rtl_dir/dcs_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/dcs_pkg\.sv$')"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Specify blocks stay off, so the cells have no delay. The assertions are
# left out because Icarus does not read concurrent assertions.
start=$(date +%s)

rm -f "$out/xreset.vvp"
build_status=0
iverilog -g2012 -gno-assertions -o "$out/xreset.vvp" -s xreset_tb \
  tests/xreset_tb.sv $rtl_files tb/fakeram7_256x32.sv tb/fakeram_256x64.sv \
  -y build/checks/cells \
  -l build/checks/cells/asap7sc7p5t_SEQ_SLVT_TT_220101.v \
  -l build/checks/cells/asap7sc7p5t_INVBUF_SLVT_TT_201020.v \
  -l build/checks/cells/asap7sc7p5t_SIMPLE_SLVT_TT_201020.v \
  -l build/checks/cells/asap7sc7p5t_AO_SLVT_TT_201020.v $models \
  > "$out/build.log" 2>&1 || build_status=$?
built=$(date +%s)

if [ "$build_status" -ne 0 ] || [ ! -s "$out/xreset.vvp" ]; then
  grep -E 'error|sorry|assert' "$out/build.log" | grep -v 'ifnone with an edge' | sort -u | head -20
  echo "check_xreset: Icarus could not build the design (see $out/build.log)"
  echo "check_xreset: FAIL"
  rm -f "$out/xreset.vvp"
  exit 1
fi

status=0
timeout 600 vvp -n "$out/xreset.vvp" > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)

grep -E '^(ERROR|FIGURE|CHECK)' "$out/run.log" || true
echo "check_xreset: build $((built - start)) s, run $((done_at - built)) s, log $out/run.log"

if [ "$status" -ne 0 ] || ! grep -qx 'CHECK PASS' "$out/run.log" ||
   grep -qE '^(CHECK FAIL|ERROR)' "$out/run.log"; then
  echo "check_xreset: FAIL"
  exit 1
fi
echo "check_xreset: PASS"
