#!/usr/bin/env python3
"""Breakdown of sign-off's power figure by SRAM, cell group and threshold flavour, as rst tables."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

from design_files import Unreadable, def_component, def_statements, kit_lefs, open_text, read_settings, unescape

SUM_TOLERANCE = 0.005
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage", "total"]
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ["R", "L", "SL"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
# names that the clock tree stages give their cells
NAMED_CLOCK_CELLS = [("clk_", "trunk, arm, pad and macro buffers (clk_*)"),
                     ("clkbuf_", "tree buffers (clkbuf_*)"),
                     ("clkload", "tree loads (clkload*)")]
LEAKAGE_KEYS = ["script", "layout", "corner"] + [f"{kind}_{flavour}" for flavour in FLAVOURS + ["total"]
                                       for kind in ("cells", "leakage")]


def close(value, target):
    return abs(value - target) <= SUM_TOLERANCE * max(abs(target), 1e-12)


def check_sum(what, parts, total):
    if not close(parts, total):
        raise Unreadable(f"{what}: the parts add up to {parts:.6g}, not to {total:.6g}")


# inputs

def read_figures(path):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    figures = report.get("figures") or {}
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Unreadable(f"{path}: no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(missing)}")
        at = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            instance, cell = fields[at[0]], fields[at[1]]
            try:
                values = [float(fields[index]) for index in at[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number: {line.strip()}")
            # Liberty's internal power tables may go below zero on some arcs, so only the other parts
            # must be positive (an AND2x2 of the DDR5-7200 layout read -5.9e-14 W)
            if not all(math.isfinite(value) for value in values) or min(values[1:]) < 0:
                raise Unreadable(f"{path}:{number}: power not finite, or a part other than internal "
                                 f"below zero: {line.strip()}")
            if not close(sum(values[:3]), values[3]) and values[3] > 1e-15:
                raise Unreadable(f"{path}:{number}: parts of {instance} add up to {sum(values[:3]):.6g} W, "
                                 f"not to its total {values[3]:.6g} W")
            if instance in rows:
                raise Unreadable(f"{path}:{number}: {instance} listed twice")
            rows[instance] = (cell, dict(zip(PARTS, values)))
    if not rows:
        raise Unreadable(f"{path}: no instance")
    return rows


def read_limits(path):
    with open(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise Unreadable(f"{path}: {error}")
    fixed = limits.get("power", {}).get("macro_mw", {})
    if not isinstance(fixed, dict) or not all(isinstance(value, (int, float)) for value in fixed.values()):
        raise Unreadable(f"{path}: power.macro_mw is not a table of numbers")
    return {master: float(value) for master, value in fixed.items()}


def read_lef(paths):
    masters = {}
    for path in paths:
        with open_text(path) as handle:
            macro = pin = None
            definitions = False
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                    definitions = words[0] != "END"
                elif definitions:
                    continue
                elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = words[1]
                    masters[macro] = {"class": None, "outputs": set()}
                elif macro and words[0] == "PIN" and pin is None:
                    pin = words[1]
                elif macro and words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(words[1:])
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[macro]["outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
    return masters


def read_def(path):
    components = {}
    clock_nets = {}
    nets = 0
    with open_text(path) as handle:
        statements = def_statements(handle)
        for line, words in statements:
            if words[0] not in ("COMPONENTS", "NETS"):
                continue
            section = words[0]
            for inner_line, inner in statements:
                if inner[0] == "END":
                    break
                if inner[0] != "-" or len(inner) < 3:
                    raise Unreadable(f"{path}:{inner_line}: {section} entry not understood")
                if section == "COMPONENTS":
                    name, (master, *_) = def_component(inner)
                    components[name] = master
                    continue
                nets += 1
                uses = [inner[at + 2] for at in range(len(inner) - 2) if inner[at:at + 2] == ["+", "USE"]]
                if uses and uses[0] == "CLOCK":
                    connections = []
                    at = 2
                    while inner[at] == "(":
                        connections.append((unescape(inner[at + 1]), inner[at + 2]))
                        at = inner.index(")", at) + 1
                    clock_nets[unescape(inner[1])] = connections
            count = len(components) if section == "COMPONENTS" else nets
            if int(words[1]) != count:
                raise Unreadable(f"{path}:{line}: {section} says {words[1]} entries, {count} read")
    if not components:
        raise Unreadable(f"{path}: no component")
    return components, clock_nets


def read_leakage(path):
    values = {}
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or words[0] not in LEAKAGE_KEYS or words[0] in values:
                raise Unreadable(f"{path}:{number}: line not understood: {line.strip()}")
            try:
                values[words[0]] = (words[1] if words[0] in ("script", "layout", "corner") else
                                    int(words[1]) if words[0].startswith("cells") else float(words[1]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number: {line.strip()}")
    missing = [key for key in LEAKAGE_KEYS if key not in values]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if sum(values[f"cells_{flavour}"] for flavour in FLAVOURS) != values["cells_total"]:
        raise Unreadable(f"{path}: the flavours' cells do not add up to cells_total")
    check_sum(path, sum(values[f"leakage_{flavour}"] for flavour in FLAVOURS), values["leakage_total"])
    return values


# grouping

def classify(rows, components, clock_nets, masters, fixed):
    # a cell belongs to the clock network by what it drives, and its name only picks the row
    drivers = set()
    for connections in clock_nets.values():
        for instance, pin in connections:
            master = components.get(instance)
            if master and pin in masters.get(master, {}).get("outputs", ()):
                drivers.add(instance)
    groups = {}
    for instance, (cell, _) in rows.items():
        if cell not in masters:
            raise Unreadable(f"no LEF gives the master {cell} of {instance}")
        kind = masters[cell]["class"] or ""
        if kind.startswith("BLOCK") or cell in fixed:
            groups[instance] = ("macro", None)
        elif kind in PHYSICAL_CLASSES or kind.startswith("ENDCAP"):
            groups[instance] = ("physical", None)
        elif CLOCK_GATE.match(cell):
            groups[instance] = ("clock", "clock gates (ICG)")
        elif instance in drivers:
            name = next((label for prefix, label in NAMED_CLOCK_CELLS if instance.startswith(prefix)),
                        "other clock net drivers")
            groups[instance] = ("clock", name)
        elif REGISTER.match(cell):
            groups[instance] = ("register", None)
        else:
            groups[instance] = ("logic", None)
    return groups


def add(total, parts):
    for part in PARTS:
        total[part] = total.get(part, 0.0) + parts[part]
    total["cells"] = total.get("cells", 0) + 1


# output

def mw(watts):
    return f"{1e3 * watts:.3f}"


def uw(watts):
    return f"{1e6 * watts:.2f}"


def group_row(name, parts, power):
    return [name, str(parts.get("cells", 0)), mw(parts.get("internal", 0.0)), mw(parts.get("switching", 0.0)),
            uw(parts.get("leakage", 0.0)), mw(parts.get("total", 0.0)), f"{100 * parts.get('total', 0.0) / power:.1f}%"]


def table(lines, header, body, title=None):
    if title:
        lines += [title, "-" * len(title), ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off run folder, with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout signed off")
    parser.add_argument("--limits", default="signoff/ufp.limits.toml", help="limits file with power.macro_mw")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files (the kit's, by default)")
    parser.add_argument("--leakage", nargs="*", default=[], help="leakage reports of the layout, one a corner")
    parser.add_argument("-o", "--output", help="rst file to write, instead of the standard output")
    args = parser.parse_args()

    figures = read_figures(os.path.join(args.signoff, "report.json"))
    rows = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    fixed_mw = read_limits(args.limits)
    lefs = args.lef if args.lef else kit_lefs(read_settings(["kit_dir", "vt_flavors", "macro_masters"]))
    masters = read_lef(lefs)
    components, clock_nets = read_def(args.def_file)
    leakage = [read_leakage(path) for path in args.leakage]

    # layout and table must hold the same cells
    missing = sorted(set(components) - set(rows))[:3]
    extra = sorted(set(rows) - set(components))[:3]
    if missing or extra:
        raise Unreadable(f"the power table and the DEF hold different instances: {', '.join(missing + extra)}")
    changed = [name for name, (cell, _) in rows.items() if components[name] != cell][:3]
    if changed:
        raise Unreadable(f"the power table and the DEF give other masters to {', '.join(changed)}")
    if not clock_nets:
        raise Unreadable(f"{args.def_file}: no net has USE CLOCK")

    groups = classify(rows, components, clock_nets, masters, fixed_mw)
    totals = {}
    subgroups = {}
    flavours = {flavour: {} for flavour in FLAVOURS}
    macros = []
    for instance, (cell, parts) in rows.items():
        group, subgroup = groups[instance]
        add(totals.setdefault(group, {}), parts)
        if subgroup:
            add(subgroups.setdefault(subgroup, {}), parts)
        if group == "macro":
            macros.append((instance, cell, parts, fixed_mw.get(cell, 0.0) / 1e3))
        elif group != "physical":
            match = FLAVOUR.search(cell)
            if not match:
                raise Unreadable(f"{instance} is a {cell}, of no known threshold flavour")
            add(flavours[match[1]], parts)

    # the parts must add up to sign-off's figures
    table_total = sum(parts["total"] for _, parts in rows.values())
    fixed = sum(macro[3] for macro in macros)
    power = figures["power_mw"] / 1e3
    check_sum("the table and the macros' fixed power against power_mw", table_total + fixed, power)
    check_sum("internal, switching, leakage and fixed power against power_mw",
              sum(figures[f"{part}_power_mw"] for part in PARTS[:3]) / 1e3 + fixed, power)
    for part in PARTS[:3]:
        check_sum(f"the table's {part} power against {part}_power_mw",
                  sum(parts[part] for _, parts in rows.values()), figures[f"{part}_power_mw"] / 1e3)
    check_sum("sign-off's groups against power_mw", sum(figures[f"{group}_power_mw"] for group in
                                                        ("clock", "sequential", "combinational", "macro", "pad")),
              figures["power_mw"])
    check_sum("the macros' views and fixed power against macro_power_mw",
              sum(macro[2]["total"] for macro in macros) + fixed, figures["macro_power_mw"] / 1e3)
    for entry in leakage:
        for flavour in FLAVOURS:
            if entry[f"cells_{flavour}"] != flavours[flavour].get("cells", 0):
                raise Unreadable(f"the {entry['corner']} leakage report counts {entry[f'cells_{flavour}']} "
                                 f"{flavour} cells, the power table {flavours[flavour].get('cells', 0)}")

    lines = [f".. generated by scripts/power_breakdown.py from {os.path.abspath(args.signoff)}", "",
             "Power breakdown", "===============", "",
             f"Sign-off run ``{os.path.abspath(args.signoff)}`` on ``{os.path.abspath(args.def_file)}``.", ""]

    body = [[name, f"{figures[name]:.3f}"] for name in FIGURES]
    table(lines, ["Figure", "Sign-off (mW)"], body, "Sign-off figures")

    body = []
    for instance, cell, parts, fixed_part in sorted(macros):
        body.append([f"``{instance}``", cell] + [mw(parts[part]) for part in PARTS] +
                    [mw(fixed_part), mw(parts["total"] + fixed_part)])
    views = {part: sum(macro[2][part] for macro in macros) for part in PARTS}
    body.append(["all", ""] + [mw(views[part]) for part in PARTS] + [mw(fixed), mw(views["total"] + fixed)])
    table(lines, ["Instance", "Master", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Views (mW)",
                  "Fixed (mW)", "Total (mW)"], body, "SRAMs")

    body = []
    labels = {"clock": "clock network", "register": "registers", "logic": "logic"}
    standard = {}
    for group in ("clock", "register", "logic"):
        parts = totals.get(group, {})
        for key, value in parts.items():
            standard[key] = standard.get(key, 0) + value
        body.append(group_row(labels[group], parts, power))
        if group == "clock":
            body += [group_row(f"clock: {name}", subgroups[name], power) for name in sorted(subgroups)]
    body.append(group_row("all standard cells", standard, power))
    physical = totals.get("physical", {})
    check_sum("the standard cells, physical cells and macros' views against the table",
              standard.get("total", 0.0) + physical.get("total", 0.0) + views["total"], table_total)
    table(lines, ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (uW)", "Total (mW)",
                  "Share of power_mw"], body, "Standard cells by group")
    named = sorted(instance for instance, (group, _) in groups.items() if group != "clock" and
                   any(instance.startswith(prefix) for prefix, _ in NAMED_CLOCK_CELLS))
    lines += [f"The clock network holds every ICG and every cell that drives one of the DEF's {len(clock_nets)} "
              "nets with USE CLOCK through an output pin of its LEF. The names only split it into rows. " +
              (f"Cells with a clock cell's name that drive no clock net are counted elsewhere "
               f"({', '.join(f'``{name}``' for name in named[:5])}{' and others' if len(named) > 5 else ''})."
               if named else "Every cell with a clock cell's name drives a clock net."),
              f"Fillers and taps ({physical.get('cells', 0)} cells) take "
              f"{mw(physical.get('total', 0.0))} mW and are left out.", ""]

    header = ["Flavour", "Cells", "Total (mW)", "Leakage, run (uW)"]
    header += [f"Leakage {entry['corner']} (uW)" for entry in leakage]
    body = []
    for flavour in FLAVOURS + ["total"]:
        if flavour == "total":
            parts = {key: sum(flavours[name].get(key, 0) for name in FLAVOURS) for key in ["cells"] + PARTS}
        else:
            parts = flavours[flavour]
        body.append([flavour, str(parts.get("cells", 0)), mw(parts.get("total", 0.0)),
                     uw(parts.get("leakage", 0.0))] + [uw(entry[f"leakage_{flavour}"]) for entry in leakage])
    table(lines, header, body, "Standard cells by threshold flavour")
    lines += ["Physical cells are left out. The run's leakage is sign-off's, under the activity of its run. "
              "The corner columns come from the leakage reports, under the default activity.", ""]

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
    except (Unreadable, OSError, UnicodeDecodeError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        sys.exit(2)
