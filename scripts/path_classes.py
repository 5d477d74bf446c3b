#!/usr/bin/env python3
"""Path classes by start and end unit, from the path report of scripts/path_classes.tcl, as rst tables."""

import argparse
import os
import re
import sys

COLUMNS = ["check", "corner", "slack", "role", "exception", "start_clock", "end_clock", "start", "start_kind", "end",
           "end_kind", "cells", "logic", "rvt", "lvt", "slvt", "other", "repair", "delay", "masters"]
CHECKS = {"setup", "hold"}
CORNERS = {"SS", "FF"}
KINDS = {"port", "reg", "macro", "gate"}
NUMBERS = {"slack": float, "cells": int, "logic": int, "rvt": int, "lvt": int, "slvt": int, "other": int,
           "repair": int, "delay": float}
TABLES = [("setup", "SS"), ("hold", "FF"), ("setup", "FF"), ("hold", "SS")]
# the macros have typical views only, which both corners take
ESTIMATE = "SRAM view typical only, estimate"


class Unreadable(Exception):
    pass


def read_report(path):
    paths = []
    totals = {}
    clocks = {}
    area = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("paths of "):
        raise Unreadable(f"{path}:1: not a path report")
    title = lines[0]
    columns_seen = False
    for number, line in enumerate(lines[1:], 2):
        words = line.split(" ")
        where = f"{path}:{number}"
        if words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = number_of(words[2], float, where)
        elif words[0] == "area" and len(words) == 9 and words[1::2] == ["instances", "cells", "macros", "core"]:
            area = {"instances": number_of(words[2], int, where), "cells": number_of(words[4], float, where),
                    "macros": number_of(words[6], float, where), "core": number_of(words[8], float, where)}
        elif words[0] == "columns":
            if words[1:] != COLUMNS:
                raise Unreadable(f"{where}: columns {' '.join(words[1:])}, expected {' '.join(COLUMNS)}")
            columns_seen = True
        elif words[0] == "path" and columns_seen:
            paths.append(read_path(words[1:], where))
        elif words[0] == "total" and len(words) == 4 and words[1] in CHECKS and words[2] in CORNERS:
            key = (words[1], words[2])
            if key in totals:
                raise Unreadable(f"{where}: a second total of {words[1]} at {words[2]}")
            totals[key] = number_of(words[3], int, where)
        else:
            raise Unreadable(f"{where}: unreadable line: {line[:120]}")

    if area is None:
        raise Unreadable(f"{path}: no area line")
    for key in TABLES:
        if key not in totals:
            raise Unreadable(f"{path}: no total of {key[0]} at {key[1]}, so the report is cut short")
        found = sum(1 for entry in paths if (entry["check"], entry["corner"]) == key)
        if found != totals[key]:
            raise Unreadable(f"{path}: {found} paths of {key[0]} at {key[1]}, the total says {totals[key]}")
    for entry in paths:
        for clock in (entry["start_clock"], entry["end_clock"]):
            if clock != "-" and clock not in clocks:
                raise Unreadable(f"{path}: clock {clock} of {entry['end']} is not among the report's clocks")
    return {"title": title, "clocks": clocks, "area": area, "paths": paths}


def number_of(text, kind, where):
    try:
        return kind(text)
    except ValueError:
        raise Unreadable(f"{where}: {text} is not a number")


def read_path(words, where):
    if len(words) != len(COLUMNS):
        raise Unreadable(f"{where}: {len(words)} fields, expected {len(COLUMNS)}")
    entry = dict(zip(COLUMNS, words))
    for name, kind in NUMBERS.items():
        entry[name] = number_of(entry[name], kind, where)
    if entry["check"] not in CHECKS or entry["corner"] not in CORNERS:
        raise Unreadable(f"{where}: no check {entry['check']} at {entry['corner']}")
    for side in ("start_kind", "end_kind"):
        if entry[side] not in KINDS:
            raise Unreadable(f"{where}: {side} {entry[side]} is none of {', '.join(sorted(KINDS))}")
    if entry["exception"] not in {"-", "max_delay"}:
        raise Unreadable(f"{where}: exception {entry['exception']}")
    if entry["rvt"] + entry["lvt"] + entry["slvt"] + entry["other"] != entry["cells"]:
        raise Unreadable(f"{where}: the thresholds do not add up to the cells")
    masters = [] if entry["masters"] == "-" else entry["masters"].split(",")
    if len(masters) != entry["cells"]:
        raise Unreadable(f"{where}: {len(masters)} masters for {entry['cells']} cells")
    entry["masters"] = masters
    try:
        entry["start_unit"] = unit(entry["start"], entry["start_kind"])
        entry["end_unit"] = unit(entry["end"], entry["end_kind"])
    except Unreadable as error:
        raise Unreadable(f"{where}: {error}")
    return entry


