# ============================================================================
# duty_summary.py
# Finalist selection and result tables
# ============================================================================
import csv
import os
import pathlib
import sys

study = pathlib.Path(os.environ["DUTY_STUDY_OUT"])
reports = study / "reports"
limit = 0.235
unmeasured = {}


def read_rows(stem):
    rows = {}
    for corner in ["SS", "FF"]:
        with open(reports / f"{stem}_{corner}.csv") as handle:
            for row in csv.DictReader(handle):
                if row["loss"] == "NA":
                    unmeasured.setdefault(stem, set()).add((corner, row["label"]))
                    continue
                key = (row["label"], row["slew"], row["load_factor"])
                rows.setdefault(key, {})[corner] = row
    return rows


def short(cell):
    return cell.replace("_ASAP7_75t_", "_") if cell != "-" else "-"


def structure(row):
    cells = [row["icg"], row["stage1"], row["stage2"], row["combine"]]
    text = " > ".join(short(c) for c in cells if c != "-")
    if float(row["trim"]) > 0:
        text += f" (+{float(row['trim']):.2f} fF on stage 1)"
    return text


def select_finalists():
    rows = read_rows("sweep")
    scored = []
    for (label, _, _), pair in rows.items():
        if len(pair) < 2:
            continue
        worst = max(float(pair["SS"]["loss"]), float(pair["FF"]["loss"]))
        scored.append((worst, label, pair["SS"]))
    scored.sort()
    chosen = {}
    for worst, label, row in scored[:25]:
        chosen[label] = row
    by_netlist = {}
    for worst, label, row in scored:
        picks = by_netlist.setdefault(row["netlist"], [])
        if len(picks) < 5:
            picks.append(label)
            chosen[label] = row
    lines = ["# label netlist icg stage1 stage2 combine trim"]
    for label, row in chosen.items():
        lines.append(" ".join(["f_" + label, row["netlist"], row["icg"], row["stage1"],
                               row["stage2"], row["combine"], row["trim"]]))
    (study / "configs" / "finalists.txt").write_text("\n".join(lines) + "\n")
    passing = sum(1 for worst, _, _ in scored if worst <= limit)
    with open(reports / "sweep_summary.txt", "w") as handle:
        handle.write(f"configurations measured at both corners: {len(scored)}\n")
        handle.write(f"nominal worst loss <= {limit} ps at both corners: {passing}\n")
        handle.write(f"configurations not measured (cell missing or no path): "
                     f"{len(unmeasured.get('sweep', ()))}\n")
        for worst, label, row in scored[:40]:
            handle.write(f"{worst:.3f} {label} {row['netlist']} {structure(row)}\n")
    print(f"{len(chosen)} finalists, {passing} of {len(scored)} pass at nominal")


def table(stem, title):
    rows = read_rows(stem)
    labels = []
    for label, slew, factor in rows:
        if label not in labels:
            labels.append(label)
    lines = [f"### {title}", "",
             "| Candidate | Cells | SS rise | SS fall | SS loss | FF rise | FF fall | FF loss "
             "| Worst loss, 20 ps, load ±20% | Worst loss, 50 ps, load ±20% |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    summary = []
    for label in labels:
        nominal = rows.get((label, "20", "1.0"), {})
        if len(nominal) < 2:
            continue
        spread = {}
        for slew in ["20", "50"]:
            values = [float(rows[(label, slew, f)][c]["loss"])
                      for f in ["0.8", "1.0", "1.2"] for c in ["SS", "FF"]
                      if c in rows.get((label, slew, f), {})]
            spread[slew] = max(values) if len(values) == 6 else float("nan")
        ss, ff = nominal["SS"], nominal["FF"]
        lines.append(f"| {label} | {structure(ss)} | {ss['rise']} | {ss['fall']} | {ss['loss']} "
                     f"| {ff['rise']} | {ff['fall']} | {ff['loss']} "
                     f"| {spread['20']:.3f} | {spread['50']:.3f} |")
        summary.append((max(float(ss["loss"]), float(ff["loss"])), label,
                        spread["20"], spread["50"]))
    return "\n".join(lines) + "\n", summary


def write_tables():
    text = ""
    for stem, title in [("candidates", "Fixed candidates"), ("finalists", "Cancellation finalists")]:
        part, summary = table(stem, title)
        text += part + "\n"
        best = sorted(summary)[:5]
        text += "Best nominal worst-corner loss: " + ", ".join(
            f"{label} {worst:.3f} ps" for worst, label, _, _ in best) + "\n\n"
    for stem, missing in sorted(unmeasured.items()):
        text += f"Not measured in {stem}: " + ", ".join(
            f"{label} ({corner})" for corner, label in sorted(missing)) + "\n\n"
    (reports / "tables.md").write_text(text)


if __name__ == "__main__":
    if sys.argv[1] == "finalists":
        select_finalists()
    else:
        write_tables()
