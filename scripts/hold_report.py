#!/usr/bin/env python3
"""Fill the generated tables of doc/hold_report.rst from one run's reports."""

import argparse
import re
import statistics
import sys
from pathlib import Path

MODES = ("func", "shift")
SIGNOFF_CORNERS = ("SS", "FF")
CORNERS = ("SS", "TT", "FF")
HOLD_KINDS = ("hold", "output hold", "removal")
CLASSES = (
    ("sram", "SRAM input pins"),
    ("scan", "Scan paths (SI pins)"),
    ("input_port", "Input ports"),
    ("register", "Other register paths"),
)
REPAIR_STAGES = (("func", "func repair"), ("shift", "shift repair"), ("grt", "global route"),
                 ("grt_shift", "global route shift"))
ESTIMATE = "estimate"


class ReportError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{what}: no file {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ReportError(f"{what}: {path} is empty")
    return text


class Timing:
    """Hold slack of every endpoint, clock arrivals and macro pins from signoff's sta.tsv."""

    def __init__(self, folder, mode, corner):
        self.where = f"{mode} {corner}"
        folder = Path(folder) / "timing" / mode / corner
        facts = read_text(folder / "sta.tsv", f"signoff timing {self.where}")
        self.slack = {}
        self.start = {}
        self.sinks = {}
        self.macro_pins = set()
        self.worst_line = None
        for number, line in enumerate(facts.splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) >= 2 and fields[1] == "min":
                if len(fields) != 7 or fields[2] not in HOLD_KINDS:
                    raise ReportError(f"{folder}/sta.tsv:{number}: unparsed hold row: {line}")
                slack = float(fields[4])
                end = fields[5]
                if end not in self.slack or slack < self.slack[end]:
                    self.slack[end] = slack
                    self.start[end] = fields[6]
            elif fields[0] == "sink":
                if len(fields) != 4:
                    raise ReportError(f"{folder}/sta.tsv:{number}: unparsed sink row: {line}")
                self.sinks[fields[2]] = (fields[1], float(fields[3]))
            elif fields[0] == "macro_pin":
                self.macro_pins.add(fields[1])
            elif fields[0] == "worst" and len(fields) == 3 and fields[1] == "min":
                self.worst_line = float(fields[2])
        if not self.slack:
            raise ReportError(f"{folder}/sta.tsv: no hold slack rows")
        if self.worst_line is None:
            raise ReportError(f"{folder}/sta.tsv: no worst hold slack row")
        if not self.sinks:
            raise ReportError(f"{folder}/sta.tsv: no clock sink rows")

        # The path report must agree with the per-endpoint rows. Its paths are not in
        # slack order (backend-21: the sixth of func SS is the worst), so the least counts.
        report = read_text(folder / "hold.rpt", f"signoff hold report {self.where}")
        found = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", report, re.M)
        if not found:
            raise ReportError(f"{folder}/hold.rpt: no slack line")
        self.worst_end = min(self.slack, key=self.slack.get)
        self.worst = self.slack[self.worst_end]
        for figure, source in ((min(float(f) for f in found), "hold.rpt"), (self.worst_line, "worst row")):
            if abs(figure - self.worst) > 6e-5:
                raise ReportError(f"{folder}: {source} reads {figure} ns, the endpoint rows {self.worst} ns")

    def summary(self):
        negative = [value for value in self.slack.values() if value < 0]
        estimate = self.touches_macro(self.worst_end) or any(
            self.touches_macro(end) for end, value in self.slack.items() if value < 0)
        return {
            "worst": self.worst * 1e3,
            "total": sum(negative) * 1e3,
            "count": len(negative),
            "path": f"{self.start[self.worst_end]} to {self.worst_end}",
            "estimate": estimate,
        }

