#!/usr/bin/env python3
# ============================================================================
# tree_summary.py
# Clock tree tables from the arrival CSV files
# ============================================================================

import csv
import glob
import os
import statistics
import sys

DISTANCE_BINS = (0, 40, 80, 120, 160, 400)
LIST_LENGTH   = 8
SHORT_KINDS   = {"flop behind a clock gate": "gated", "flop, free-running": "free",
                 "SRAM clock pin": "SRAM"}


# ============================================================================
# Reading
# ============================================================================

def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def read_design(path):
    design = {}
    with open(path) as stream:
        for line in stream:
            key, _, value = line.rstrip("\n").partition(" ")
            design.setdefault(key, []).append(value.strip())
    return design


def late(row):
    return float(row["late_ps"]) if row["late_ps"] else None


def early(row):
    return float(row["early_ps"]) if row["early_ps"] else None


# ============================================================================
# Tables
# ============================================================================

def table(title, header, rows):
    widths = [len(text) for text in header]
    for row in rows:
        for index, text in enumerate(row):
            widths[index] = max(widths[index], len(text))
    lines = [title, ""]
    lines.append("  ".join(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index])
                           for index, text in enumerate(header)))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index])
                               for index, text in enumerate(row)))
    lines.append("")
    return lines


def spread_row(label, values, extra=()):
    values = [value for value in values if value is not None]
    if not values:
        return [label, "0", "", "", "", ""] + list(extra)
    low, high = min(values), max(values)
    return [label, str(len(values)), f"{low:.1f}", f"{statistics.fmean(values):.1f}", f"{high:.1f}",
            f"{high - low:.1f}"] + list(extra)


SPREAD_HEADER = ["Group", "Sinks", "Min ps", "Mean ps", "Max ps", "Spread ps"]


