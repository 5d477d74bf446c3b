#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""

import argparse
import re
from collections import Counter

from design_files import Report, Unreadable, design_macros, masters, read_design, run

SLVT_LIMIT = 0.32
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    args = parser.parse_args()

    design = read_design(args.design)
    macros = design_macros()
    counts = Counter()
    physical = 0
    unknown = Counter()
    for master in masters(design).values():
        match = CELL.match(master)
        if master in macros:
            continue
        if match is None:
            unknown[master] += 1
        elif PHYSICAL.match(match["base"]):
            physical += 1
        else:
            counts[match["vt"]] += 1
    if unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in unknown.most_common(3))
        raise Unreadable(f"{args.design}: cells of no known library: {listed}")
    total = sum(counts.values())
    if total == 0:
        raise Unreadable(f"{args.design}: no standard cells")

    report = Report("vt check")
    report.info("standard cells", f"{total}, without {physical} taps and fillers")
    for vt in ("R", "L", "SL"):
        report.info(f"{VT_NAMES[vt]} cells", f"{counts[vt]} ({100 * counts[vt] / total:.1f}%)")
    share = counts["SL"] / total
    report.figure("SLVT share", f"{100 * share:.1f}%", f"at most {100 * SLVT_LIMIT:.0f}%", share <= SLVT_LIMIT)
    return report.finish()


if __name__ == "__main__":
    run("vt check", main)