    def touches_macro(self, end):
        return end in self.macro_pins or self.start[end] in self.macro_pins


def parse_hold_tt(path, macro_pins):
    text = read_text(path, "hold_tt log")
    rows = {}
    for mode in MODES:
        found = re.search(
            rf"^hold_tt: {mode} at TT, worst hold slack (-?[\d.]+) ps, "
            rf"total negative slack (-?[\d.]+) ps, (\d+) endpoints below 0$", text, re.M)
        if not found:
            raise ReportError(f"{path}: no worst slack, total negative slack and count for {mode}")
        path_line = re.search(rf"^hold_tt: {mode} at TT, worst path from (\S+) to (\S+)$", text, re.M)
        if not path_line:
            raise ReportError(f"{path}: no worst path for {mode}")
        start, end = path_line.groups()
        rows[mode] = {
            "worst": float(found.group(1)),
            "total": float(found.group(2)),
            "count": int(found.group(3)),
            "path": f"{start} to {end}",
            "estimate": start in macro_pins or end in macro_pins,
        }
    return rows


def parse_hold_share(path):
    text = read_text(path, "hold_share log")
    found = re.search(r"^hold_share: (\d+) hold cells, ([\d.]+) um2 of ([\d.]+) um2 of standard cells = ([\d.]+)%$",
                      text, re.M)
    if not found:
        raise ReportError(f"{path}: no hold-cell share line")
    other = re.search(r"^hold_share: (\d+) delay cells without the \S+ prefix", text, re.M)
    if not other:
        raise ReportError(f"{path}: no count of delay cells without the prefix")
    return {
        "cells": int(found.group(1)),
        "area": float(found.group(2)),
        "cell_area": float(found.group(3)),
        "share": float(found.group(4)),
        "other_delay_cells": int(other.group(1)),
    }


def parse_budget(settings):
    text = read_text(settings, "flow settings")
    found = re.search(r"^set max_hold_share_pct ([\d.]+)$", text, re.M)
    if not found:
        raise ReportError(f"{settings}: no max_hold_share_pct")
    return float(found.group(1))


def parse_classes(path):
    text = read_text(path, "hold_classes log")
    cells = []
    resized = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("HOLD "):
            fields = line.split(" ")
            if len(fields) != 7 or fields[5] not in dict(CLASSES):
                raise ReportError(f"{path}:{number}: unparsed hold cell line: {line}")
            stage = fields[4]
            if stage not in dict(REPAIR_STAGES):
                raise ReportError(f"{path}:{number}: hold cell of an unknown repair stage: {line}")
            cells.append({"name": fields[1], "area": float(fields[3]), "stage": stage,
                          "class": fields[5], "ends": fields[6].split(",")})
        elif line.startswith("RESIZED "):
            fields = line.split(" ")
            if len(fields) != 4:
                raise ReportError(f"{path}:{number}: unparsed resized cell line: {line}")
            resized.append({"name": fields[1], "master": fields[2], "area": float(fields[3])})
    if not re.search(r"^hold_classes: ", text, re.M):
        raise ReportError(f"{path}: no summary line, so the script did not finish")
    if not cells:
        raise ReportError(f"{path}: no hold cell lines")
    return cells, resized


def ps(value):
    return f"{value:+.1f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def stamp(run, commit):
    return [f"Generated by ``scripts/hold_report.py`` (``make hold_report``) from run {run}, "
            f"commit ``{commit}``. Do not edit by hand.", ""]


def slack_block(run, commit, timing, typical):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            if corner == "TT":
                figure = typical[mode]
                source = "``scripts/hold_tt.tcl``"
            else:
                figure = timing[mode, corner].summary()
                source = "signoff timing"
            note = ESTIMATE if figure["estimate"] else ""
            rows.append([mode, corner, ps(figure["worst"]), f"{figure['total']:.1f}", str(figure["count"]),
                         f"``{figure['path']}``", source, note])
    header = ["Mode", "Corner", "Worst (ps)", "TNS (ps)", "Below 0", "Worst path", "Source", "Note"]
    return stamp(run, commit) + list_table(f"Hold slack on the extracted final layout, {run}", header, rows)


def register_of(pin):
    return pin.rsplit("/", 1)[0]


def crossing_rows(cells, timing):
    # A hold cell is on a path between the trees when the worst shift path at FF
    # into one of its endpoints starts on a register of the other tree.
    tree = {register_of(pin): clock for pin, (clock, _) in timing["func", "SS"].sinks.items()}
    shift = timing["shift", "FF"]
    found = {}
    for cell in cells:
        for end in cell["ends"]:
            if end not in shift.slack:
                continue
            launch = tree.get(register_of(shift.start[end]))
            capture = tree.get(register_of(end))
            if launch and capture and launch != capture:
                entry = found.setdefault((launch, capture), {"cells": set(), "stages": {}, "ends": set()})
                entry["cells"].add(cell["name"])
                entry["stages"][cell["name"]] = cell["stage"]
                entry["ends"].add(re.sub(r"\[\d+\]", "[*]", end))
    rows = []
    for (launch, capture), entry in sorted(found.items()):
        stages = ", ".join(f"{sum(stage == key for stage in entry['stages'].values())} {label}"
                           for key, label in REPAIR_STAGES)
        rows.append([f"{launch} to {capture}", str(len(entry["cells"])), stages,
                     ", ".join(f"``{end}``" for end in sorted(entry["ends"]))])
    if not rows:
        rows.append(["either way", "0", "", ""])
    return rows


def arrival_block(run, commit, timing_all, cells):
    rows = []
    for corner in CORNERS:
        func = timing_all["func", corner]
        shift = timing_all["shift", corner]
        means = {}
        for mode, source in (("func", func), ("shift", shift)):
            by_tree = {"clk_fab": [], "clk_mc": []}
            for pin, (clock, arrival) in source.sinks.items():
                tree = func.sinks.get(pin, (None,))[0]
                if tree not in by_tree:
                    raise ReportError(f"{mode} {corner}: register clock pin {pin} has no functional clock")
                by_tree[tree].append(arrival * 1e3)
            for tree, values in by_tree.items():
                if not values:
                    raise ReportError(f"{mode} {corner}: no register on the {tree} tree")
                means[mode, tree] = statistics.fmean(values)
        rows.append([corner,
                     f"{means['func', 'clk_fab']:.1f}", f"{means['func', 'clk_mc']:.1f}",
                     f"{abs(means['func', 'clk_fab'] - means['func', 'clk_mc']):.1f}",
                     f"{means['shift', 'clk_fab']:.1f}", f"{means['shift', 'clk_mc']:.1f}",
                     f"{abs(means['shift', 'clk_fab'] - means['shift', 'clk_mc']):.1f}"])
    header = ["Corner", "func clk_fab", "func clk_mc", "func difference",
              "shift clk_fab tree", "shift clk_mc tree", "shift difference"]
    crossing = list_table(f"Hold cells on paths from one tree to the other in shift, signoff FF, {run}",
                          ["Launch to capture", "Cells", "Added by", "Endpoints"],
                          crossing_rows(cells, timing_all))
    return stamp(run, commit) + list_table(
        f"Mean clock arrival at the registers by tree, signoff timing (ps), {run}", header, rows) + [""] + crossing


def share_block(run, commit, share, budget, cells, resized):
    if len(cells) != share["cells"]:
        raise ReportError(f"hold_share counts {share['cells']} hold cells, hold_classes {len(cells)}")
    area = sum(cell["area"] for cell in cells)
    # hold_share prints its sum to 0.1 um2 and hold_classes each cell to 0.0001 um2
    if abs(area - share["area"]) > 0.05 + 0.00005 * len(cells):
        raise ReportError(f"hold_share reads {share['area']} um2 of hold cells, hold_classes {area:.1f}")
    resized_area = sum(cell["area"] for cell in resized)
    rows = [
        ["Hold cells (``hold_`` prefix, HB cells)", f"{share['cells']:,}", f"{share['area']:.1f}"],
        ["Standard cells (no fill, decap or taps)", "", f"{share['cell_area']:,.1f}"],
        ["Share of standard-cell area", "", f"{share['share']:.2f}%"],
        ["Budget", "", f"under {budget:g}%"],
        ["Delay cells without the prefix", f"{share['other_delay_cells']:,}", ""],
        ["Hold cells resized by a later repair (``repair_`` prefix), not in the share",
         f"{len(resized):,}", f"{resized_area:.1f}"],
    ]
    return stamp(run, commit) + list_table(
        f"Hold cells on the routed database, {run}", ["Item", "Cells", "Area (um2)"], rows, [60, 15, 25])


def class_block(run, commit, cells, timing):
    # The endpoint names of the classes must be the timer's.
    ends = {end for cell in cells for end in cell["ends"]}
    known = set(timing["func", "SS"].slack)
    matched = len(ends & known)
    if matched < 0.9 * len(ends):
        raise ReportError(f"only {matched} of {len(ends)} hold-cell endpoints are in signoff's func SS timing")
    rows = []
    for key, label in CLASSES:
        members = [cell for cell in cells if cell["class"] == key]
        row = [label, f"{len(members):,}", f"{sum(cell['area'] for cell in members):.1f}"]
        row += [str(sum(cell["stage"] == stage for cell in members)) for stage, _ in REPAIR_STAGES]
        class_ends = {end for cell in members for end in cell["ends"]}
        for mode in MODES:
            best = None
            for corner in SIGNOFF_CORNERS:
                source = timing[mode, corner]
                for end in class_ends:
                    if end in source.slack and (best is None or source.slack[end] < best[0]):
                        best = (source.slack[end], corner, source.touches_macro(end))
            if not members:
                row.append("no cell")
            elif best is None:
                row.append(f"not timed in {mode}")
            else:
                note = f", {ESTIMATE}" if best[2] else ""
                row.append(f"{ps(best[0] * 1e3)} ({best[1]}{note})")
        rows.append(row)
    header = ["Class", "Cells", "Area (um2)"] + [label for _, label in REPAIR_STAGES] + \
             ["Worst hold, func (ps)", "Worst hold, shift (ps)"]
    return stamp(run, commit) + list_table(f"Hold cells by the paths they sit on, {run}", header, rows)


def replace_block(text, name, lines, document):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        raise ReportError(f"{document}: no '{begin}' ... '{end}' block")
    body = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda match: body, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="run name, as in runs/README.rst")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--signoff", required=True, help="signoff's output folder of the run")
    parser.add_argument("--hold-tt", required=True, help="log of scripts/hold_tt.tcl")
    parser.add_argument("--hold-share", required=True, help="log of scripts/hold_share.tcl")
    parser.add_argument("--classes", required=True, help="log of scripts/hold_classes.tcl")
    parser.add_argument("--settings", default="flow/scripts/settings.tcl")
    parser.add_argument("--document", default="doc/hold_report.rst")
    args = parser.parse_args()

    try:
        if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise ReportError(f"run '{args.run}' and commit '{args.commit}' must both be given")
        timing = {(mode, corner): Timing(args.signoff, mode, corner) for mode in MODES for corner in CORNERS}
        macro_pins = set().union(*(source.macro_pins for source in timing.values()))
        if not macro_pins:
            raise ReportError("signoff's timing lists no macro pin")
        typical = parse_hold_tt(args.hold_tt, macro_pins)
        share = parse_hold_share(args.hold_share)
        budget = parse_budget(args.settings)
        cells, resized = parse_classes(args.classes)

        text = read_text(args.document, "hold report")
        text = replace_block(text, "slack", slack_block(args.run, args.commit, timing, typical), args.document)
        text = replace_block(text, "arrival", arrival_block(args.run, args.commit, timing, cells), args.document)
        text = replace_block(text, "share", share_block(args.run, args.commit, share, budget, cells, resized),
                             args.document)
        text = replace_block(text, "classes", class_block(args.run, args.commit, cells, timing), args.document)
    except (ReportError, ValueError) as error:
        print(f"hold_report: FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.document).write_text(text)
    print(f"hold_report: {args.document} filled from run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
