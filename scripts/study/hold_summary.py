#!/usr/bin/env python3
# ============================================================================
# hold_summary.py
# Tables of hold buffers by pass, clock, unit and need
# ============================================================================

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

# ----------------------------------------------------------------------------
# Passes
# ----------------------------------------------------------------------------

# Stage databases in build order, each with the pass that wrote it and that
# pass's hold repair, as flow/cts.tcl, cts_hold.tcl, global_route.tcl and
# eco.tcl set it. Passes without hold repair have no mode.
PASSES = [
    # label            pass                              mode          corner margin limit parasitics      log
    ("scan_stitch",    "scan stitch (start)",            "",           "",   None, None, "",             ""),
    ("cts",            "cts, tree repair",               "func_hi",    "SS", 10,   20,   "placement",    "cts"),
    ("cts_hold_1",     "cts_hold func_hi-fast",          "func_hi",    "FF", 10,   20,   "placement",    "cts_hold_func_hi-fast"),
    ("cts_hold_2",     "cts_hold scan_shift-slow",       "scan_shift", "SS", 10,   20,   "placement",    "cts_hold_scan_shift-slow"),
    ("cts_hold",       "cts_hold scan_shift-fast",       "scan_shift", "FF", 10,   20,   "placement",    "cts_hold_scan_shift-fast"),
    ("global_route_1", "global_route route",             "func_hi",    "SS", 10,   10,   "global route", "global_route_route"),
    ("global_route_2", "global_route func_hi-fast",      "func_hi",    "FF", 15,   10,   "global route", "global_route_func_hi-fast"),
    ("global_route_3", "global_route func_lo-fast",      "func_lo",    "FF", 15,   10,   "global route", "global_route_func_lo-fast"),
    ("global_route_4", "global_route scan_shift-slow",   "scan_shift", "SS", 30,   10,   "global route", "global_route_scan_shift-slow"),
    ("global_route_5", "global_route scan_shift-fast",   "scan_shift", "FF", 10,   10,   "global route", "global_route_scan_shift-fast"),
    ("global_route",   "global_route fill",              "",           "",   None, None, "",             ""),
    ("detail_route",   "detail_route",                   "",           "",   None, None, "",             ""),
    ("eco_0",          "eco slew",                       "",           "",   None, None, "",             ""),
    ("eco_1",          "eco func_hi-slow",               "func_hi",    "SS", 10,   5,    "extracted",    "eco_func_hi-slow"),
    ("eco_2",          "eco func_hi-fast",               "func_hi",    "FF", 10,   5,    "extracted",    "eco_func_hi-fast"),
    ("eco_3",          "eco func_lo-fast",               "func_lo",    "FF", 10,   5,    "extracted",    "eco_func_lo-fast"),
    ("eco_4",          "eco scan_shift-slow",            "scan_shift", "SS", 10,   5,    "extracted",    "eco_scan_shift-slow"),
    ("eco_5",          "eco scan_shift-fast",            "scan_shift", "FF", 10,   5,    "extracted",    "eco_scan_shift-fast"),
    ("eco_6",          "eco route",                      "",           "",   None, None, "",             ""),
    ("eco_7",          "eco reslew",                     "",           "",   None, None, "",             ""),
    ("eco_8",          "eco patch",                      "",           "",   None, None, "",             ""),
    ("eco",            "eco check",                      "",           "",   None, None, "",             ""),
    ("vt_swap",        "vt_swap",                        "",           "",   None, None, "",             ""),
    ("final",          "final (release 1.2)",            "",           "",   None, None, "",             ""),
    ("select_edit",    "select_eco edit",                "",           "",   None, None, "",             ""),
    ("select_route",   "select_eco route",               "",           "",   None, None, "",             ""),
    ("select_final",   "select_eco final (release 1.3)", "",           "",   None, None, "",             ""),
]

HOLD_NAME  = re.compile(r"^hold\d+$")
THRESHOLDS = (0.0, 5.0, 10.0)
KINDS      = ("window shift", "window insert", "register file/SRAM", "crossing", "port", "scan link", "other",
              "untimed")


# ============================================================================
# Reading
# ============================================================================

def read_rows(path):
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream))


def number(text):
    return float(text) if text not in ("", None) else None


