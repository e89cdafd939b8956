#!/bin/sh
# ============================================================================
# rate_switch_gate_prep.sh
# Netlist and SDF of a routed database in the form Icarus Verilog reads
# ============================================================================
# Usage:
#   tests/rate_switch_gate_prep.sh netlist IN.v OUT.v [EDIT.sed]
#   tests/rate_switch_gate_prep.sh sdf IN.sdf STATES OUT.sdf
#   tests/rate_switch_gate_prep.sh annotate NETLIST SDF CELLS min|max OUT.v
#   tests/rate_switch_gate_prep.sh arcs SDF min|max PORT ROOT_INSTANCE
#
# The SDF reaches the simulation through the netlist, not $sdf_annotate:
# Icarus's annotator looks each name up among all instances of a scope
# (about 12 kB of SDF a second on this flat netlist of 55,000 cells, hours
# in all), cannot find the escaped names of a flat netlist (it splits
# 'u_clock_control.u_gate_a.u_icg' at every '.'), and puts every
# conditional IOPATH on all paths between the same two pins, so the last
# one would win. So the names are made plain ('.' becomes '__', '[' and ']'
# become '_', '$' becomes '_S'; the netlist step checks they stay unique),
# the conditions are resolved here, and the delays are written into the
# netlist as path delay parameters of the cell models and delayed assigns.
#
# netlist: applies the optional sed edit (a bad case), leaves out the
#   physical-only cells (fillers, taps, decaps: instances without a
#   connection) and renames the escaped instances.
# sdf: renames the instances, leaves out the timing checks (Icarus runs
#   none), the fakeram IOPATHs (the simulation model has the Liberty's fixed
#   218 ps) and the wires into the macros, and resolves the conditional
#   IOPATHs. The unconditional IOPATH of an arc stays (OpenSTA writes the
#   Liberty's default arc there, the worst of the conditions). For a clock
#   cell listed in STATES (written by scripts/write_sdf.tcl) the COND whose
#   condition holds with the side inputs in their functional state
#   (constants as given, other clocks at rest low) follows it and so takes
#   effect: for an AND-OR select, the arc with the other legs off. An arc
#   with CONDs alone (XOR, XNOR) takes the worst of them field by field.
# annotate: writes the delays of one SDF column (written by the sdf step)
#   into a netlist written by the netlist step: each instance's IOPATH
#   delays become the path delay parameters of its cell model (see
#   tests/rate_switch_gate_cells.sh), and each wire delay a delayed assign
#   in front of its load pin. With ROUND_PS set, the delays of every cell
#   but those listed in the file EXACT_CELLS (and of the wires into them)
#   are rounded to that step, and wires that round to 0 are left out, so
#   that events share time slots (a third less run time) while the clock
#   path to the root keeps its femtoseconds. Wires to the block's output
#   ports are left out (the testbench reads the ports at the clock edges).
# arcs: lists the arcs from PORT to the output of ROOT_INSTANCE in an SDF
#   written by the sdf step, with the delay of each arc for the edge that a
#   rising and a falling PORT edge make, and the high phase at the root that
#   follows for a 50% clock of half period HALF_PERIOD (ps, default 588.235).
#   The cells of the path are appended to the file ARC_CELLS if it is set.

set -e

# mawk takes minutes on the netlist step that gawk does in seconds
AWK=$(command -v gawk || echo awk)

# Plain name of an instance: shared by both renaming steps
rename_awk='
function plain(name) {
  gsub(/\\/, "", name)
  gsub(/\./, "__", name)
  gsub(/[][]/, "_", name)
  gsub(/\$/, "_S", name)
  gsub(/[^A-Za-z0-9_]/, "_", name)
  return name
}'

