#!/usr/bin/env python3
# ============================================================================
# mini_spef.py
# The routed parasitics of the select's three nets, as a SPEF template
# ============================================================================
# Usage: mini_spef.py FULL.spef OUT.spef
#
# Copies from the block's SPEF the D_NETs of the PLL pin net (pll_a_clk), the
# gated clock net (u_clock_control.gated_a) and the root net (the net of
# u_clock_control.u_core_mux.u_out/Y), and renames their pins for the study
# netlists of evaluate.tcl: the clock gate becomes u_icg, the other load of
# the PLL pin net u_pll_load0, the root buffer u_root_load0, and the select's
# pins on the gated and root nets the tokens @GATED_LOAD@ and @ROOT_DRIVER@,
# which evaluate.tcl fills in for each structure. Coupling capacitors to other
# nets become capacitors to ground at their node, as OpenSTA reads them.
# Fails unless each net is found with the pins it expects.
import re
import sys

full, out = sys.argv[1], sys.argv[2]
wanted = {"pll_a_clk": "pll_a_clk", r"u_clock_control\.gated_a": "gated_a"}
names = {}
sections = {}
root_net = None
with open(full) as stream:
    in_map = False
    current = None
    for line in stream:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line.strip():
                key, value = line.split(None, 1)
                names[key] = value.strip()
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET"):
            net = names.get(line.split()[1], line.split()[1])
            current = [line]
            sections[net] = current
            continue
        if current is not None:
            current.append(line)
            if line.startswith("*END"):
                current = None

# The root net is the one whose CONN holds u_core_mux.u_out's Y
for net, lines in sections.items():
    for line in lines:
        if line.startswith("*I"):
            inst, pin = line.split()[1].rsplit(":", 1)
            if names.get(inst) == r"u_clock_control\.u_core_mux\.u_out" and pin == "Y":
                root_net = net
if root_net is None:
    sys.exit("mini_spef: no net at u_clock_control.u_core_mux.u_out/Y")
wanted[root_net] = "root"
sections = {k: v for k, v in sections.items() if k in wanted}
if len(sections) != 3:
    sys.exit(f"mini_spef: found {sorted(sections)} of {sorted(wanted)}")

rename = {
    r"u_clock_control\.u_gate_a\.u_icg": "u_icg",
    r"u_clock_control\.u_core_mux\.u_out": None,
}


def node(token, net, loads, pins):
    """Study name of a node of net, or None if it belongs to another net."""
    if ":" not in token:
        return token if token == "pll_a_clk" else None
    base, pin = token.rsplit(":", 1)
    name = names.get(base, base)
    if name != net and token not in pins:
        return None
    if name == net:
        return f"{wanted[net]}:{pin}"
    if name in rename:
        if rename[name] is None:
            return "@GATED_LOAD@" if wanted[net] == "gated_a" else "@ROOT_DRIVER@"
        return f"{rename[name]}:{pin}"
    if name in loads:
        return f"{loads[name]}:{pin}"
    return None


body = []
for net, lines in sections.items():
    study = wanted[net]
    loads = {}
    pins = {line.split()[1] for line in lines if line.startswith(("*I", "*P"))}
    for line in lines:
        if line.startswith("*I"):
            base = line.split()[1].rsplit(":", 1)[0]
            name = names.get(base, base)
            if name not in rename:
                prefix = "u_pll_load" if study == "pll_a_clk" else "u_root_load"
                loads[name] = f"{prefix}{len(loads)}"
    expected = {"pll_a_clk": 1, "gated_a": 0, "root": 1}[study]
    if len(loads) != expected:
        sys.exit(f"mini_spef: {net} has other loads {loads}, expected {expected}")
    section = None
    total = float(lines[0].split()[2])
    body.append(f"*D_NET {study} {total}\n")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            body.append(line if fields[0] != "*END" else "*END\n\n")
            continue
        if section == "*CONN":
            name = node(fields[1], net, loads, pins)
            if name is None:
                sys.exit(f"mini_spef: unknown pin {fields[1]} on {net}")
            body.append(f"{fields[0]} {name} {fields[2]}\n")
        elif section == "*CAP":
            first = node(fields[1], net, loads, pins)
            if len(fields) == 3:
                body.append(f"{fields[0]} {first} {fields[2]}\n")
            else:
                second = node(fields[2], net, loads, pins)
                if first is None:
                    first = second
                elif second is not None:
                    sys.exit(f"mini_spef: coupling inside {net}: {line}")
                body.append(f"{fields[0]} {first} {fields[3]}\n")
        elif section == "*RES":
            a, b = node(fields[1], net, loads, pins), node(fields[2], net, loads, pins)
            if a is None or b is None:
                sys.exit(f"mini_spef: resistor leaves {net}: {line}")
            body.append(f"{fields[0]} {a} {b} {fields[3]}\n")

header = [line for line in open(full).readlines()[:16] if line.startswith("*") and not line.startswith("*NAME_MAP")]
with open(out, "w") as stream:
    stream.write("".join(header).replace('"dcs_top"', '"sel"') + "\n*PORTS\npll_a_clk I\n\n")
    stream.write("".join(body))
print(f"mini_spef: {out} from {full} (root net {root_net})")
