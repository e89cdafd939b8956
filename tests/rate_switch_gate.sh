#!/bin/sh
# ============================================================================
# rate_switch_gate.sh
# Rate switch of the routed netlist with SDF delays, one corner, under Icarus
# ============================================================================
# Usage: tests/rate_switch_gate.sh OUT CORNER SDF STATES NETLIST [EDIT.sed]
#
# OUT is the folder of this run, CORNER slow, fast or typ, SDF and STATES
# what scripts/write_sdf.tcl wrote for that corner from the database whose
# routed netlist is NETLIST. EDIT is a sed script applied to the netlist (a
# bad case); its '# Require:' lines name text that the edited netlist must
# hold, so that an edit that no longer applies fails rather than passes.
#
# The delays are written into the netlist (tests/rate_switch_gate_prep.sh
# annotate) rather than read by $sdf_annotate, which takes hours on a flat
# netlist of this size. The SS run takes the max column of the SDF triples
# and the FF run the min column (the slow and fast ends of the corner), TT
# the max column; RSG_COLUMN=min|max sets it. The cells from the PLL pins
# to the root keep their delays to the femtosecond, and the others are
# rounded to RSG_ROUND_PS (default 1 ps, 0 for none), which saves a third of
# the run time. RSG_SWITCH_PAIRS sets the number of switches (two per pair,
# default 2).
#
# RSG_BENCH names another bench in tests/ that runs on the same prepared
# netlist (scan_mode_gate_tb for the scan_mode changes), and RSG_PLUSARGS
# passes plusargs to it, such as +case=NAME for a bad case.

set -e
cd "$(dirname "$0")/.."

out=$1
corner=$2
sdf=$3
states=$4
netlist=$5
edit=$6

root=u_clock_control.u_core_mux.u_out
reg_root=u_clock_control.u_reg_mux.u_out
pairs=${RSG_SWITCH_PAIRS:-2}
bench=${RSG_BENCH:-rate_switch_gate_tb}
if [ ! -s "tests/$bench.sv" ]; then
  echo "rate_switch_gate: no bench tests/$bench.sv"
  echo "rate_switch_gate $corner: FAIL"
  exit 1
fi
case "$corner" in
  fast) column=${RSG_COLUMN:-min} ;;
  *)    column=${RSG_COLUMN:-max} ;;
esac

for file in "$sdf" "$states" "$netlist" $edit; do
  if [ ! -s "$file" ]; then
    echo "rate_switch_gate: $file is missing or empty"
    echo "rate_switch_gate $corner: FAIL"
    exit 1
  fi
done

mkdir -p "$out"
rm -f "$out/run.log" "$out/result.txt"
log=$out/prep.log

# ----------------------------------------------------------------------------
# Inputs for Icarus
# ----------------------------------------------------------------------------

start=$(date +%s)

tests/rate_switch_gate_cells.sh "$out/cells.v"
for model in fakeram7_256x32 fakeram_256x64; do
  sed "s/^module $model\b/module ${model}_core/" "tb/$model.sv"
done > "$out/rams_core.sv"

tests/rate_switch_gate_prep.sh netlist "$netlist" "$out/plain.v" $edit 2> "$log"
if [ -n "$edit" ]; then
  sed -n 's/^# Require: *//p' "$edit" | while IFS= read -r text; do
    if ! grep -qF -- "$text" "$out/plain.v"; then
      echo "rate_switch_gate: the edit $edit did not apply ('$text' is not in the netlist)"
      exit 1
    fi
  done
fi
tests/rate_switch_gate_prep.sh sdf "$sdf" "$states" "$out/icarus.sdf" 2>> "$log"
# Arcs from each PLL pin to the root, for the rise/fall balance. Their cells
# keep their delays to the femtosecond; the rest are rounded to 1 ps.
rm -f "$out/exact_cells.txt"
ARC_CELLS=$out/exact_cells.txt tests/rate_switch_gate_prep.sh arcs "$out/icarus.sdf" "$column" \
  pll_a_clk "$root" > "$out/arcs_pll_a.txt" || { cat "$out/arcs_pll_a.txt"; exit 1; }