def read_cells(out_dir, passes):
    stages = []
    for entry in passes:
        path = os.path.join(out_dir, "cells", entry[0] + ".csv")
        if os.path.exists(path):
            stages.append((entry, {row["instance"]: row["master"] for row in read_rows(path)}))
    return stages


# Endpoints found and buffers inserted, as the resizer printed them
def log_counts(logs, name):
    if not logs or not name:
        return None, None
    path = os.path.join(logs, name + ".log")
    if not os.path.exists(path):
        return None, None
    with open(path, errors="replace") as stream:
        text = stream.read()
    found    = [int(count) for count in re.findall(r"RSZ-0046\] Found (\d+) endpoints with hold violations", text)]
    inserted = [int(count) for count in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)]
    return sum(found), sum(inserted)


def session_lines(out_dir, final):
    lines = []
    logs = os.path.join(out_dir, "logs")
    if not os.path.isdir(logs):
        return lines
    for file_name in sorted(os.listdir(logs)):
        if file_name.startswith("timing_%s_" % final):
            with open(os.path.join(logs, file_name), errors="replace") as stream:
                lines += [line.strip() for line in stream if re.match(r"^hold_buffers: \S+, \S+ at ", line)]
    return lines


# ============================================================================
# Names
# ============================================================================

def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# The top-level module prefix: g_channel[k].u_queue, u_host_access, ...
def unit_of(pin):
    if not pin:
        return "none"
    instance = instance_of(pin)
    if not instance:
        return "port"
    parts = instance.split(".")
    if parts[0].startswith("g_channel[") and len(parts) > 1:
        return re.sub(r"\[\d+\]", "[k]", parts[0]) + "." + parts[1]
    return parts[0]


WINDOW  = re.compile(r"^g_channel\[\d+\]\.u_queue\.(window_extended|head|entry_valid)\b")
STORAGE = re.compile(r"(^u_coprocessor\.(reg_file|rule_table)\b|\.u_ram$)")
SYNC    = re.compile(r"\.u_(\w*sync\w*|rst_\w+)\.stage_q\[0\]")


# Kinds in order of precedence. An SI pin is a scan link in every mode: the
# scan flops' Liberty carries an SI hold check without a condition on SE, so
# the functional modes time the chain links too.
def path_kind(row):
    start, end = row["startpoint"], row["endpoint"]
    if not end:
        return "untimed"
    start_instance, end_instance = instance_of(start), instance_of(end)
    if end.endswith("/SI"):
        return "scan link"
    trees = {row["start_tree"], row["end_tree"]} - {"port"}
    if len(trees) > 1 or SYNC.search(end_instance) or row["start_clock"] != row["end_clock"]:
        return "crossing"
    if not start_instance or not end_instance:
        return "port"
    if WINDOW.search(end_instance):
        if WINDOW.search(start_instance):
            return "window shift"
        if unit_of(start) == unit_of(end) and start_instance.split(".")[0] == end_instance.split(".")[0]:
            return "window insert"
    if STORAGE.search(start_instance) or STORAGE.search(end_instance):
        return "register file/SRAM"
    return "other"


def domain_of(row):
    if not row["endpoint"]:
        return "untimed"
    if row["mode"] == "scan_shift":
        return "scan, %s to %s tree" % (row["start_tree"], row["end_tree"])
    if row["start_clock"] != row["end_clock"]:
        return "crossing"
    return {"core_clk": "core", "reg_clk": "reg_clk"}.get(row["end_clock"], row["end_clock"])


def cell_kind(master):
    return "delay cell" if re.match(r"^(HB|DLY|DEL)", master) else "buffer"


# ============================================================================
# Tables
# ============================================================================

def table(title, header, rows, out):
    widths = [len(text) for text in header]
    text_rows = [[("" if value is None else str(value)) for value in row] for row in rows]
    for row in text_rows:
        widths = [max(width, len(value)) for width, value in zip(widths, row)]
    rule = "  ".join("=" * width for width in widths)
    out.append(title)
    out.append("")
    out.append(rule)
    out.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in text_rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            numeric = re.match(r"^[-+]?[\d,.]+%?$", value) is not None
            cells.append(value.rjust(width) if numeric and index > 0 else value.ljust(width))
        out.append("  ".join(cells).rstrip())
    out.append(rule)
    out.append("")


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else ""


# ----------------------------------------------------------------------------
# By pass
# ----------------------------------------------------------------------------

