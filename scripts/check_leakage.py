#!/usr/bin/env python3
"""Standard-cell leakage of the final layout at the slow corner, from the leakage report."""

import argparse
import os

from design_files import Report, Unreadable, open_text, run

# standard-cell leakage at SS, by speed grade (specification, Targets and Speed grades)
LEAKAGE_LIMITS = {"ufp": 75e-6, "ufp_7200": 87e-6, "ufp_r2": 75e-6}
FLAVOURS = ["R", "L", "SL"]
TEXT_KEYS = ["script", "layout", "corner"]
NUMBER_KEYS = [f"{kind}_{flavour}" for flavour in FLAVOURS + ["total"] for kind in ("cells", "leakage")]


def read_leakage(path):
    values = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words:
                continue
            if len(words) != 2 or words[0] not in TEXT_KEYS + NUMBER_KEYS or words[0] in values:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
            key, text = words[0], words[1].strip()
            try:
                values[key] = text if key in TEXT_KEYS else int(text) if key.startswith("cells") else float(text)
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number: {line.strip()}")
    missing = [key for key in TEXT_KEYS + NUMBER_KEYS if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    parts = sum(values[f"leakage_{flavour}"] for flavour in FLAVOURS)
    if abs(parts - values["leakage_total"]) > 0.005 * max(values["leakage_total"], 1e-12):
        raise Unreadable(f"{path}: flavours add up to {parts:.4g} W against a total of {values['leakage_total']:.4g} W")
    if sum(values[f"cells_{flavour}"] for flavour in FLAVOURS) != values["cells_total"] or values["cells_total"] <= 0:
        raise Unreadable(f"{path}: the cell counts do not add up")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="leakage report of scripts/leakage_report.tcl at the slow corner")
    parser.add_argument("--layout", help="database that the report must have been made on")
    parser.add_argument("--grade", choices=sorted(LEAKAGE_LIMITS), default="ufp", help="speed grade's configuration")
    args = parser.parse_args()
    limit = LEAKAGE_LIMITS[args.grade]

    values = read_leakage(args.report)
    if values["corner"] != "SS":
        raise Unreadable(f"{args.report}: corner {values['corner']}, not SS")
    if args.layout and os.path.realpath(args.layout) != os.path.realpath(values["layout"]):
        raise Unreadable(f"{args.report}: made on {values['layout']}, not on {args.layout}")

    report = Report("leakage check")
    report.info("layout", f"{values['layout']}, grade {args.grade}")
    for flavour in FLAVOURS:
        report.info(f"{flavour} cells", f"{values['cells_' + flavour]}, {1e6 * values['leakage_' + flavour]:.2f} uW")
    total = values["leakage_total"]
    report.figure("standard-cell leakage at SS", f"{1e6 * total:.2f} uW", f"at most {1e6 * limit:.0f} uW",
                  total <= limit)
    return report.finish()


if __name__ == "__main__":
    run("leakage check", main)