# the RTL instance under ufp, a macro's wrapper, or the ports of one interface
def unit(pin, kind):
    if kind == "port":
        name = re.sub(r"\[[0-9]+\]$", "", pin)
        if name.endswith("_rst_n"):
            return "resets"
        return f"{name.split('_')[0]}_* ports"
    if "/" not in pin:
        raise Unreadable(f"{pin} is a {kind} pin without an instance")
    instance = pin.rsplit("/", 1)[0]
    if kind == "macro":
        return f"{instance.rsplit('.', 1)[0]} SRAM" if "." in instance else f"{instance} SRAM"
    return instance.split(".", 1)[0] if "." in instance else "ufp"


def clock_pair(entry):
    if entry["start_clock"] == entry["end_clock"]:
        return entry["end_clock"]
    return f"{entry['start_clock']}>{entry['end_clock']}"


def group_of(entry):
    if entry["exception"] == "max_delay":
        start = entry["start_clock"] if entry["start_kind"] != "port" else "port"
        return f"max delay {start} to {entry['end_clock']}"
    if entry["role"] in {"recovery", "removal"}:
        return "asynchronous"
    return entry["end_clock"]


def classes(paths, check, corner, margin):
    found = {}
    for entry in paths:
        if (entry["check"], entry["corner"]) != (check, corner):
            continue
        found.setdefault((entry["start_unit"], entry["end_unit"]), []).append(entry)
    result = []
    for key, members in found.items():
        members.sort(key=lambda entry: entry["slack"])
        result.append({
            "start": key[0], "end": key[1], "paths": members,
            "failing": sum(1 for entry in members if entry["slack"] < 0),
            "under": sum(1 for entry in members if entry["slack"] < margin),
            "clocks": sorted({clock_pair(entry) for entry in members}),
        })
    result.sort(key=lambda item: (item["paths"][0]["slack"], item["start"], item["end"]))
    return result


def totals(paths, check, corner):
    groups = {}
    for entry in paths:
        if (entry["check"], entry["corner"]) == (check, corner):
            groups.setdefault(group_of(entry), []).append(entry["slack"])
    rows = []
    for name in sorted(groups):
        slacks = groups[name]
        rows.append([name, str(len(slacks)), str(sum(1 for slack in slacks if slack < 0)), f"{min(slacks):.1f}",
                     f"{sum(min(slack, 0.0) for slack in slacks):.1f}"])
    return rows


def thresholds(members):
    return "/".join(str(sum(entry[name] for entry in members)) for name in ("rvt", "lvt", "slvt"))


def is_estimate(item):
    return item["start"].endswith(" SRAM") or item["end"].endswith(" SRAM")