def birth_passes(stages, final_cells):
    born = {}
    previous = {}
    for entry, cells in stages:
        for name in cells:
            if HOLD_NAME.match(name) and name not in previous:
                born[name] = entry
        previous = cells
    return {name: born[name] for name in final_cells if HOLD_NAME.match(name)}


def pass_table(stages, born, logs, out):
    final_cells = stages[-1][1]
    rows = []
    previous = {}
    added_total = removed_total = kept_total = 0
    for entry, cells in stages:
        label, name, mode, corner, margin, limit, parasitics, log = entry
        added   = [cell for cell in cells if HOLD_NAME.match(cell) and cell not in previous]
        removed = [cell for cell in previous if HOLD_NAME.match(cell) and cell not in cells]
        resized = [cell for cell in cells if HOLD_NAME.match(cell) and cell in previous and previous[cell] != cells[cell]]
        kept    = sum(1 for cell in born if born[cell][0] == label)
        previous = cells
        if not (added or removed or resized or mode):
            continue
        found, inserted = log_counts(logs, log)
        added_total += len(added)
        removed_total += len(removed)
        kept_total += kept
        rows.append([name, mode or "-", corner or "-", "" if margin is None else margin,
                     "" if limit is None else "%d%%" % limit, parasitics or "-", found, inserted,
                     len(added), len(removed), len(resized), kept, share(kept, len(born))])
    rows.append(["total", "", "", "", "", "", "", "", added_total, removed_total, "", kept_total,
                 share(kept_total, len(born))])
    table("Hold buffers by pass (%s, %d hold buffers)" % (stages[-1][0][0], len(born)),
          ["Pass", "Mode", "Corner", "Margin ps", "Limit", "Parasitics", "Log ends", "Log added", "Added",
           "Removed", "Resized", "In final", "Share"], rows, out)

    masters = Counter(final_cells[name] for name in born)
    rows = [[master, cell_kind(master), count, share(count, len(born))] for master, count in masters.most_common()]
    table("Hold buffers of %s by master" % stages[-1][0][0], ["Master", "Kind", "Count", "Share"], rows, out)

    first = Counter()
    for name, entry in born.items():
        for stage_entry, cells in stages:
            if stage_entry[0] == entry[0]:
                first[(entry[1], cells[name], final_cells[name])] += 1
    rows = [[pass_name, at_insertion, in_final, count] for (pass_name, at_insertion, in_final), count in sorted(first.items())]
    table("Masters at insertion and in the final database", ["Pass", "At insertion", "In final", "Count"], rows, out)


# ----------------------------------------------------------------------------
# By clock, unit and kind
# ----------------------------------------------------------------------------

def pick_session(sessions, mode, corner):
    corner = {"SS": "slow", "FF": "fast"}.get(corner, corner)
    for key in ((mode, corner), (mode, "fast"), ("func_hi", "fast")):
        if key in sessions:
            return key
    return None


def classify(sessions, born):
    rows = {}
    for name, entry in born.items():
        key = pick_session(sessions, entry[2], entry[3])
        if key is None or name not in sessions[key]:
            continue
        row = dict(sessions[key][name])
        row["pass"] = entry[1]
        row["kind"] = path_kind(row)
        row["domain"] = domain_of(row)
        row["start_unit"] = unit_of(row["startpoint"])
        row["end_unit"] = unit_of(row["endpoint"])
        rows[name] = row
    return rows


def session_kinds(sessions, out):
    keys = sorted(sessions)
    counts = {key: Counter(path_kind(row) for row in sessions[key].values()) for key in keys}
    rows = [[kind] + [counts[key][kind] for key in keys] for kind in KINDS]
    rows.append(["total"] + [sum(counts[key].values()) for key in keys])
    table("Hold buffers by the kind of the worst path through their chain, in each session",
          ["Kind"] + ["%s %s" % (mode, {"fast": "FF", "slow": "SS"}[corner]) for mode, corner in keys], rows, out)


def count_table(title, header, counter, total, out):
    rows = [list(key) + [count, share(count, total)] for key, count in counter.most_common()]
    rows.append(["total"] + [""] * (len(header) - 3) + [sum(counter.values()), share(sum(counter.values()), total)])
    table(title, header, rows, out)