ARC_CELLS=$out/exact_cells.txt HALF_PERIOD=800 tests/rate_switch_gate_prep.sh arcs "$out/icarus.sdf" \
  "$column" pll_b_clk "$root" > "$out/arcs_pll_b.txt" || { cat "$out/arcs_pll_b.txt"; exit 1; }

EXACT_CELLS=$out/exact_cells.txt ROUND_PS=${RSG_ROUND_PS:-1} \
  tests/rate_switch_gate_prep.sh annotate "$out/plain.v" "$out/icarus.sdf" "$out/cells.v" "$column" \
  "$out/netlist.v" 2>> "$log"
rm -f "$out/plain.v"
cat "$log"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

plain_root=$(echo "$root" | sed 's/\./__/g')
plain_reg_root=$(echo "$reg_root" | sed 's/\./__/g')

# Token flops of the PLL select, which the benches start at a known value
tokens=
for side in a b; do
  token=u_clock_control__pass_${side}_S_DFF_P_
  if ! grep -q " $token " "$out/netlist.v"; then
    echo "rate_switch_gate $corner: no token flop $token in the netlist"
    echo "rate_switch_gate $corner: FAIL"
    exit 1
  fi
  tokens="$tokens -DRSG_TOKEN_$(echo $side | tr a-z A-Z)=dut.$token"
done
parameters=
if [ "$bench" = rate_switch_gate_tb ]; then
  parameters="-Prate_switch_gate_tb.SWITCH_PAIRS=$pairs"
fi
rm -f "$out/sim.vvp"
if ! iverilog -g2012 -gspecify -o "$out/sim.vvp" \
       -s "$bench" $parameters \
       "-DRSG_ROOT=dut.$plain_root.Y" "-DRSG_REG_ROOT=dut.$plain_reg_root.Y" $tokens \
       "tests/$bench.sv" "$out/netlist.v" "$out/cells.v" \
       "$out/rams_core.sv" tests/rate_switch_gate_rams.sv > "$out/build.log" 2>&1; then
  grep -v 'Timing checks are not supported' "$out/build.log" | head -20
  echo "rate_switch_gate $corner: Icarus could not build the netlist (see $out/build.log)"
  echo "rate_switch_gate $corner: FAIL"
  exit 1
fi
built=$(date +%s)

# vvp ignores SIGTERM, so the time limit kills it
status=0
timeout -s KILL "${RSG_TIME_LIMIT:-3600}" vvp -n "$out/sim.vvp" +progress ${RSG_PLUSARGS:-} \
  > "$out/run.log" 2>&1 || status=$?
done_at=$(date +%s)
rm -f "$out/sim.vvp"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

{
  if [ "$bench" = rate_switch_gate_tb ]; then
    echo "CORNER $corner, SDF column $column, $((2 * pairs)) switches"
  else
    echo "CORNER $corner, SDF column $column, bench $bench ${RSG_PLUSARGS:-}"
  fi
  echo "SOURCE $netlist, $sdf"
  grep -E "^(ERROR|FIGURE|SWITCH|CHANGE|NOTE|CASE|CHECK)" "$out/run.log" || true
  echo "ARCS pll_a_clk to the root, half period 588.235 ps"
  cat "$out/arcs_pll_a.txt"
  echo "ARCS pll_b_clk to the root, half period 800 ps"
  cat "$out/arcs_pll_b.txt"
  echo "TIME prepare $((built - start)) s (build included), simulate $((done_at - built)) s"
} > "$out/result.txt"
cat "$out/result.txt"

if grep -q ' [1-9][0-9]* IOPATHs without a path in the model' "$log"; then
  echo "rate_switch_gate $corner: some SDF arcs have no path in the cell models (see $log)"
  echo "rate_switch_gate $corner: FAIL"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -qx 'CHECK PASS' "$out/run.log"; then
  echo "rate_switch_gate $corner: FAIL (log $out/run.log)"
  exit 1
fi
echo "rate_switch_gate $corner: PASS"
