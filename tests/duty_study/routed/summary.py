#!/usr/bin/env python3
# ============================================================================
# summary.py
# Calibration, finalists and tables of the routed duty study
# ============================================================================
# Usage: summary.py calibrate|finalists|tables OUT
import collections
import csv
import pathlib
import re
import sys

FLOOR_LOSS = 0.235
SCAN_LEG = ("nor3_inv", "nor2_nand2", "nor2_aoi21", "nor2_oai21")
STEPS = [-10, -8, -6, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 8, 10, 15, 20]
EDGE_STEPS = [-4, -3, -2, -1, 0, 1, 2, 3, 4]
WIRES = ("0.05", "0.10", "0.20", "0.30")

step, out = sys.argv[1], pathlib.Path(sys.argv[2])


def conditions(name):
    values = {}
    for line in (out / f"conditions_{name}.tcl").read_text().splitlines():
        found = re.match(r"set cond\((\w+)\) (.*)$", line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def key(row):
    return (row["topo"], row["icg"], row["stage1"], row["s1pin"], row["root"], row["rootpin"])


def read(pattern):
    rows = collections.defaultdict(dict)
    files = sorted(out.glob(pattern))
    if not files:
        sys.exit(f"summary: no {pattern} in {out}")
    for path in files:
        for row in csv.DictReader(path.open()):
            rows[key(row)][(row["corner"], row["edge"], row["stage1_wire"])] = row
    return rows


def short(cell):
    return cell.replace("_ASAP7_75t_", "_")


def label(k):
    first = f"{short(k[2])} ({k[3]}), " if k[2] != "-" else ""
    return f"{short(k[1])}, {first}{short(k[4])} ({k[5]})"


if step == "calibrate":
    rows = read("sweep/built_*.csv")
    for name, corner in (("slow", "SS"), ("fast", "FF")):
        expected = conditions(name)
        measured = next(iter(rows.values()))[(corner, "driver", "0.10")]
        for field in ("rise", "fall"):
            if abs(float(measured[field]) - float(expected[f"built_{field}"])) > 0.005:
                sys.exit(f"summary: the study's {field} of the release's select at {corner} is "
                         f"{measured[field]} ps, the routed database's {expected['built_' + field]} ps")
        print(f"calibration {corner}: rise {measured['rise']} fall {measured['fall']} loss "
              f"{measured['loss']} ps, routed {expected['built_loss']} ps")

elif step == "finalists":
    rows = read("sweep/nor*.csv")
    ranked = []
    for k, by in rows.items():
        worst = max(float(by[(c, "driver", "0.10")]["loss"]) for c in ("SS", "FF"))
        if worst < FLOOR_LOSS and (k[0] in SCAN_LEG or k[0] == "nor2_inv"):
            ranked.append((worst, k))
    ranked.sort()
    chosen = [k for worst, k in ranked if k[0] in SCAN_LEG][:150]
    chosen += [k for worst, k in ranked if k[0] == "nor2_inv"][:15]
    parts = 6
    for index in range(parts):
        (out / "grid" / f"finalists_{index}.txt").write_text(
            "".join(" ".join(k) + "\n" for k in chosen[index::parts]))
    print(f"finalists: {len(chosen)} of {len(ranked)} under {FLOOR_LOSS} ps at both corners")

elif step == "tables":
    sweep = read("sweep/*.csv")
    grid = read("grid/*.csv")
    built = {c: float(next(by for k, by in sweep.items() if k[0] == "built")[(c, "driver", "0.10")]["rise"])
             for c in ("SS", "FF")}
    lines = ["# Duty study under routed conditions", ""]
    lines += [f"Combinations swept: {sum(1 for k in sweep if k[0] != 'built')}", ""]
    lines += ["## Best of each structure (specified driver, first stage wire 0.10 fF)", "",
              "| Structure | Cells | SS loss | FF loss |", "|---|---|---|---|"]
    best = {}
    for k, by in sweep.items():
        worst = max(float(by[(c, "driver", "0.10")]["loss"]) for c in ("SS", "FF"))
        if k[0] not in best or worst < best[k[0]][0]:
            best[k[0]] = (worst, k, by)
    for topology in sorted(best):
        worst, k, by = best[topology]
        lines.append(f"| {topology} | {label(k)} | {by[('SS', 'driver', '0.10')]['loss']} | "
                     f"{by[('FF', 'driver', '0.10')]['loss']} |")
    lines += ["", "## Finalists (loss in ps; window of a common shift of both PLL edges, ps; "
              "insertion change at the root against the release, ps)", "",
              "| Cells | Structure | SS | FF | Worst over wire 0.05 to 0.30 fF | Window SS | Window FF "
              "| Rise alone SS | Rise alone FF | Fall alone SS | Fall alone FF "
              "| Insertion SS | Insertion FF |", "|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    entries = []
    for k, by in grid.items():
        loss = lambda c, e, w="0.10": float(by[(c, str(e), w)]["loss"])
        nominal = {c: loss(c, "driver") for c in ("SS", "FF")}
        wires = max(loss(c, "driver", w) for c in ("SS", "FF") for w in WIRES)
        window = {}
        for c in ("SS", "FF"):
            for kind, prefix, steps in (("both", "", STEPS), ("rise", "r", EDGE_STEPS),
                                        ("fall", "f", EDGE_STEPS)):
                name = lambda step: str(step) if step == 0 or not prefix else f"{prefix}{step}"
                inside = [step for step in steps if loss(c, name(step)) <= FLOOR_LOSS]
                if 0 not in inside:
                    window[c, kind] = "none"
                    continue
                left = right = steps.index(0)
                while left > 0 and steps[left - 1] in inside:
                    left -= 1
                while right < len(steps) - 1 and steps[right + 1] in inside:
                    right += 1

                # linear crossing of the floor on each side of the driver's edge
                def cross(inner, outer):
                    a, b = loss(c, name(inner)), loss(c, name(outer))
                    return inner + (outer - inner) * (FLOOR_LOSS - a) / (b - a)
                low = cross(steps[left], steps[left - 1]) if left > 0 else steps[0]
                high = cross(steps[right], steps[right + 1]) if right < len(steps) - 1 else steps[-1]
                window[c, kind] = f"{low:+.1f} to {high:+.1f}"
        insertion = {c: float(by[(c, "driver", "0.10")]["rise"]) - built[c] for c in ("SS", "FF")}
        entries.append((wires, k, nominal, window, insertion))
    entries.sort(key=lambda entry: entry[0])
    for wires, k, nominal, window, insertion in entries[:40]:
        lines.append(f"| {label(k)} | {k[0]} | {nominal['SS']:.3f} | {nominal['FF']:.3f} | {wires:.3f} | "
                     f"{window['SS', 'both']} | {window['FF', 'both']} | {window['SS', 'rise']} | "
                     f"{window['FF', 'rise']} | {window['SS', 'fall']} | {window['FF', 'fall']} | "
                     f"{insertion['SS']:+.1f} | {insertion['FF']:+.1f} |")
    (out / "tables.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

elif step == "window":
    # Loss and edge window of one routed database, from conditions.tcl
    lines = ["| Corner | Loss | Both edges | Rising alone | Falling alone | Pin rise | Pin fall |",
             "|---|---|---|---|---|---|---|"]
    for name, corner in (("slow", "SS"), ("fast", "FF")):
        path = out / f"window_{name}.csv"
        if not path.exists():
            sys.exit(f"summary: no {path}")
        rows = list(csv.DictReader(path.open()))
        built = float(conditions(name)["built_loss"])
        zero = [row for row in rows if row["step"] == "both" and float(row["rise_shift"]) == 0]
        if not zero or abs(float(zero[0]["loss"]) - built) > 0.005:
            sys.exit(f"summary: the ideal source at {corner} does not reproduce the driver's loss {built} ps")
        cells = []
        for kind in ("both", "rise", "fall"):
            shift = "fall_shift" if kind == "fall" else "rise_shift"
            points = sorted((float(row[shift]), float(row["loss"])) for row in rows
                            if row["step"] == kind or float(row[shift]) == 0 and row["step"] == "both")
            zero_index = [index for index, (value, loss) in enumerate(points) if value == 0][0]
            if points[zero_index][1] > FLOOR_LOSS:
                cells.append("none")
                continue
            ends = []
            for direction in (-1, 1):
                index = zero_index
                while 0 <= index + direction < len(points) and points[index + direction][1] <= FLOOR_LOSS:
                    index += direction
                if not 0 <= index + direction < len(points):
                    ends.append(f"beyond {points[index][0]:+.1f}")
                    continue
                (inner, a), (outer, b) = points[index], points[index + direction]
                ends.append(f"{inner + (outer - inner) * (FLOOR_LOSS - a) / (b - a):+.1f}")
            cells.append(f"{ends[0]} to {ends[1]}")
        lines.append(f"| {corner} | {built:.3f} | {cells[0]} | {cells[1]} | {cells[2]} | "
                     f"{float(zero[0]['clk_slew_rise']):.1f} | {float(zero[0]['clk_slew_fall']):.1f} |")
    (out / "window.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

else:
    sys.exit(f"summary: unknown step {step}")