def class_tables(classes, out):
    total = len(classes)
    count_table("Hold buffers by the clocks of the worst path through their chain, timed in the mode of "
                "their pass (at SS for the scan_shift passes at SS, otherwise at FF)",
                ["Mode", "Launch clock", "Capture clock", "Domain", "Buffers", "Share"],
                Counter((row["mode"], row["start_clock"] or "-", row["end_clock"] or "-", row["domain"])
                        for row in classes.values()), total, out)
    count_table("Hold buffers by path kind",
                ["Kind", "Buffers", "Share"], Counter((row["kind"],) for row in classes.values()), total, out)
    count_table("Hold buffers by endpoint unit and path kind",
                ["Endpoint unit", "Kind", "Buffers", "Share"],
                Counter((row["end_unit"], row["kind"]) for row in classes.values()), total, out)
    count_table("Hold buffers by startpoint and endpoint unit",
                ["Startpoint unit", "Endpoint unit", "Buffers", "Share"],
                Counter((row["start_unit"], row["end_unit"]) for row in classes.values()), total, out)
    count_table("Hold buffers by pass and path kind",
                ["Pass", "Kind", "Buffers", "Share"],
                Counter((row["pass"], row["kind"]) for row in classes.values()), total, out)


# ----------------------------------------------------------------------------
# Need
# ----------------------------------------------------------------------------

# A chain is not needed at a mode and corner when its worst hold slack,
# less its own delay, stays above the threshold. An untimed chain has no
# hold check there.
def chain_spares(session):
    chains = {}
    for row in session.values():
        chain = chains.setdefault(row["chain"], {"buffers": [], "spare": number(row["spare"])})
        chain["buffers"].append(row["buffer"])
    return chains


