#!/bin/sh
# ============================================================================
# rate_switch_gate_cells.sh
# Kit cell models for timed gate-level simulation under Icarus
# ============================================================================
# Usage: tests/rate_switch_gate_cells.sh FILE
#
# The kit ships its behavioural models only as RVT (_R). The routed netlist
# uses LVT (_L), RVT and SLVT (_SL) cells of the same functions, so one file
# gets a copy of every model under each suffix, with the user primitives
# once. The copies differ from the kit in four ways, none of which touches
# a cell's function:
#   - each specify path takes its rise and fall delay from the parameters
#     P_<from>_<to>_R and P_<from>_<to>_F (default 0) in place of the
#     constant 0, so that the SDF delays of an instance are set when the
#     netlist is built (tests/rate_switch_gate_prep.sh annotate). Icarus's
#     $sdf_annotate looks every name up among all the instances of a scope,
#     which on a flat netlist of 55,000 cells takes hours;
#   - timescale 1ps/1fs in place of 1ns/10ps, so that SDF delays keep their
#     femtoseconds (a rise/fall difference of a fraction of a ps is what the
#     rate switch test measures);
#   - the timing checks and the "Additional timing gates" that only form
#     their conditions are left out, and each delayed signal of a check is
#     one assign from its input. Icarus runs no timing checks and makes each
#     check's delayed signals copies of the inputs, so a flop's clock drove
#     its delayed clock through some twenty copies, which took half the
#     run time;
#   - 'ifnone' before an edge-sensitive path, which Icarus cannot elaborate,
#     is left out with its path (three paths of set/reset flops, which the
#     design does not use).

set -e

out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if ! ls "$kit"/*RVT*.v > /dev/null 2>&1; then
  echo "rate_switch_gate_cells: no RVT cell models in $kit" >&2
  exit 1
fi
mkdir -p "$(dirname "$out")"

# $1: 1 to keep the primitives
edit() {
  awk -v keep_udp="$1" '
    /^primitive /                         { in_udp = 1 }
    in_udp                                { if (keep_udp) print; if (/^endprimitive/) in_udp = 0; next }
    /`timescale/                          { print "`timescale 1ps/1fs"; next }
    /Additional timing gates/             { skip = 1; next }
    skip && /^[ \t]*specify/              { skip = 0 }
    skip                                  { next }
    /^[ \t]*ifnone[ \t]*\((pos|neg)edge/  { next }
    /^[ \t]*\$(setuphold|setup|hold|recovery|removal|recrem|width|period|skew|nochange)/ { next }
    # The first declaration of delayed signals, after the notifier, names
    # those of the timing checks; later ones belong to the cell functions
    /^[ \t]*reg[ \t]+notifier;/         { check_wires = 1 }
    /^[ \t]*wire[ \t]+delayed_/ && check_wires {
      check_wires = 0
      if (held) body[++lines] = $0; else print
      list = $0; sub(/^[ \t]*wire[ \t]+/, "", list); gsub(/[ \t;]/, "", list)
      n_delayed = split(list, delayed, ",")
      for (i = 1; i <= n_delayed; i++) {
        source = delayed[i]; sub(/^delayed_/, "", source)
        text = "\tassign " delayed[i] " = " source ";"
        if (held) body[++lines] = text; else print text
      }
      next
    }
    # Module header: the delay parameters of the module follow it
    /^module /                            { module_line = $0; held = 1; paths = ""; lines = 0; next }
    held {
      body[++lines] = $0
      if ($0 ~ /=>/ && $0 ~ /= *0;/) {
        path = $0
        sub(/^[^(]*\( */, "", path)
        sub(/^(posedge|negedge) +/, "", path)
        from = path; sub(/ *=>.*/, "", from)
        to = path; sub(/^[^>]*> *\(? */, "", to); sub(/[^A-Za-z0-9_].*/, "", to)
        name = "P_" from "_" to
        sub(/= *0;/, "= (" name "_R, " name "_F);", body[lines])
        if (index(paths, " " name " ") == 0) paths = paths " " name " "
      }
      if ($0 ~ /^endmodule/) {
        print module_line
        n = split(paths, names, " ")
        for (i = 1; i <= n; i++)
          printf "\tparameter real %s_R = 0.0;\n\tparameter real %s_F = 0.0;\n", names[i], names[i]
        for (i = 1; i <= lines; i++) print body[i]
        held = 0
      }
      next
    }
    { print }
  '
}

{
  for model in "$kit"/*RVT*.v; do
    edit 1 < "$model"
  done
  for suffix in L SL; do
    for model in "$kit"/*RVT*.v; do
      sed -E "s/\b([A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$suffix/g" "$model" | edit 0
    done
  done
} > "$out.new"
mv "$out.new" "$out"