def table(lines, header, body, title=None):
    if title:
        lines += [title, "-" * len(title), ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="path report of scripts/path_classes.tcl")
    parser.add_argument("--base", help="the same report of another layout, whose worst slacks stand beside")
    parser.add_argument("--setup-margin", type=float, default=25.0, help="setup slack in ps under which to count too")
    parser.add_argument("--hold-margin", type=float, default=12.0, help="hold slack in ps under which to count too")
    parser.add_argument("--worst", type=int, default=3, help="worst paths of each class whose cells are counted")
    parser.add_argument("--rows", type=int, default=0, help="classes in each table, the worst first (0: all)")
    parser.add_argument("-o", "--output", help="rst file to write, instead of the standard output")
    args = parser.parse_args()

    report = read_report(args.report)
    base = read_report(args.base) if args.base else None
    area = report["area"]
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}

    lines = [f".. generated by scripts/path_classes.py from {os.path.abspath(args.report)}", "",
             "Path classes", "============", "", report["title"] + ".", ""]
    clock_text = ", ".join(f"{name} {period:.2f} ps" for name, period in report["clocks"].items())
    lines += [f"Clocks: {clock_text}. Instances {area['instances']}, cells {area['cells']:.1f} um2 and macros "
              f"{area['macros']:.1f} um2 in a core of {area['core']:.1f} um2, utilization "
              f"{100.0 * (area['cells'] + area['macros']) / area['core']:.1f}%.", ""]

    body = []
    for check, corner in TABLES:
        body += [[check, corner] + row for row in totals(report["paths"], check, corner)]
    table(lines, ["Check", "Corner", "Group", "Endpoints", "Failing", "Worst (ps)", "Total negative (ps)"], body,
          "Totals by clock group")

    # each class at every check and corner, with the cells of its worst setup paths at SS
    by_table = {key: {(item["start"], item["end"]): item for item in classes(report["paths"], *key, margins[key[0]])}
                for key in TABLES}
    base_setup = {}
    if base:
        base_setup = {(item["start"], item["end"]): item["paths"][0]["slack"]
                      for item in classes(base["paths"], "setup", "SS", margins["setup"])}
    ranked = list(by_table[("setup", "SS")])
    ranked += sorted({key for table_items in by_table.values() for key in table_items} - set(ranked))
    shown = ranked[:args.rows] if args.rows else ranked
    header = ["Start unit", "End unit", "Cells (logic)", f"R/L/SL, worst {args.worst}"]
    for check, corner in TABLES:
        header += [f"{check.capitalize()} {corner} worst (ps)", f"{check.capitalize()} {corner} failing"]
    header += ["Base setup SS worst (ps)"] if base else []
    header += ["Note"]
    body = []
    for key in shown:
        setup = by_table[("setup", "SS")].get(key)
        row = list(key)
        row += [f"{setup['paths'][0]['cells']} ({setup['paths'][0]['logic']})",
                thresholds(setup["paths"][:args.worst])] if setup else ["", ""]
        for table_key in TABLES:
            item = by_table[table_key].get(key)
            row += [f"{item['paths'][0]['slack']:.1f}", str(item["failing"])] if item else ["", ""]
        if base:
            row.append(f"{base_setup[key]:.1f}" if key in base_setup else "")
        row.append(ESTIMATE if key[0].endswith(" SRAM") or key[1].endswith(" SRAM") else "")
        body.append(row)
    table(lines, header, body, "Classes at both corners")
    if len(shown) < len(ranked):
        lines += [f"{len(ranked) - len(shown)} more classes, by setup at SS after the last above.", ""]

    for check, corner in TABLES:
        found = classes(report["paths"], check, corner, margins[check])
        base_worst = {}
        if base:
            for item in classes(base["paths"], check, corner, margins[check]):
                base_worst[(item["start"], item["end"])] = item["paths"][0]["slack"]
        shown = found[:args.rows] if args.rows else found
        header = ["Start unit", "End unit", "Clocks", "Endpoints", "Failing", f"Under {margins[check]:g} ps",
                  "Worst (ps)"]
        header += ["Base worst (ps)"] if base else []
        header += ["Cells (logic)", f"R/L/SL, worst {args.worst}", "Repair cells", "Note"]
        body = []
        for item in shown:
            worst = item["paths"][0]
            row = [item["start"], item["end"], ", ".join(item["clocks"]), str(len(item["paths"])),
                   str(item["failing"]), str(item["under"]), f"{worst['slack']:.1f}"]
            if base:
                key = (item["start"], item["end"])
                row.append(f"{base_worst[key]:.1f}" if key in base_worst else "")
            row += [f"{worst['cells']} ({worst['logic']})", thresholds(item["paths"][:args.worst]),
                    str(worst["repair"]), ESTIMATE if is_estimate(item) else ""]
            body.append(row)
        title = f"Classes, {check} at {corner}"
        table(lines, header, body, title)
        if len(shown) < len(found):
            lines += [f"{len(found) - len(shown)} more classes, each with a worst slack above "
                      f"{shown[-1]['paths'][0]['slack']:.1f} ps.", ""]

        body = []
        for item in shown:
            for entry in item["paths"][:args.worst]:
                body.append([f"{item['start']} to {item['end']}", f"``{entry['end']}``", f"``{entry['start']}``",
                             f"{entry['slack']:.1f}", f"{entry['delay']:.1f}", " ".join(entry["masters"])])
        table(lines, ["Class", "Endpoint", "Startpoint", "Slack (ps)", "Data path (ps)", "Cells"], body,
              f"Worst endpoints, {check} at {corner}")

    text = "\n".join(lines)
    if args.output:
        with open(args.output + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.output + ".new", args.output)
    else:
        print(text, end="")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL path classes: {error}", file=sys.stderr)
        sys.exit(2)