def need_tables(sessions, born, classes, out):
    names = set(born)
    header = ["Mode", "Corner", "Chains", "Buffers", "Untimed"] + \
             ["Spare > %g ps" % threshold for threshold in THRESHOLDS]
    rows = []
    unneeded_everywhere = {threshold: set(names) for threshold in THRESHOLDS}
    timed_anywhere = set()
    for (mode, corner), session in sorted(sessions.items()):
        chains = chain_spares(session)
        buffers = sum(len(chain["buffers"]) for chain in chains.values())
        untimed = sum(len(chain["buffers"]) for chain in chains.values() if chain["spare"] is None)
        counts = []
        for threshold in THRESHOLDS:
            spare_chains = [chain for chain in chains.values()
                            if chain["spare"] is not None and chain["spare"] > threshold]
            spare_buffers = sum(len(chain["buffers"]) for chain in spare_chains)
            counts.append("%d (%d chains)" % (spare_buffers, len(spare_chains)))
            needed = {buffer for chain in chains.values()
                      if chain["spare"] is not None and chain["spare"] <= threshold
                      for buffer in chain["buffers"]}
            unneeded_everywhere[threshold] -= needed
        timed_anywhere |= {buffer for chain in chains.values() if chain["spare"] is not None
                           for buffer in chain["buffers"]}
        rows.append([mode, {"fast": "FF", "slow": "SS"}[corner], len(chains), buffers, untimed] + counts)
    rows.append(["every session", "", "", len(names), len(names - timed_anywhere)] +
                ["%d" % len(unneeded_everywhere[threshold] & timed_anywhere) for threshold in THRESHOLDS])
    table("Hold buffers whose chain would keep its hold slack without them (estimate)", header, rows, out)

    bins = ((None, 0.0), (0.0, 5.0), (5.0, 10.0), (10.0, 20.0), (20.0, 50.0), (50.0, None))
    rows = []
    for (mode, corner), session in sorted(sessions.items()):
        counts = Counter()
        for chain in chain_spares(session).values():
            spare = chain["spare"]
            for low, high in bins:
                if spare is not None and (low is None or spare > low) and (high is None or spare <= high):
                    counts[(low, high)] += len(chain["buffers"])
        rows.append([mode, {"fast": "FF", "slow": "SS"}[corner]] + [counts[key] for key in bins])
    names = ["<= 0" if low is None else "> %g" % low if high is None else "%g to %g" % (low, high)
             for low, high in bins]
    table("Hold buffers by the spare of their chain, slack less chain delay (ps)",
          ["Mode", "Corner"] + names, rows, out)

    rows = []
    for threshold in THRESHOLDS:
        spare = unneeded_everywhere[threshold] & timed_anywhere
        by_pass = Counter(born[name][1] for name in spare)
        for pass_name, count in sorted(by_pass.items()):
            rows.append(["> %g ps" % threshold, pass_name, count])
    table("Buffers not needed in any session, by pass", ["Spare", "Pass", "Buffers"], rows, out)

    rows = []
    for threshold in THRESHOLDS:
        spare = unneeded_everywhere[threshold] & timed_anywhere
        by_kind = Counter(classes[name]["kind"] for name in spare if name in classes)
        for kind, count in sorted(by_kind.items()):
            rows.append(["> %g ps" % threshold, kind, count])
    table("Buffers not needed in any session, by path kind", ["Spare", "Kind", "Buffers"], rows, out)
    return unneeded_everywhere, timed_anywhere


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold buffer tables from the hold_buffers.tcl files")
    parser.add_argument("--out", default="build/study/hold", help="folder of cells/ and timing/")
    parser.add_argument("--final", default="select_final", help="label of the measured database")
    parser.add_argument("--logs", default="", help="stage logs, for the inserted counts they print")
    parser.add_argument("--report", default="", help="text file of the tables (default out/summary_<final>.txt)")
    options = parser.parse_args()

    labels = [entry[0] for entry in PASSES]
    if options.final not in labels:
        sys.exit("hold_summary: unknown database label %s" % options.final)
    passes = PASSES[:labels.index(options.final) + 1]
    stages = read_cells(options.out, passes)
    if not stages or stages[-1][0][0] != options.final:
        sys.exit("hold_summary: no cell list of %s in %s/cells" % (options.final, options.out))
    final_cells = stages[-1][1]
    born = birth_passes(stages, final_cells)

    out = ["Databases compared: " + ", ".join(entry[0] for entry, _ in stages), ""]
    out += session_lines(options.out, options.final) + [""]
    missing = [entry[0] for entry in passes if entry[0] not in {stage[0][0] for stage in stages}]
    if missing:
        out += ["Not found, so their changes fall to the next database: " + ", ".join(missing), ""]
    pass_table(stages, born, options.logs, out)

    sessions = {}
    timing_dir = os.path.join(options.out, "timing")
    if os.path.isdir(timing_dir):
        for file_name in sorted(os.listdir(timing_dir)):
            match = re.match(r"^%s_(func_hi|func_lo|scan_shift)_(slow|fast)\.csv$" % re.escape(options.final), file_name)
            if match:
                rows = read_rows(os.path.join(timing_dir, file_name))
                sessions[(match.group(1), match.group(2))] = {row["buffer"]: row for row in rows}
    for key, session in sessions.items():
        missing = set(born) - set(session)
        extra = set(session) - set(born)
        if missing or extra:
            out += ["%s %s: %d hold buffers of the cell list not timed, %d timed that it lacks"
                    % (key[0], key[1], len(missing), len(extra)), ""]

    classes = classify(sessions, born)
    if classes:
        class_tables(classes, out)
        session_kinds(sessions, out)
        unneeded, timed = need_tables(sessions, born, classes, out)
    else:
        unneeded, timed = {}, set()

    buffer_rows = []
    for name in sorted(born, key=lambda text: int(text[4:])):
        row = classes.get(name, {})
        spares = []
        for key in sorted(sessions):
            spares.append(sessions[key].get(name, {}).get("spare", ""))
        buffer_rows.append([name, final_cells[name], born[name][1], row.get("chain", ""), row.get("length", ""),
                            row.get("mode", ""), row.get("start_clock", ""), row.get("end_clock", ""),
                            row.get("domain", ""), row.get("start_unit", ""), row.get("end_unit", ""),
                            row.get("kind", ""), row.get("startpoint", ""), row.get("endpoint", "")] + spares)
    with open(os.path.join(options.out, "buffers_%s.csv" % options.final), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["buffer", "master", "pass", "chain", "length", "mode", "start_clock", "end_clock",
                         "domain", "start_unit", "end_unit", "kind", "startpoint", "endpoint"] +
                        ["spare_%s_%s" % key for key in sorted(sessions)])
        writer.writerows(buffer_rows)

    report = options.report or os.path.join(options.out, "summary_%s.txt" % options.final)
    with open(report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
