#!/usr/bin/env python3
"""Spare cells of the final layout: where the floorplan put them, tied off, clocked, within reach of every row
place, and as the spare map lists them."""

import argparse
import math
from collections import defaultdict

from design_files import (SETTINGS, Report, Unreadable, kit_lefs, open_text, read_def, read_lef, read_settings, run,
                          unescape)
from spare_map import clusters, map_text, spare_pattern

REACH = 25.0
CLOCK_PIN = "CLK"
TIE_MASTER = "TIELO"
SHOWN = 4
USED_HEADER = ["cell", "pin", "net", "load"]


def read_pins(paths):
    """Direction of every pin of every cell."""
    pins = defaultdict(dict)
    for path in paths:
        master = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master, pin = words[1], None
                elif master and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return pins


def spares(design, prefix):
    return {name: entry for name, entry in design.components.items() if name.startswith(prefix)}


def read_used(path, planned, pins):
    """Used spare pins of an ECO: (cell, pin) to (net, load), the load a (cell, pin) on outputs only."""
    used = {}
    with open(path) as handle:
        lines = [(number, line.strip()) for number, line in enumerate(handle, 1) if line.strip()]
    while lines and lines[0][1].startswith("#"):
        lines.pop(0)
    if not lines or lines[0][1].split(",") != USED_HEADER:
        raise Unreadable(f"{path}: header is not {','.join(USED_HEADER)}")
    for number, line in lines[1:]:
        where = f"{path}:{number}"
        row = line.split(",")
        if len(row) != len(USED_HEADER) or not all(row[:3]):
            raise Unreadable(f"{where}: row not understood")
        cell, pin, net, load = (unescape(field) for field in row)
        if cell not in planned:
            raise Unreadable(f"{where}: {cell} is not a spare cell of the floorplan")
        master = planned[cell][0]
        way = pins.get(master, {}).get(pin)
        if way not in ("INPUT", "OUTPUT"):
            raise Unreadable(f"{where}: {master} has no input or output pin {pin}")
        if master.startswith(TIE_MASTER):
            raise Unreadable(f"{where}: {cell} drives its cluster's tie net and cannot be used")
        if (cell, pin) in used:
            raise Unreadable(f"{where}: {cell}/{pin} listed twice")
        if way == "INPUT" and load:
            raise Unreadable(f"{where}: load given for input {cell}/{pin}")
        if way == "OUTPUT":
            load = load.rpartition("/")[::2]
            if not all(load):
                raise Unreadable(f"{where}: output {cell}/{pin} without a load pin")
        used[cell, pin] = (net, load or None)
    return used


