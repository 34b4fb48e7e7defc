#!/usr/bin/env python3
"""Mastic-ILV: how the block's timing models moved between two commits.

For each committed timing model (views/mastic_ilv_MODE_CORNER.lib) the script
reads the model at two commits and compares, arc by arc (pin, related clock pin,
timing type), the first entry of each table: clock-to-output delay (rising_edge,
cell_rise and cell_fall) and the setup and hold constraints (rise_constraint and
fall_constraint), and each clock port's latency to the registers
(min_clock_tree_path and max_clock_tree_path). It prints, per model, clock and arc type, the number of arcs and
the smallest, median and largest change in ps, new minus old. Pins whose arcs are
in one model only are listed; a timing group or table that can't be read stops
the script.

Usage: scripts/compare_views.py OLD_COMMIT NEW_COMMIT
"""
import re
import statistics
import subprocess
import sys

MODELS = [f"views/mastic_ilv_{mode}_{corner}.lib" for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
TABLES = {"min_clock_tree_path": ("cell_rise", "cell_fall"),
          "max_clock_tree_path": ("cell_rise", "cell_fall"),
          "rising_edge": ("cell_rise", "cell_fall"),
          "setup_rising": ("rise_constraint", "fall_constraint"),
          "hold_rising": ("rise_constraint", "fall_constraint")}


def read(commit, path):
    return subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True, text=True).stdout


def arcs(text, path):
    """{(pin, related pin, timing type, table): first value}"""
    found = {}
    pins = list(re.finditer(r'\n    pin\("([^"]+)"\)', text))
    if not pins:
        sys.exit(f"compare_views: no pin in {path}")
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        body = text[match.end():end]
        for timing in re.split(r"\n      timing\(\) \{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)";', timing)
            kind = re.search(r"timing_type : (\w+);", timing)
            if kind and kind.group(1).endswith("clock_tree_path"):
                # a clock port's own latency, from the port to the registers
                related = re.search(r'()', "")
            if not related or not kind:
                sys.exit(f"compare_views: unread timing group of pin {match.group(1)} in {path}")
            if kind.group(1) not in TABLES:
                continue
            tables = 0
            for table in TABLES[kind.group(1)]:
                # a reset input has a rise constraint only
                values = re.search(table + r'\([^)]*\) \{\s*(?:index_1\([^)]*\);\s*)?values\("([-0-9.eE+]+)', timing)
                if values:
                    found[(match.group(1), related.group(1), kind.group(1), table)] = float(values.group(1))
                    tables += 1
                elif table in timing:
                    sys.exit(f"compare_views: unread {table} in {kind.group(1)} of pin {match.group(1)} in {path}")
            if not tables:
                sys.exit(f"compare_views: no table in {kind.group(1)} of pin {match.group(1)} in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    old_commit, new_commit = sys.argv[1:]
    print(f"model              clock     arc                  arcs    min  median     max  (ps, {new_commit} minus {old_commit})")
    for path in MODELS:
        old = arcs(read(old_commit, path), f"{old_commit}:{path}")
        new = arcs(read(new_commit, path), f"{new_commit}:{path}")
        name = path.split("mastic_ilv_")[1][:-4]
        for label, keys in (("only old", set(old) - set(new)), ("only new", set(new) - set(old))):
            counts = {}
            for pin, clock, kind, table in keys:
                counts.setdefault((clock or pin, kind), set()).add(pin)
            for (clock, kind), pins in sorted(counts.items()):
                print(f"{name:18} {clock:9} {kind:19} {len(pins):5} pins {label}: {', '.join(sorted(pins)[:4])}{' ...' if len(pins) > 4 else ''}")
        groups = {}
        for key in set(old) & set(new):
            pin, clock, kind, table = key
            clock = clock or pin
            groups.setdefault((clock, kind), []).append(new[key] - old[key])
        for (clock, kind), changes in sorted(groups.items()):
            print(f"{name:18} {clock:9} {kind:19} {len(changes):5} {min(changes):7.1f} {statistics.median(changes):7.1f} {max(changes):7.1f}")


if __name__ == "__main__":
    main()
