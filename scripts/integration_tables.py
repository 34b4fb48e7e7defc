#!/usr/bin/env python3
"""Fill the pins and clocks tables of doc/integration.rst from a run's final DEF and signoff timing."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ("north", "south", "west", "east")


class TableError(Exception):
    pass


def read_pins(path):
    die = None
    units = None
    pins = []
    current = None
    in_pins = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise TableError(f"{path}: unparsed DIEAREA: {line.strip()}")
                die = numbers
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                words = line.split()
                if words[:1] == ["-"]:
                    direction = re.search(r"\+ DIRECTION (\w+)", line)
                    use = re.search(r"\+ USE (\w+)", line)
                    if not direction or not use:
                        raise TableError(f"{path}: unparsed pin line: {line.strip()}")
                    current = {"name": words[1], "direction": direction.group(1), "use": use.group(1),
                               "layer": None, "points": []}
                    pins.append(current)
                elif current and words[:2] == ["+", "LAYER"]:
                    current["layer"] = words[2]
                elif current and words[:1] == ["+"] and words[1] in ("PLACED", "FIXED"):
                    current["points"].append((int(words[3]), int(words[4])))
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise TableError(f"{path}: no PINS section")
    for pin in pins:
        if not pin["points"] or pin["layer"] is None:
            raise TableError(f"{path}: pin {pin['name']} has no placed shape")
    return units, die, pins


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def table(units, die, pins):
    groups = defaultdict(list)
    supplies = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies[pin["name"]].extend(pin["points"])
            continue
        edge = edge_of(pin["points"][0], die)
        groups[edge, group_name(pin["name"]), pin["direction"].lower(), pin["layer"]].append(pin["points"][0])
    rows = []
    for edge in EDGES:
        for (side, name, direction, layer), points in sorted(groups.items()):
            if side != edge:
                continue
            along = [point[0] if edge in ("north", "south") else point[1] for point in points]
            span = f"{min(along) / units:.3f}" if len(points) == 1 else \
                f"{min(along) / units:.3f} to {max(along) / units:.3f}"
            rows.append([edge, f"``{name}``", direction, str(len(points)), layer, span])
    lines = [
        f"Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, origin at the lower-left "
        f"corner. Signal pins sit on the die edge.",
        "",
        ".. list-table:: Ports by edge (positions along the edge from the origin, um)",
        "   :header-rows: 1",
        "",
    ]
    for row in [["Edge", "Port", "Dir", "Pins", "Layer", "Position"]] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    for name, points in sorted(supplies.items()):
        xs = sorted({point[0] for point in points})
        if len(xs) < 2:
            raise TableError(f"supply {name} has fewer than two straps")
        pitch = (xs[1] - xs[0]) / units
        lines.append(f"``{name}``: {len(xs)} M7 straps, {pitch:.3f} um apart, the first at x = {xs[0] / units:.3f} um.")
        lines.append("")
    return lines


def clock_table(signoff):
    trees = {}
    arrivals = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            facts = Path(signoff) / "timing" / mode / corner / "sta.tsv"
            if not facts.is_file():
                raise TableError(f"no {facts}")
            sinks = {}
            with open(facts) as stream:
                for line in stream:
                    if line.startswith("sink\t"):
                        fields = line.rstrip("\n").split("\t")
                        if len(fields) != 4:
                            raise TableError(f"{facts}: unparsed sink row: {line.strip()}")
                        sinks[fields[2]] = (fields[1], float(fields[3]) * 1e3)
            if not sinks:
                raise TableError(f"{facts}: no clock sink rows")
            if mode == "func":
                trees[corner] = {pin: clock for pin, (clock, _) in sinks.items()}
            arrivals[mode, corner] = sinks
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for tree in ("clk_fab", "clk_mc"):
                values = [arrival for pin, (_, arrival) in arrivals[mode, corner].items()
                          if trees[corner].get(pin) == tree]
                if not values:
                    raise TableError(f"{mode} {corner}: no register on the {tree} tree")
                entry = "scan_clk" if mode == "shift" else tree
                rows.append([mode, corner, f"{tree} tree", f"``{entry}``", str(len(values)),
                             f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}"])
    lines = [".. list-table:: Clock arrival at the register clock pins from the clock port (ps)",
             "   :header-rows: 1", ""]
    header = ["Mode", "Corner", "Tree", "Port", "Registers", "Earliest", "Mean", "Latest"]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def fill(text, name, lines, document):
    pattern = re.compile(rf"^\.\. begin generated {name}\n.*?^\.\. end generated {name}$", re.M | re.S)
    if not pattern.search(text):
        raise TableError(f"{document} has no generated {name} block")
    body = "\n".join([f".. begin generated {name}", ""] + lines + [f".. end generated {name}"])
    return pattern.sub(lambda match: body, text, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the run")
    parser.add_argument("--signoff", required=True, help="signoff's output folder of the run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--document", default="doc/integration.rst")
    args = parser.parse_args()
    try:
        if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
            raise TableError(f"run '{args.run}' and commit '{args.commit}' must both be given")
        units, die, pins = read_pins(args.def_file)
        pins_lines = [f"Generated by ``scripts/integration_tables.py`` from the final DEF of run {args.run}, "
                      f"commit ``{args.commit}``. Do not edit by hand.", ""] + table(units, die, pins)
        clock_lines = [f"Generated by ``scripts/integration_tables.py`` from signoff's timing of run {args.run}, "
                       f"commit ``{args.commit}``. Do not edit by hand.", ""] + clock_table(args.signoff)
        text = Path(args.document).read_text()
        text = fill(text, "pins", pins_lines, args.document)
        text = fill(text, "clocks", clock_lines, args.document)
    except (TableError, OSError, ValueError) as error:
        print(f"integration_tables: FAIL: {error}", file=sys.stderr)
        return 1
    Path(args.document).write_text(text)
    print(f"integration_tables: {args.document} filled from run {args.run}, commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