def count(report, name, names, limit="0"):
    report.figure(name, len(names), limit, not names)
    if names:
        more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
        report.info("at", ", ".join(names[:SHOWN]) + more)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--start", required=True, help="floorplan DEF that placed the spares")
    parser.add_argument("--map", help="spare map to hold to the layout")
    parser.add_argument("--used", help="spare pins that a metal-only ECO connects, as cell,pin,net,load")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()

    settings = read_settings(["kit_dir", "vt_flavors", "macro_masters", "spare_prefix", "spare_vt", "spare_cells"],
                             args.settings)
    lefs = kit_lefs(settings)
    sizes = read_lef(lefs)
    pins = read_pins(lefs)
    prefix = settings["spare_prefix"]
    layout = read_def(args.layout)
    start = read_def(args.start)
    listed = None
    if args.map:
        with open(args.map) as handle:
            listed = handle.read().splitlines()
    if layout.dbu != start.dbu:
        raise Unreadable(f"{args.start} and {args.layout} have different units")
    report = Report("spare check")

    # in place since the floorplan
    planned = spares(start, prefix)
    placed = spares(layout, prefix)
    if not planned:
        raise Unreadable(f"{args.start}: no instance named {prefix}*")
    used = read_used(args.used, planned, pins) if args.used else {}
    groups = clusters(layout, sizes, prefix)
    report.info("spare cells in the floorplan", f"{len(planned)}")
    report.info("spare clusters in the layout", f"{len(groups)}")
    count(report, "spare cells removed", sorted(set(planned) - set(placed)))
    count(report, "spare cells added", sorted(set(placed) - set(planned)))
    kept = sorted(set(planned) & set(placed))
    count(report, "spare cells resized or swapped",
          [f"{name} {planned[name][0]} to {placed[name][0]}" for name in kept if placed[name][0] != planned[name][0]])
    count(report, "spare cells moved", [name for name in kept if placed[name][2:] != planned[name][2:]])
    count(report, "spare cells not fixed", sorted(name for name, entry in placed.items() if entry[1] != "FIXED"))

    # clusters as the settings make them
    cells = [f"{cell}_ASAP7_75t_{settings['spare_vt']}" for cell in settings["spare_cells"].split()]
    pattern = spare_pattern(prefix)
    odd = sorted(f"{name} named off {prefix}NN_MM" for name in placed if not pattern.match(name))
    odd += [cluster.name for cluster in groups if [master for _, master, *_ in cluster.cells] != cells
            or [name for name, *_ in cluster.cells] != [f"{cluster.name}_{index:02d}" for index in range(len(cells))]]
    count(report, f"clusters not of the {len(cells)} spare cells in order", odd)
    apart = []
    for cluster in groups:
        x = cluster.box[0]
        for name, master, cell_x, cell_y, orient in cluster.cells:
            if cell_x != x or cell_y != cluster.box[1] or cluster.row is None or orient != cluster.orient:
                apart.append(cluster.name)
                break
            x += round(sizes[master][0] * layout.dbu)
    count(report, "clusters not side by side in one row", apart)

    # tie-off, open outputs and clocks
    missing = sorted({master for master, *_ in placed.values() if master not in pins})
    if missing:
        raise Unreadable(f"no pins for {', '.join(missing)}")
    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net
    untied, undriven, connected, unclocked, unlike = [], [], [], [], []
    clocks = set()
    for cluster in groups:
        tie = f"{cluster.name}_tie"
        ties = [name for name, master, *_ in cluster.cells if master.startswith(TIE_MASTER)]
        tie_pins = {(name, pin) for name in ties for pin, way in pins[placed[name][0]].items() if way == "OUTPUT"}
        inputs = set()
        for name, master, *_ in cluster.cells:
            for pin, way in pins[master].items():
                net = pin_net.get((name, pin))
                if (name, pin) in used:
                    continue
                if way == "INPUT" and pin == CLOCK_PIN:
                    drivers = [inst for inst, other in layout.nets.get(net, []) if inst in layout.components
                               and not inst.startswith(prefix)
                               and pins[layout.components[inst][0]].get(other) == "OUTPUT"]
                    if drivers:
                        clocks.add(net)
                    else:
                        unclocked.append(f"{name}/{pin}" + (f" on {net}" if net else " open"))
                elif way == "INPUT":
                    inputs.add((name, pin))
                    if net != tie:
                        untied.append(f"{name}/{pin}")
                elif way == "OUTPUT" and (name, pin) not in tie_pins and net is not None:
                    connected.append(f"{name}/{pin} on {net}")
        if len(tie_pins) != 1 or set(layout.nets.get(tie, [])) != inputs | tie_pins:
            undriven.append(tie)

    # used pins of an ECO
    for (name, pin), (net, load) in used.items():
        found = pin_net.get((name, pin))
        if found != net:
            unlike.append(f"{name}/{pin} " + (f"on {found}" if found else "open") + f", listed on {net}")
        elif load and pin_net.get(load) != net:
            unlike.append(f"{name}/{pin} on {net} without {'/'.join(load)}")

    unlisted = "unlisted " if args.used else ""
    count(report, f"{unlisted}spare data inputs off their tie net", untied)
    count(report, f"tie nets not made of their TIELO and {'unused ' if args.used else ''}data inputs", undriven)
    count(report, f"{unlisted}spare outputs connected", connected)
    if args.used:
        report.info("spare pins listed as used", f"{len(used)} on {len({name for name, _ in used})} cells")
        count(report, "used spare pins not as listed", unlike)
    report.info("clock nets of the spare flops", len(clocks))
    count(report, "spare clock pins on no net that a cell drives", unclocked)

    # reach of every row place
    centres = [cluster.centre() for cluster in groups]
    if not centres or not layout.rows:
        raise Unreadable(f"{args.layout}: no spare clusters or no rows")
    worst, where, places = -1.0, None, 0
    for site, x0, y0, sites, step in layout.rows:
        if site not in sizes:
            raise Unreadable(f"{args.layout}: no size for site {site}")
        width, height = (round(size * layout.dbu) for size in sizes[site])
        y = y0 + height / 2
        offsets = [(cx, (y - cy) ** 2) for cx, cy in centres]
        places += sites
        for index in range(sites):
            x = x0 + index * step + width / 2
            distance = min((x - cx) ** 2 + dy for cx, dy in offsets)
            if distance > worst:
                worst, where = distance, (x, y)
    worst = math.sqrt(worst) / layout.dbu
    report.info("row places", places)
    report.figure("worst distance from a row place to a cluster centre",
                  f"{worst:.2f} um at ({where[0] / layout.dbu:.3f}, {where[1] / layout.dbu:.3f})",
                  f"at most {REACH:.0f} um", worst <= REACH)

    # spare map
    if listed is not None:
        made = map_text(layout, sizes, prefix).splitlines()
        differ = next((number for number, (a, b) in enumerate(zip(listed, made), 1) if a != b), None)
        if differ is None and len(listed) != len(made):
            differ = min(len(listed), len(made)) + 1
        state = "as generated" if differ is None else f"stale from line {differ}"
        report.figure(f"spare map {args.map}", state, "as spare_map.py writes it for this layout", differ is None)
    return report.finish()


if __name__ == "__main__":
    run("spare check", main)
