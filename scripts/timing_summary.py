#!/usr/bin/env python3
"""Extracted timing of soissons_dla, one row a mode and corner, from the reports of timing_report.tcl."""

import re
import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = ("slow", "typ", "fast")
FIGURES = {
    "mode": r"(\S+)",
    "corner": r"(\S+)",
    "setup WNS": r"(-?\d+\.\d+) ns",
    "setup TNS": r"(-?\d+\.\d+) ns",
    "setup violations": r"(\d+) endpoints",
    "setup endpoint": r"(\S+)",
    "hold WNS": r"(-?\d+\.\d+) ns",
    "hold TNS": r"(-?\d+\.\d+) ns",
    "hold violations": r"(\d+) endpoints",
    "hold endpoint": r"(\S+)",
}
# heading, figure, numeric
COLUMNS = (
    ("mode", "mode", False),
    ("corner", "corner", False),
    ("setup WNS (ns)", "setup WNS", True),
    ("setup TNS (ns)", "setup TNS", True),
    ("hold WNS (ns)", "hold WNS", True),
    ("worst setup endpoint", "setup endpoint", False),
    ("worst hold endpoint", "hold endpoint", False),
)


def read_report(path, mode, corner):
    if not path.is_file():
        return None, [f"{path} is missing"]
    text = path.read_text()
    figures = {}
    problems = []
    for name, pattern in FIGURES.items():
        found = re.search(rf"^{name} +{pattern}$", text, re.MULTILINE)
        if found:
            figures[name] = found.group(1)
        else:
            problems.append(f"{path} has no {name}")
    if not problems and (figures["mode"], figures["corner"]) != (mode, corner):
        problems.append(f"{path} holds {figures['mode']} at {figures['corner']}")
    for check in ("setup", "hold"):
        if f"Worst {check} path" not in text:
            problems.append(f"{path} has no worst {check} path")
    return figures, problems


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_summary.py REPORT_DIR")
    folder = Path(sys.argv[1])
    (folder / "summary.txt").unlink(missing_ok=True)

    rows = []
    problems = []
    for mode in MODES:
        for corner in CORNERS:
            figures, missing = read_report(folder / f"{mode}_{corner}.txt", mode, corner)
            problems += missing
            if not missing:
                rows.append([figures[key] for _, key, _ in COLUMNS])
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print(f"timing summary: FAIL ({len(problems)} problems in {folder})")
        sys.exit(1)

    headings = [heading for heading, _, _ in COLUMNS]
    widths = [max(len(row[column]) for row in rows + [headings]) for column in range(len(COLUMNS))]
    lines = []
    for row in [headings] + rows:
        cells = [cell.rjust(width) if numeric else cell.ljust(width)
                 for cell, width, (_, _, numeric) in zip(row, widths, COLUMNS)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    table = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(table)
    print(table, end="")


if __name__ == "__main__":
    main()
