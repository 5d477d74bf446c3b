#!/usr/bin/env python3
"""Idle power of the whole block and the idle-to-full standard-cell power ratio, from the power totals of
the idle and workload runs."""

import argparse
import os

from design_files import Report, Unreadable, open_text, run

RATIO_LIMIT = 0.18
# idle power of the whole block at SS, by speed grade (specification, Targets and Speed grades)
IDLE_TOTAL_LIMITS = {"ufp": 5.7e-3, "ufp_7200": 6.4e-3, "ufp_r2": 5.7e-3}
ANNOTATED_LEAST = 0.99
SUM_TOLERANCE = 0.005
TEXT_KEYS = ["layout", "activity", "corner"]
COUNT_KEYS = ["pins_annotated", "pins_unannotated"]
POWER_KEYS = ["sequential", "combinational", "clock", "macro", "pad", "total"]
STANDARD_CELLS = ["sequential", "combinational", "clock"]


def read_totals(path):
    values = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words:
                continue
            if len(words) != 2 or words[0] not in TEXT_KEYS + COUNT_KEYS + POWER_KEYS or words[0] in values:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
            key, text = words[0], words[1].strip()
            try:
                values[key] = text if key in TEXT_KEYS else int(text) if key in COUNT_KEYS else float(text)
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number: {line.strip()}")
    missing = [key for key in TEXT_KEYS + COUNT_KEYS + POWER_KEYS if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    parts = sum(values[key] for key in POWER_KEYS[:-1])
    if values["total"] <= 0 or abs(parts - values["total"]) > SUM_TOLERANCE * values["total"]:
        raise Unreadable(f"{path}: groups add up to {parts:.4g} W against a total of {values['total']:.4g} W")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("idle", help="totals of the idle run")
    parser.add_argument("workload", help="totals of the sustained workload run")
    parser.add_argument("--layout", help="DEF that both runs must have been reported on")
    parser.add_argument("--grade", choices=sorted(IDLE_TOTAL_LIMITS), default="ufp", help="speed grade's configuration")
    args = parser.parse_args()
    idle_limit = IDLE_TOTAL_LIMITS[args.grade]

    runs = {"idle": read_totals(args.idle), "workload": read_totals(args.workload)}
    if runs["idle"]["layout"] != runs["workload"]["layout"]:
        raise Unreadable("the two runs were reported on different layouts")
    if args.layout and os.path.realpath(args.layout) != os.path.realpath(runs["idle"]["layout"]):
        raise Unreadable(f"the runs were reported on {runs['idle']['layout']}, not on {args.layout}")
    if runs["idle"]["activity"] == runs["workload"]["activity"]:
        raise Unreadable("the two runs were reported from the same activity file")

    report = Report("power check")
    report.info("layout", f"{runs['idle']['layout']}, {runs['idle']['corner']} corner, grade {args.grade}")
    standard = {}
    for name, values in runs.items():
        pins = values["pins_annotated"] + values["pins_unannotated"]
        share = values["pins_annotated"] / pins if pins else 0.0
        report.figure(f"{name} pins with activity", f"{100 * share:.1f}% of {pins}",
                      f"at least {100 * ANNOTATED_LEAST:.0f}%", share >= ANNOTATED_LEAST)
        standard[name] = sum(values[key] for key in STANDARD_CELLS)
        report.info(f"{name} power", f"standard cells {1e3 * standard[name]:.3f} mW, macros "
                    f"{1e3 * values['macro']:.3f} mW, total {1e3 * values['total']:.3f} mW")
    if standard["workload"] <= 0:
        raise Unreadable(f"{args.workload}: no standard-cell power")
    report.figure("idle power of the whole block", f"{1e3 * runs['idle']['total']:.2f} mW",
                  f"at most {1e3 * idle_limit:.1f} mW", runs["idle"]["total"] <= idle_limit)
    ratio = standard["idle"] / standard["workload"]
    report.figure("idle to full standard-cell power", f"{100 * ratio:.1f}%", f"at most {100 * RATIO_LIMIT:.0f}%",
                  ratio <= RATIO_LIMIT)
    return report.finish()


if __name__ == "__main__":
    run("power check", main)