def grouped(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    return groups


def sink_kind(row):
    if row["kind"] == "flop" and int(row["gates"]) > 0:
        return "flop behind a clock gate"
    if row["kind"] == "flop":
        return "flop, free-running"
    if row["kind"] == "sram":
        return "SRAM clock pin"
    return row["kind"]


def mean_of(rows, field):
    return statistics.fmean(float(row[field]) for row in rows)


def mean_late(rows):
    values = [late(row) for row in rows if late(row) is not None]
    return statistics.fmean(values) if values else float("nan")


# ----------------------------------------------------------------------------
# Path of one sink through the tree cells
# ----------------------------------------------------------------------------

def cell_path(row, nodes):
    path = []
    cell = row["leaf_driver"]
    while cell in nodes:
        path.append(cell)
        cell = nodes[cell]["parent"]
    return list(reversed(path))


def path_lines(row, nodes, root_late):
    lines = [f"  {row['cell']}/{row['pin']} ({sink_kind(row)}, {row['master']})"]
    previous = root_late
    lines.append(f"    {'select output':48s} {root_late:8.1f} ps")
    for cell in cell_path(row, nodes):
        node = nodes[cell]
        output = float(node["output_late_ps"]) if node["output_late_ps"] else float("nan")
        lines.append(f"    {cell[:48]:48s} {output:8.1f} ps  {output - previous:+6.1f}  "
                     f"{node['master']:24s} fanout {node['output_pins']:>4s}  "
                     f"net {float(node['output_wire_um']):6.1f} um")
        previous = output
    arrival = late(row)
    lines.append(f"    {'sink pin':48s} {arrival:8.1f} ps  {arrival - previous:+6.1f}")
    return lines


def common_cell(first, second, nodes):
    shared = None
    for one, other in zip(cell_path(first, nodes), cell_path(second, nodes)):
        if one != other:
            break
        shared = one
    return shared


# ============================================================================
# Functional mode: the core tree
# ============================================================================

def functional_summary(tag, sinks, nodes, design):
    lines = [f"{'=' * 78}", f"{tag}", f"{'=' * 78}", ""]
    for key in ("database", "parasitics", "flow_arrivals"):
        lines.append(f"{key:14s} {design[key][0]}")
    lines.append("Path um is the Manhattan distance from pin to pin along the tree, net wire um the")
    lines.append("routed length of the whole nets on the path, root um the distance from the select.")
    core_root = design["core_root"][0].split()
    root_late = float(core_root[core_root.index("late") + 1])
    lines.append(f"{'select':14s} core root (select output) late arrival {root_late:.1f} ps")
    lines.append("")

    core = [row for row in sinks if row["tree"] == "core" and late(row) is not None]
    missing = [row for row in sinks if row["tree"] == "core" and late(row) is None]
    register = [row for row in sinks if row["tree"] == "reg" and late(row) is not None]

    # Whole trees
    rows = [spread_row("core tree, late", [late(row) for row in core]),
            spread_row("core tree, early", [early(row) for row in core]),
            spread_row("reg tree, late", [late(row) for row in register])]
    lines += table("Sinks of each tree (rising edge from the source port)", SPREAD_HEADER, rows)
    if missing:
        lines.append(f"Core sinks without an arrival: {len(missing)}, first {missing[0]['cell']}")
        lines.append("")

    # Gate levels
    groups = grouped(core, lambda row: int(row["gates"]))
    rows = [spread_row(f"{level} clock gates", [late(row) for row in groups[level]])
            for level in sorted(groups)]
    lines += table("Core sinks by clock gate levels on the path", SPREAD_HEADER, rows)

    # Sink kind
    groups = grouped(core, sink_kind)
    rows = [spread_row(kind, [late(row) for row in groups[kind]]) for kind in sorted(groups)]
    lines += table("Core sinks by kind", SPREAD_HEADER, rows)

    # Clock gates
    def first_gate(row):
        for cell in cell_path(row, nodes):
            if nodes[cell]["role"] == "gate":
                return cell
        return "(no clock gate)"
    groups = grouped(core, first_gate)
    rows = []
    for name in sorted(groups, key=lambda name: mean_late(groups[name])):
        members = groups[name]
        gate = nodes.get(name, {"output_late_ps": "nan", "level": ""})
        rows.append(spread_row(name[:40], [late(row) for row in members],
                               (f"{float(gate['output_late_ps']):.1f}", gate["level"],
                                f"{mean_of(members, 'buffers'):.1f}")))
    lines += table("Core sinks by the clock gate on their path",
                   SPREAD_HEADER + ["Gate out ps", "Gate level", "Buffers"], rows)

    # Branches
    for level in range(1, 5):
        def branch(row):
            path = cell_path(row, nodes)
            return path[level - 1] if len(path) >= level else "(sink at the level above)"
        groups = grouped(core, branch)
        rows = []
        for name in sorted(groups, key=lambda name: mean_late(groups[name])):
            members = groups[name]
            master = nodes[name]["master"] if name in nodes else ""
            kinds = grouped(members, sink_kind)
            mix = " ".join(f"{SHORT_KINDS.get(kind, kind)}:{len(kinds[kind])}"
                           for kind in sorted(kinds))
            rows.append(spread_row(name[:40], [late(row) for row in members],
                                   (master, f"{mean_of(members, 'buffers'):.1f}",
                                    f"{mean_of(members, 'path_um'):.0f}", mix)))
        lines += table(f"Core sinks by branch, cell at level {level} below the select",
                       SPREAD_HEADER + ["Cell", "Buffers", "Path um", "Kinds"], rows)

    # Gate levels and kind against branch at level 2
    groups = grouped(core, lambda row: (row["level2"], sink_kind(row)))
    rows = [spread_row(f"{name[0][:32]} / {name[1]}", [late(row) for row in groups[name]])
            for name in sorted(groups, key=lambda name: mean_late(groups[name]))]
    lines += table("Core sinks by level 2 branch and kind", SPREAD_HEADER, rows)

    # Latest and earliest sinks
    ordered = sorted(core, key=late)
    sink_header = ["Sink", "Late ps", "Kind", "Gates", "Buffers", "Depth", "Path um", "Net wire um",
                   "Root um", "Level 2", "Level 3"]
    def sink_row(row):
        return [f"{row['cell']}/{row['pin']}"[:60], f"{late(row):.1f}", sink_kind(row), row["gates"],
                row["buffers"], row["depth"], f"{float(row['path_um']):.0f}",
                f"{float(row['wire_um']):.0f}", f"{float(row['root_distance_um']):.0f}",
                row["level2"][:28], row["level3"][:28]]
    latest = ordered[::-1][:LIST_LENGTH]
    lines += table("Latest core sinks", sink_header, [sink_row(row) for row in latest])
    lines += table("Earliest core sinks", sink_header, [sink_row(row) for row in ordered[:LIST_LENGTH]])

    # Leaf branches: the sinks of each last tree cell
    groups = grouped(core, lambda row: row["leaf_driver"])
    leaves = []
    for name, members in groups.items():
        sample = members[0]
        leaves.append((mean_late(members), name, members, sample))
    leaves.sort()
    leaf_header = ["Leaf cell", "Sinks", "Mean ps", "Max ps", "Kind", "Gates", "Buffers", "Depth",
                   "Path um", "Net wire um"]
    def leaf_row(item):
        mean, name, members, sample = item
        return [name[:44], str(len(members)), f"{mean:.1f}", f"{max(late(r) for r in members):.1f}",
                sink_kind(sample), sample["gates"], sample["buffers"], sample["depth"],
                f"{mean_of(members, 'path_um'):.0f}",
                f"{mean_of(members, 'wire_um'):.0f}"]
    lines += table("Longest branches (leaf cells by mean sink arrival)",
                   leaf_header, [leaf_row(item) for item in leaves[::-1][:LIST_LENGTH]])
    lines += table("Shortest branches (leaf cells by mean sink arrival)",
                   leaf_header, [leaf_row(item) for item in leaves[:LIST_LENGTH]])

    # Distance from the select
    rows = []
    for low, high in zip(DISTANCE_BINS, DISTANCE_BINS[1:]):
        members = [row for row in core if low <= float(row["root_distance_um"]) < high]
        if members:
            rows.append(spread_row(f"{low} to {high} um", [late(row) for row in members]))
    lines += table("Core sinks by Manhattan distance from the select", SPREAD_HEADER, rows)

    far = sorted(core, key=lambda row: -float(row["root_distance_um"]))[:LIST_LENGTH]
    lines += table("Core sinks farthest from the select", sink_header, [sink_row(row) for row in far])

    die = [float(value) for value in design["die_um"][0].split()]
    rows = []
    for label, x, y in (("south-west", die[0], die[1]), ("south-east", die[2], die[1]),
                        ("north-west", die[0], die[3]), ("north-east", die[2], die[3])):
        def distance(row):
            return abs(float(row["x_um"]) - x) + abs(float(row["y_um"]) - y)
        corner = sorted(core, key=distance)[:50]
        rows.append(spread_row(f"{label}, 50 nearest", [late(row) for row in corner],
                               (f"{mean_of(corner, 'root_distance_um'):.0f}",)))
    lines += table("Core sinks nearest each die corner", SPREAD_HEADER + ["Root um"], rows)

    # Skew in parts
    first, last = ordered[0], ordered[-1]
    shared = common_cell(first, last, nodes)
    lines.append("Earliest and latest core sinks, cell by cell (late arrival at each cell output)")
    lines.append("")
    lines += path_lines(first, nodes, root_late)
    lines.append("")
    lines += path_lines(last, nodes, root_late)
    lines.append("")
    if shared:
        point = float(nodes[shared]["output_late_ps"])
        lines.append(f"Last common cell {shared} at {point:.1f} ps: earliest sink "
                     f"{late(first) - point:+.1f} ps after it, latest {late(last) - point:+.1f} ps")
    lines.append(f"Skew, latest minus earliest: {late(last) - late(first):.1f} ps")
    lines.append("")

    kinds = grouped(core, sink_kind)
    gates = grouped(core, lambda row: int(row["gates"]))
    parts = []
    if 0 in gates and 1 in gates:
        parts.append(("gated sinks against ungated, mean", mean_late(gates[1]) - mean_late(gates[0])))
    if "SRAM clock pin" in kinds:
        flops = [row for row in core if row["kind"] == "flop"]
        parts.append(("SRAM clock pins against flops, mean",
                      mean_late(kinds["SRAM clock pin"]) - mean_late(flops)))
    near = [row for row in core if float(row["root_distance_um"]) < DISTANCE_BINS[1]]
    farther = [row for row in core if float(row["root_distance_um"]) >= DISTANCE_BINS[3]]
    if near and farther:
        parts.append((f"sinks over {DISTANCE_BINS[3]} um from the select against under "
                      f"{DISTANCE_BINS[1]} um, mean", mean_late(farther) - mean_late(near)))
    rows = [[label, f"{value:+.1f}"] for label, value in parts]
    lines += table("Group differences", ["Difference", "ps"], rows)

    rows = []
    for label, members in (("earliest 1%", ordered[:max(1, len(ordered) // 100)]),
                           ("latest 1%", ordered[-max(1, len(ordered) // 100):])):
        for name, group in sorted(grouped(members, lambda row: (row["level2"], sink_kind(row))).items()):
            rows.append([label, f"{name[0][:32]} / {name[1]}", str(len(group)),
                         f"{min(late(r) for r in group):.1f}", f"{max(late(r) for r in group):.1f}"])
    lines += table("Groups that hold the earliest and latest 1% of core sinks",
                   ["Set", "Level 2 branch / kind", "Sinks", "Min ps", "Max ps"], rows)
    return lines


# ============================================================================
# scan_shift: both trees on scan_clk
# ============================================================================

def scan_summary(tag, sinks, nodes, design, links):
    lines = [f"{'=' * 78}", f"{tag}", f"{'=' * 78}", ""]
    for key in ("database", "parasitics", "flow_arrivals", "core_root", "reg_root", "other_clock"):
        for value in design.get(key, []):
            lines.append(f"{key:14s} {value}")
    lines.append("")

    trees = {tree: [row for row in sinks if row["tree"] == tree and late(row) is not None]
             for tree in ("core", "reg")}
    missing = [row for row in sinks if late(row) is None]
    rows = []
    for tree in ("core", "reg"):
        rows.append(spread_row(f"{tree} tree, late", [late(row) for row in trees[tree]]))
        rows.append(spread_row(f"{tree} tree, early", [early(row) for row in trees[tree]]))
        for kind, group in sorted(grouped(trees[tree], sink_kind).items()):
            rows.append(spread_row(f"  {tree}, {kind}", [late(row) for row in group]))
    lines += table("Latency from the scan_clk port (rising edge)", SPREAD_HEADER, rows)
    if missing:
        lines.append(f"Sinks without a scan_clk arrival: {len(missing)}, first {missing[0]['cell']}")
        lines.append("")

    core = [late(row) for row in trees["core"]]
    register = [late(row) for row in trees["reg"]]
    rows = [["mean, core minus reg", f"{statistics.fmean(core) - statistics.fmean(register):+.1f}"],
            ["earliest core minus latest reg", f"{min(core) - max(register):+.1f}"],
            ["latest core minus earliest reg", f"{max(core) - min(register):+.1f}"]]
    latches = [row for row in trees["reg"] if row["kind"] == "latch"]
    for row in latches:
        rows.append([f"core mean minus {row['cell']}", f"{statistics.fmean(core) - late(row):+.1f}"])
    lines += table("Difference between the trees (late arrivals)", ["Figure", "ps"], rows)

    if links is not None:
        header = ["Chain", "From pos", "To pos", "From (tree)", "Through", "To (tree)",
                  "Hold 1 ps", "Hold 2 ps"]
        rows = [[row["chain"], row["from_position"], row["to_position"],
                 f"{row['from']} ({row['from_tree']})", f"{row['through']} ({row['through_tree']})"
                 if row["through"] else "", f"{row['to']} ({row['to_tree']})", row["first_hold_ps"],
                 row["second_hold_ps"]] for row in links]
        lines += table("Scan links between the trees (hold 1: launch to the next cell, "
                       "hold 2: lockup latch to the core flop)", header, rows)
    return lines


# ============================================================================
# Main
# ============================================================================

def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/study/trees"
    output = []
    for path in sorted(glob.glob(os.path.join(folder, "sinks_*.csv"))):
        tag = os.path.basename(path)[len("sinks_"):-len(".csv")]
        sinks = read_rows(path)
        nodes = {row["cell"]: row for row in read_rows(os.path.join(folder, f"nodes_{tag}.csv"))}
        design = read_design(os.path.join(folder, f"design_{tag}.txt"))
        if tag.startswith("scan_shift"):
            link_path = os.path.join(folder, f"links_{tag}.csv")
            links = read_rows(link_path) if os.path.exists(link_path) else None
            output += scan_summary(tag, sinks, nodes, design, links)
        else:
            output += functional_summary(tag, sinks, nodes, design)
    text = "\n".join(output) + "\n"
    with open(os.path.join(folder, "summary.txt"), "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
