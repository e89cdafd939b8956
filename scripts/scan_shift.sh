#!/bin/sh
# ============================================================================
# scan_shift.sh
# Scan shift simulation of the stitched netlist
# ============================================================================
# Usage: scripts/scan_shift.sh
# SCAN_NETLIST names the netlist, or SCAN_DB a stitched database to write it
# from (default build/flow/final.odb). SCAN_CHAINS is the back end's chain
# report and SCAN_OUT the work folder.

set -e
cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/flow/final.odb}
chains=${SCAN_CHAINS:-build/flow/reports/scan_chains.txt}
out=${SCAN_OUT:-build/checks/scan_shift}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "CHECK FAIL $1"
  exit 1
}

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist and expected chains
# ----------------------------------------------------------------------------

netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "no database $database"
  netlist=$out/netlist.v
  SCAN_DB=$database SCAN_NETLIST=$netlist \
    openroad -no_init -no_splash -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 ||
    fail "the netlist could not be written from $database (see $out/netlist.log)"
fi
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"

plusargs=$(awk '$1 == "chain" && $3 == "length" && $5 == "inversions" {
                  printf "+length%d=%d +inversions%d=%d ", $2, $4, $2, $6 }' "$chains")
described=$(awk '$1 == "chain" && $3 == "length" { n++ } END { print n + 0 }' "$chains")
on_chains=$(awk '$1 == "chain" && $3 == "length" { n += $4 } END { print n + 0 }' "$chains")
scan_flops=$(grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$netlist" || true)

[ "$described" -eq 8 ] || fail "the chain report describes $described chains, not 8"
echo "scan_shift: $scan_flops scan flops in $netlist, $on_chains on the reported chains"
[ "$on_chains" -eq "$scan_flops" ] ||
  fail "the chains hold $on_chains flops but the netlist has $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit ships RVT models only. LVT and SLVT copies differ in the name
# suffix alone and are made here, under the work folder.
cells=$out/cells
rm -rf "$cells"
mkdir -p "$cells"
for model in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
  [ -f "$model" ] || fail "no cell models in $kit"
  name=$(basename "$model" .v)
  for flavour in R L SL; do
    sed -E "s/\b([A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$flavour/g" "$model" > "$cells/${name}_$flavour.v"
  done
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

rm -f "$out/scan_shift.vvp"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift_tb.sv "$netlist" tb/fakeram7_256x32.sv tb/fakeram_256x64.sv \
  "$cells"/*.v > "$out/build.log" 2>&1 ||
  fail "Icarus could not build the netlist (see $out/build.log)"

status=0
timeout 1200 vvp -n "$out/scan_shift.vvp" $plusargs > "$out/run.log" 2>&1 || status=$?
grep -E '^(FIGURE|CHECK)' "$out/run.log" || true

[ "$status" -eq 0 ] || fail "the simulation stopped with status $status (see $out/run.log)"
if grep -q '^CHECK FAIL' "$out/run.log" || ! grep -q '^CHECK PASS all 8 chains' "$out/run.log"; then
  exit 1
fi