case "$1" in

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist)
  in=$2
  out=$3
  edit=$4
  if [ -n "$edit" ]; then
    sed -f "$edit" "$in"
  else
    cat "$in"
  fi | awk "$rename_awk"'
    # An instance without a connection is a filler, tap or decap
    /^ [A-Za-z0-9_]+ [^ ]+ \(\);$/ { dropped++; next }
    /^ [A-Za-z0-9_]+ \\[^ ]+ / && $1 !~ /^(wire|input|output|inout|reg|assign|module)$/ {
      name = substr($2, 2)
      new = plain(name)
      if (new in seen) { print "rate_switch_gate_prep: " name " and " seen[new] " both become " new > "/dev/stderr"; clash = 1 }
      seen[new] = name
      sub(/\\[^ ]+ /, new " ")
      renamed++
    }
    { print }
    END {
      printf "rate_switch_gate_prep: %d physical-only cells left out, %d instances renamed\n", dropped, renamed > "/dev/stderr"
      if (clash) exit 1
    }' > "$out.new"
  mv "$out.new" "$out"
  ;;

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

sdf)
  in=$2
  states=$3
  out=$4
  awk -v states="$states" -v sdf_in="$in" "$rename_awk"'
    # ---- conditions: three-valued (0, 1, 2 for unknown) ----
    function tokenize(text,    n, c, i) {
      n = 0
      for (i = 1; i <= length(text); i++) {
        c = substr(text, i, 1)
        if (c ~ /[ \t]/) continue
        if (c ~ /[A-Za-z_0-9]/) {
          tok[++n] = c
          while (i < length(text) && substr(text, i + 1, 1) ~ /[A-Za-z_0-9'\'']/) tok[n] = tok[n] substr(text, ++i, 1)
        } else if ((c == "&" || c == "|" || c == "=") && substr(text, i + 1, 1) == c) {
          tok[++n] = c; i++
        } else {
          tok[++n] = c
        }
      }
      ntok = n; pos = 1
    }
    function value_of(name) {
      if (name ~ /^1.b1$|^1$/) return 1
      if (name ~ /^1.b0$|^0$/) return 0
      if (name == arc_src || !((cell, name) in state)) return 2
      v = state[cell, name]
      return v == "1" ? 1 : (v == "0" || v == "C") ? 0 : 2
    }
    function primary(    v) {
      if (tok[pos] == "(") { pos++; v = or_expr(); pos++; return v }
      if (tok[pos] == "~" || tok[pos] == "!") { pos++; v = primary(); return v == 2 ? 2 : 1 - v }
      return value_of(tok[pos++])
    }
    function and_expr(    v, w) {
      v = primary()
      while (tok[pos] == "&") { pos++; w = primary(); v = (v == 0 || w == 0) ? 0 : (v == 2 || w == 2) ? 2 : 1 }
      return v
    }
    function xor_expr(    v, w) {
      v = and_expr()
      while (tok[pos] == "^") { pos++; w = and_expr(); v = (v == 2 || w == 2) ? 2 : (v != w) }
      return v
    }
    function or_expr(    v, w) {
      v = xor_expr()
      while (tok[pos] == "|") { pos++; w = xor_expr(); v = (v == 1 || w == 1) ? 1 : (v == 2 || w == 2) ? 2 : 0 }
      return v
    }
    function holds(text) { tokenize(text); return or_expr() }

    function port_path(p,    k) {
      k = match(p, /\/[^\/]*$/)
      if (!k) return p
      return plain(substr(p, 1, k - 1)) substr(p, k)
    }
    function depth(line,    o, c) {
      o = gsub(/\(/, "(", line); c = gsub(/\)/, ")", line)
      return o - c
    }
    # An arc with conditional IOPATHs only (XOR, XNOR): the largest value of
    # each field over its conditions, as the unconditional IOPATH of the
    # other cells is
    function worst_of(key, n,    i, j, k, m, parts, field, best, text) {
      for (i = 1; i <= n; i++) {
        text = cond_line[key, i]
        sub(/^\(IOPATH [^ ]+ [^ ]+ /, "", text); sub(/\)$/, "", text)
        m = split(text, parts, " ")
        for (j = 1; j <= m; j++) {
          gsub(/[()]/, "", parts[j])
          k = split(parts[j], field, ":")
          for (f_i = 1; f_i <= k; f_i++)
            if (field[f_i] != "" && (!((j, f_i) in best) || field[f_i] + 0 > best[j, f_i] + 0))
              best[j, f_i] = field[f_i]
          count[j] = k
        }
      }
      text = "(IOPATH " key
      for (j = 1; j <= m; j++) {
        text = text " ("
        for (f_i = 1; f_i <= count[j]; f_i++)
          text = text (f_i > 1 ? ":" : "") (((j, f_i) in best) ? best[j, f_i] : "")
        text = text ")"
      }
      return text ")"
    }

    # At the end of a DELAY ABSOLUTE block: the chosen CONDs, then nothing else
    function flush_conds(    key, n) {
      for (key in cond_count) {
        n = cond_count[key]
        if (cond_true[key] == 1 && cond_unknown[key] == 0) {
          print "    " cond_line[key, cond_pick[key]]; resolved++
        } else if (!(key in plain_arc)) {
          print "    " worst_of(key, n); fallback++
        }
      }
      split("", cond_count); split("", cond_true); split("", cond_unknown)
      split("", cond_pick); split("", cond_line); split("", plain_arc)
    }

    BEGIN {
      # The macro instances, from their CELL entries further down the file
      while ((getline line < sdf_in) > 0) {
        if (line ~ /CELLTYPE "fakeram/) {
          getline line < sdf_in
          sub(/^ *\(INSTANCE */, "", line); sub(/\) *$/, "", line); gsub(/\\/, "", line)
          macro[line] = 1
        }
      }
      close(sdf_in)
      while ((getline line < states) > 0) {
        if (line ~ /^#/) continue
        n = split(line, f, " ")
        for (i = 2; i <= n; i++) { split(f[i], kv, "="); state[f[1], kv[1]] = kv[2] }
        state_cell[f[1]] = 1
      }
    }

    # Timing checks and the fakeram cells are left out whole
    skip > 0 { skip += depth($0); next }
    /^ *\(TIMINGCHECK/ { skip = depth($0); next }
    /^ \(CELL *$/ { held = $0; next }
    held != "" {
      if ($0 ~ /CELLTYPE "fakeram/) { skip = 1 + depth($0); held = ""; next }
      print held; held = ""
    }
    /^ *\(INSTANCE/ {
      name = $0; sub(/^ *\(INSTANCE */, "", name); sub(/\) *$/, "", name)
      gsub(/\\/, "", name)
      cell = name
      print "  (INSTANCE " plain(name) ")"
      next
    }
    # Icarus cannot put a wire delay on some bits of a bus input of the
    # macro models, so the wires into the macros have none. The macros hold
    # their inputs 50 ps in the Liberty and take them at the edge in the
    # model, which more than covers these wires (about 10 to 35 ps).
    /^ *\(INTERCONNECT / {
      to = $3; sub(/\/[^\/]*$/, "", to); gsub(/\\/, "", to)
      if (to in macro) { macro_wires++; next }
      print "    (INTERCONNECT " port_path($2) " " port_path($3) " " $4 " " $5
      next
    }
    /^ *\(COND / {
      pending_cond = $0; sub(/^ *\(COND */, "", pending_cond)
      next
    }
    pending_cond != "" {
      # The IOPATH of a COND, with one closing parenthesis too many
      iopath = $0; sub(/^ */, "", iopath); sub(/\)$/, "", iopath)
      split(iopath, f, " ")
      key = f[2] " " f[3]
      arc_src = f[2]
      n = ++cond_count[key]
      cond_line[key, n] = iopath
      if (cell in state_cell) {
        v = holds(pending_cond)
        if (v == 1) { cond_true[key]++; cond_pick[key] = n }
        if (v == 2) cond_unknown[key]++
      }
      pending_cond = ""
      conds++
      next
    }
    /^ *\(IOPATH / { plain_arc[$2 " " $3] = 1 }
    /^   \) *$/ { flush_conds() }
    { print }
    END {
      printf "rate_switch_gate_prep: %d wires into macros left out\n", macro_wires > "/dev/stderr"
      printf "rate_switch_gate_prep: %d conditional IOPATHs, %d arcs of clock cells set by their state, %d arcs without an unconditional IOPATH took the worst of their CONDs\n", conds, resolved, fallback > "/dev/stderr"
    }' "$in" > "$out.new"
  mv "$out.new" "$out"
  ;;

# ----------------------------------------------------------------------------
# Delays into the netlist
# ----------------------------------------------------------------------------

annotate)
  netlist=$2
  sdf=$3
  cells=$4
  column=$5
  out=$6
  $AWK -v sdf="$sdf" -v cells="$cells" -v column="$column" -v exact_list="${EXACT_CELLS:-/dev/null}" \
       -v step="${ROUND_PS:-0}" '
    # Value of one column of an SDF triple "(a::b)" or "(a:b:c)"
    function pick(triple,    f) {
      gsub(/[()]/, "", triple)
      if (triple == "") return ""
      split(triple, f, ":")
      return column == "min" ? f[1] : f[3]
    }
    # Delays off the exact cells are rounded to the step, which lets the
    # simulator share its time slots
    function rounded(v, exact) {
      if (v == "" || exact || step <= 0) return v
      return sprintf("%.3f", int(v / step + 0.5) * step)
    }
    BEGIN {
      while ((getline line < exact_list) > 0) exact[line] = 1
      # The delay parameters that each cell model declares
      while ((getline line < cells) > 0) {
        if (line ~ /^module /) { split(line, f, /[ (]+/); type = f[2] }
        else if (line ~ /parameter real P_/) { split(line, f, /[ \t=]+/); declared[type, f[4]] = 1 }
      }
      # Arc delays of each instance and wire delays of each load pin. Later
      # IOPATHs of an arc replace earlier ones field by field, as in SDF.
      while ((getline line < sdf) > 0) {
        n = split(line, f, " ")
        if (f[1] == "(CELLTYPE") { type = f[2]; gsub(/[")]/, "", type) }
        else if (f[1] == "(INSTANCE") { inst = f[2]; sub(/\)$/, "", inst) }
        else if (f[1] == "(IOPATH") {
          if (f[2] ~ /^\(/) { from = f[3]; to = f[4]; r = f[5]; fl = f[6] }
          else { from = f[2]; to = f[3]; r = f[4]; fl = f[5] }
          sub(/\)$/, "", from)
          name = "P_" from "_" to
          if (!((type, name "_R") in declared)) { unmatched++; continue }
          v = rounded(pick(r), inst in exact);  if (v != "") { if (!((inst, name "_R") in value)) names[inst] = names[inst] " " name "_R"; value[inst, name "_R"] = v }
          v = rounded(pick(fl), inst in exact); if (v != "") { if (!((inst, name "_F") in value)) names[inst] = names[inst] " " name "_F"; value[inst, name "_F"] = v }
        }
        else if (f[1] == "(INTERCONNECT") {
          k = match(f[3], /\/[^\/]*$/)
          if (!k) { port_wires++; continue }
          load = substr(f[3], 1, k - 1)
          r = rounded(pick(f[4]), load in exact); fl = rounded(pick(f[5]), load in exact)
          if (r + 0 == 0 && fl + 0 == 0) { zero_wires++; continue }
          wire[load, substr(f[3], k + 1)] = r ", " fl
        }
      }
      close(sdf)
    }
    # An instance: its delay parameters, then its pins
    /^ [A-Za-z0-9_]+ [^ ]+ +\(/ && $1 !~ /^(wire|input|output|inout|reg|assign|module)$/ {
      inst = $2
      if (inst in names) {
        n = split(names[inst], list, " ")
        params = ""
        for (i = 1; i <= n; i++) params = params (i > 1 ? ", " : "") "." list[i] "(" value[inst, list[i]] ")"
        sub(/ [^ ]+ +\(/, " #(" params ") " inst " (")
        annotated++
        set += n
      }
      in_inst = 1
    }
    in_inst {
      line = ""
      rest = $0
      while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
        conn = substr(rest, RSTART, RLENGTH)
        pin = substr(conn, 2); sub(/\(.*/, "", pin)
        expr = substr(conn, length(pin) + 3); sub(/\)$/, "", expr)
        line = line substr(rest, 1, RSTART - 1)
        if ((inst, pin) in wire) {
          ++wires
          line = line "." pin "(rsgw_" wires ")"
          assigns[wires] = "assign #(" wire[inst, pin] ") rsgw_" wires " = " expr ";"
        } else {
          line = line conn
        }
        rest = substr(rest, RSTART + RLENGTH)
      }
      $0 = line rest
      if ($0 ~ /\);[ \t]*$/) in_inst = 0
    }
    /^endmodule/ {
      for (i = 1; i <= wires; i++) print " " assigns[i]
    }
    { print }
    END {
      printf "rate_switch_gate_prep: %s column, %d instances with %d delays, %d wires (%d exact cells, others rounded to %s ps, %d wires of no delay), %d IOPATHs without a path in the model, %d wires to ports left out\n", \
        column, annotated, set, wires, length(exact), step, zero_wires, unmatched, port_wires > "/dev/stderr"
    }' "$netlist" > "$out.new"
  { echo '`timescale 1ps/1fs'; cat "$out.new"; } > "$out"
  rm -f "$out.new"
  ;;

# ----------------------------------------------------------------------------
# Arcs from a port to the root
# ----------------------------------------------------------------------------

arcs)
  sdf=$2
  column=$3
  port=$4
  root=$(echo "$5" | awk "$rename_awk"'{ print plain($0) }')
  awk -v column="$column" -v port="$port" -v root="$root" -v half="${HALF_PERIOD:-588.235}" \
      -v cells_out="${ARC_CELLS:-/dev/null}" '
    # Value of one column of an SDF triple "(a::b)" or "(a:b:c)"
    function pick(triple,    f) {
      gsub(/[()]/, "", triple)
      split(triple, f, ":")
      return column == "min" ? f[1] : f[3]
    }
    /^ *\(CELLTYPE/ { type = $2; gsub(/[")]/, "", type) }
    /^ *\(INSTANCE/ { inst = $2; sub(/\)$/, "", inst); cell_type[inst] = type }
    /^ *\(INTERCONNECT / {
      edges[$2] = edges[$2] " " $3
      rise[$2, $3] = pick($4); fall[$2, $3] = pick($5); kind[$2, $3] = "wire"
    }
    /^ *\(IOPATH / && $2 !~ /^\(/ {
      from = inst "/" $2; to = inst "/" $3
      if (!((from, to) in kind)) edges[from] = edges[from] " " to
      r = pick($4); f = pick($5)
      if (r != "") rise[from, to] = r
      if (f != "") fall[from, to] = f
      kind[from, to] = inst
    }
    END {
      # Breadth first from the port, through wires and combinational arcs
      # (the flops have edge arcs only), to any output pin of the root
      head = 1; tail = 1; queue[1] = port; seen[port] = 1
      while (head <= tail && target == "") {
        node = queue[head++]
        n = split(edges[node], next_nodes, " ")
        for (i = 1; i <= n; i++) {
          to = next_nodes[i]
          if (to in seen) continue
          seen[to] = 1; parent[to] = node; queue[++tail] = to
          if (kind[node, to] == root) { target = to; break }
        }
      }
      if (target == "") { print "no path from " port " to " root; exit 1 }
      steps = 0
      for (node = target; node != port; node = parent[node]) path[++steps] = node
      path[++steps] = port
      # The edge carried for a rising port edge: inverting cells flip it
      up = 1
      printf "%-58s %-22s %9s %9s %9s\n", "arc (" column " column)", "cell", "port ^", "port v", "v - ^"
      total_up = 0; total_down = 0
      for (i = steps; i > 1; i--) {
        from = path[i]; to = path[i - 1]
        if (kind[from, to] == "wire") {
          label = "wire"
        } else {
          label = cell_type[kind[from, to]]
        }
        # SDF delays are named by the output edge
        if (kind[from, to] != "wire" && label ~ /^(INV|NAND|NOR|AOI|OAI|XNOR)/) up = !up
        d_up   = up ? rise[from, to] : fall[from, to]
        d_down = up ? fall[from, to] : rise[from, to]
        total_up += d_up; total_down += d_down
        printf "%-58s %-22s %9.3f %9.3f %9.3f\n", from " -> " to, label, d_up, d_down, d_down - d_up
        if (kind[from, to] != "wire") print kind[from, to] >> cells_out
      }
      printf "%-58s %-22s %9.3f %9.3f %9.3f\n", "total", "", total_up, total_down, total_down - total_up
      high = up ? half + total_down - total_up : half + total_up - total_down
      printf "root %s for a rising port edge; high phase %.3f ps, low phase %.3f ps at a half period of %.3f ps\n", \
        up ? "rises" : "falls", high, 2 * half - high, half
    }' "$sdf"
  ;;

*)
  echo "usage: $0 netlist|sdf|arcs ..." >&2
  exit 2
  ;;
esac
