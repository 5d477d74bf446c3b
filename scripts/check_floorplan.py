#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION_GROWTH = 0.06
HALO_MIN = 2.0
EDGE_CLEARANCE = 14.0
ORIENTATIONS = {"N", "FN"}  # R0 and MY
ROLES = ("replay", "fifo", "header")
BASE_PLAN = "south_pairs"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PLAIN_FLOP = re.compile(r"^DFF[HL]QNx\d+_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
CHAIN_SPREAD = 1

# edge, and whether the pin must stand above the replay band of the grades' plan
PIN_SIDES = [
    ("phy_", "S", False),
    ("core_clk", "S", False),
    ("core_rst_n", "S", False),
    ("rd_", "N", False),
    ("err_", "N", False),
    ("mem_clk", "N", False),
    ("mem_rst_n", "N", False),
    ("rsp_", "W", True),
    ("crd_", "W", True),
    ("ack_", "W", True),
    ("ring_", "E", True),
    ("scan_", "E", False),
]
CENTRAL_PINS = ("core_clk", "core_rst_n", "mem_clk", "mem_rst_n")

SETTINGS = [
    "kit_dir", "vt_flavors", "macro_masters", "utilization", "aspect_ratio", "core_width", "core_height",
    "macro_halo", "edge_clearance", "replay_bay", "fifo_gap", "signal_layers", "clock_layers", "pin_layers_hor",
    "pin_layers_ver", "scan_chain_count", "scan_in_port", "scan_out_port", "scan_enable_port", "spare_prefix",
    "flow_config", "replay_plan", "macro_edges", "pin_span_roles",
] + [f"{role}_macro_{item}" for role in ROLES for item in ("masters", "count")]


class Check:
    def __init__(self):
        self.results = []

    def __call__(self, name, ok, detail=""):
        self.results.append((name, bool(ok)))
        print(f"{'ok  ' if ok else 'MISS'} {name}" + (f": {detail}" if detail else ""))
        return ok


def read_settings(path):
    body = f"source {{{path}}}\n" + "".join(f"puts \"{name}\\t[set {name}]\"\n" for name in SETTINGS)
    script = f"if {{[catch {{\n{body}}} message]}} {{\nputs stderr $message\nexit 1\n}}\n"
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"cannot read {path}: {run.stderr.strip()}")
    return dict(line.split("\t", 1) for line in run.stdout.splitlines())


def tcl_list(text):
    """Words of a flat Tcl list, braces removed."""
    return [a or b for a, b in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_lef(paths):
    """Size of each macro, the direction of each pin and the x of each signal pin's first shape."""
    sizes, pins, pitches, pin_x = {}, defaultdict(dict), {}, defaultdict(list)
    for path in paths:
        macro = pin = layer = None
        shaped = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and len(words) == 2 and macro is None):
                macro, pin = words[1], None
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and macro is None and layer:
                pitches[layer] = float(words[1])
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, shaped = words[1], False
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                shaped = True
            elif macro and pin and words[0] == "RECT" and not shaped:
                pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
                shaped = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins, pitches, pin_x


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "pin_boxes": {}, "nets": {}, "routed_layers": set()}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["site"] = words[2]
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += words
        if statement[-1] != ";":
            continue
        text, statement = statement, []
        if section == "COMPONENTS":
            name, master = unescape(text[1]), text[2]
            placement = next((i for i, word in enumerate(text) if word in ("PLACED", "FIXED")), None)
            if placement is None:
                design["components"][name] = (master, None, None, None)
            else:
                x, y, orient = int(text[placement + 2]), int(text[placement + 3]), text[placement + 5]
                design["components"][name] = (master, x, y, orient)
        elif section == "PINS":
            name = unescape(text[1])
            net = unescape(text[text.index("NET") + 1])
            layer = text[text.index("LAYER") + 1] if "LAYER" in text else None
            placement = next((i for i, word in enumerate(text) if word in ("PLACED", "FIXED")), None)
            where = (int(text[placement + 2]), int(text[placement + 3])) if placement else None
            special = "SPECIAL" in text
            direction = text[text.index("DIRECTION") + 1] if "DIRECTION" in text else None
            design["pins"][name] = (net, layer, where, special, direction)
            if layer and where:
                at = text.index("LAYER") + 2
                lx, ly, ux, uy = (int(text[at + offset]) for offset in (1, 2, 5, 6))
                design["pin_boxes"][name] = (where[0] + lx, where[1] + ly, where[0] + ux, where[1] + uy)
        elif section == "NETS":
            name = unescape(text[1])
            connections = []
            index = 2
            while index < len(text) and text[index] == "(":
                connections.append((unescape(text[index + 1]), unescape(text[index + 2])))
                index += 4
            design["nets"][name] = connections
            for i, word in enumerate(text):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(text):
                    design["routed_layers"].add(text[i + 1])
    return design


def layer_range(spec):
    low, _, high = spec.partition("-")
    return [low, high or low]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--unstitched", action="store_true", help="scan inputs may still follow D")
    args = parser.parse_args()

    settings = read_settings(os.path.abspath(args.settings))
    kit = settings["kit_dir"]
    lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{kit}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_flavors"].split()]
    lefs += [f"{kit}/lef/{master}.lef" for master in settings["macro_masters"].split()]
    sizes, directions, pitches, pin_x = read_lef(lefs)
    design = read_def(args.def_file)
    check = Check()
    dbu = design["dbu"]
    um = lambda value: value / dbu

    # outline
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    site_width, row_height = (round(size * dbu) for size in sizes[design["site"]])
    core_uy = max(row[1] for row in design["rows"]) + row_height
    width, height = um(core_ux - core_lx), um(core_uy - core_ly)
    check("core aspect 3:2", abs(width / height - ASPECT) <= ASPECT_TOLERANCE
          and abs(float(settings["aspect_ratio"]) - ASPECT) < 1e-9, f"{width:.3f} x {height:.3f} um")
    check("core from the settings' areas",
          abs(width - float(settings["core_width"])) <= um(site_width)
          and abs(height - float(settings["core_height"])) <= um(row_height),
          f"settings {float(settings['core_width']):.3f} x {float(settings['core_height']):.3f} um")

    area = 0.0
    for master, *_ in design["components"].values():
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
    utilization = area / (width * height)
    limit = float(settings["utilization"]) + UTILIZATION_GROWTH
    check("utilization", utilization <= limit, f"{100 * utilization:.1f}% of the core, limit {100 * limit:.1f}%")
    unplaced = [name for name, (_, x, _, _) in design["components"].items() if x is None]
    check("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    # macros
    halo = float(settings["macro_halo"])
    clearance = float(settings["edge_clearance"])
    check("halo setting", halo >= HALO_MIN and clearance >= EDGE_CLEARANCE,
          f"halo {halo} um, edge clearance {clearance} um")
    role_of = {master: role for role in ROLES for master in settings[f"{role}_macro_masters"].split()}
    expected = {role: int(settings[f"{role}_macro_count"]) for role in ROLES}
    print(f"     {settings['flow_config']}, replay plan {settings['replay_plan']}")
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master in role_of and x is not None:
            w, h = (round(size * dbu) for size in sizes[master])
            macros[name] = (master, x, y, x + w, y + h, orient)
    counts = defaultdict(int)
    roles = defaultdict(int)
    for master, *_ in macros.values():
        counts[master] += 1
        roles[role_of[master]] += 1
    check("macro count", dict(roles) == expected, ", ".join(f"{m} {c}" for m, c in sorted(counts.items())))

    edges = tcl_list(settings["macro_edges"])
    macro_edges = {role: edge.split() for role, edge in zip(edges[::2], edges[1::2])}
    m4_pitch = round(pitches.get("M4", 0.048) * dbu)
    bad_orient, bad_grid, bad_edge = [], [], []
    flush_edges = {}
    for name, (master, lx, ly, ux, uy, orient) in sorted(macros.items()):
        if orient not in ORIENTATIONS:
            bad_orient.append(f"{name} {orient}")
        if (lx - core_lx) % site_width or ly % m4_pitch:
            bad_grid.append(name)
        gaps = {"W": lx - core_lx, "E": core_ux - ux, "S": ly - core_ly, "N": core_uy - uy}
        flush = {edge: 0 <= gap < (site_width if edge in "WE" else row_height) for edge, gap in gaps.items()}
        flush_edges[name] = {edge for edge, ok in flush.items() if ok}
        for edge, gap in gaps.items():
            if not flush[edge] and um(gap) < clearance:
                bad_edge.append(f"{name} {um(gap):.3f} um from {edge}")
        wanted = macro_edges.get(role_of[master], [])
        if wanted and not any(flush[edge] for edge in wanted):
            bad_edge.append(f"{name} not flush with {' or '.join(wanted)}")
    check("macro orientation R0 or MY", not bad_orient, ", ".join(bad_orient))
    check("macros on the placement grid", not bad_grid, ", ".join(bad_grid))
    check("macros flush with their edge or 14 um clear", not bad_edge, "; ".join(bad_edge))

    keep = round(halo * dbu) - 1
    intruders = set()
    names = sorted(macros)
    for i, name in enumerate(names):
        _, lx, ly, ux, uy, _ = macros[name]
        for other in names[i + 1:]:
            _, olx, oly, oux, ouy, _ = macros[other]
            if olx < ux + keep and oux > lx - keep and oly < uy + keep and ouy > ly - keep:
                intruders.add(f"{other} beside {name}")
        for row_lx, row_y, row_ux in design["rows"]:
            if row_lx < ux + keep and row_ux > lx - keep and row_y < uy + keep and row_y + row_height > ly - keep:
                intruders.add(f"row at y {um(row_y):.2f} by {name}")
                break
    for cell, (master, x, y, _) in design["components"].items():
        if master in role_of or master not in sizes or x is None:
            continue
        w, h = (round(size * dbu) for size in sizes[master])
        for name, (_, lx, ly, ux, uy, _) in macros.items():
            if x < ux + keep and x + w > lx - keep and y < uy + keep and y + h > ly - keep:
                intruders.add(f"{cell} by {name}")
    check("macro keep-outs", not intruders, "; ".join(sorted(intruders)[:5]))

    # pin edges of the macros, and the room in front of the replay macros' pin edges
    faces = {}
    bad_pin_edge = []
    for name, (master, lx, ly, ux, uy, orient) in sorted(macros.items()):
        width = sizes[master][0]
        xs = pin_x.get(master, [])
        if xs and all(x < 0.5 for x in xs):
            faces[name] = "W" if orient == "N" else "E"
        elif xs and all(x > width - 0.5 for x in xs):
            faces[name] = "E" if orient == "N" else "W"
        else:
            bad_pin_edge.append(f"{name} has pins off its vertical edges")
            continue
        if role_of[master] == "replay" and faces[name] in flush_edges[name]:
            bad_pin_edge.append(f"{name} faces the {faces[name]} core edge")
    check("macro pin edges vertical, replay pin edges facing the core", not bad_pin_edge, "; ".join(bad_pin_edge))

    channel = round((float(settings["fifo_gap"]) - um(site_width)) * dbu)
    bay = round(float(settings["replay_bay"]) * dbu)
    narrow, rooms = [], []
    for name, (master, lx, ly, ux, uy, orient) in sorted(macros.items()):
        if role_of[master] != "replay" or name not in faces:
            continue
        east = faces[name] == "E"
        edge_x = ux if east else lx
        least, nearest, open_length = None, "the core edge", 0
        step = round(dbu)
        for y in range(ly + step // 2, uy, step):
            depth, by = (core_ux - edge_x if east else edge_x - core_lx), "the core edge"
            for other, (_, olx, oly, oux, ouy, _) in macros.items():
                if other == name or not oly <= y < ouy:
                    continue
                gap = olx - edge_x if east else edge_x - oux
                if 0 <= gap < depth:
                    depth, by = gap, other
            if least is None or depth < least:
                least, nearest = depth, by
            open_length += step if depth >= bay - site_width else 0
        rooms.append(f"{name} {faces[name]}: {um(least):.2f} um to {nearest}, "
                     f"{100 * open_length / (uy - ly):.0f}% of the edge {um(bay):.1f} um clear")
        if least < channel:
            narrow.append(f"{name} {um(least):.2f} um from {nearest}")
    check(f"replay pin edges at least {um(channel):.2f} um from the next macro", not narrow, "; ".join(narrow))
    for room in rooms:
        print(f"     {room}")

    # frozen pins on the south and north edges beside the macros flush there
    span_roles = set(tcl_list(settings["pin_span_roles"]))
    side_of = {}
    for pin, (_, _, where, special, _) in design["pins"].items():
        if not special and where is not None:
            x, y = where
            side_of[pin] = "W" if x - die_lx < 500 else "E" if die_ux - x < 500 else "S" if y - die_ly < 500 else "N"
    if span_roles:
        reach = round(halo * dbu)
        covered = []
        for name, (master, lx, ly, ux, uy, _) in sorted(macros.items()):
            if role_of[master] not in span_roles:
                continue
            for edge in sorted(flush_edges[name] & {"S", "N"}):
                under = sorted(pin for pin, box in design["pin_boxes"].items() if side_of.get(pin) == edge
                               and box[0] < ux + reach and box[2] > lx - reach)
                if under:
                    covered.append(f"{len(under)} {edge} pins by {name} ({', '.join(under[:3])})")
        check("frozen pins clear of the halos of the macros flush with their edge", not covered, "; ".join(covered))
    behind = []
    for name, (master, lx, ly, ux, uy, _) in sorted(macros.items()):
        for edge in sorted(flush_edges[name]):
            groups = defaultdict(int)
            for pin, side in side_of.items():
                x, y = design["pins"][pin][2]
                along = y if edge in "WE" else x
                if side == edge and (ly if edge in "WE" else lx) <= along <= (uy if edge in "WE" else ux):
                    groups[pin.partition("[")[0]] += 1
            if groups:
                behind.append(f"{name} ({edge}): " + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())))
    for line in behind:
        print(f"     pins behind {line}")

    # pins
    base_plan = settings["replay_plan"] == BASE_PLAN
    replay_masters = settings["replay_macro_masters"].split()
    replay_h = round(sizes[replay_masters[0]][1] * dbu)
    replay_w = round(sizes[replay_masters[0]][0] * dbu)
    band = core_ly + replay_h
    centre = (core_lx + core_ux) / 2
    span = (core_ux - core_lx) / 2 - 2 * replay_w - round(float(settings["replay_bay"]) * dbu)
    wrong = []
    for pin, (_, layer, where, special, _) in sorted(design["pins"].items()):
        if special:
            continue
        rule = next((rule for rule in PIN_SIDES if pin.startswith(rule[0])), None)
        if rule is None or where is None:
            wrong.append(f"{pin} has no rule or place")
            continue
        x, y = where
        side = "W" if x - die_lx < 500 else "E" if die_ux - x < 500 else "S" if y - die_ly < 500 else "N"
        if side != rule[1] or (base_plan and rule[2] and y < band):
            wrong.append(f"{pin} on {side} at ({um(x):.2f}, {um(y):.2f})")
        elif base_plan and pin.startswith("phy_") and not core_lx + replay_w <= x <= core_ux - replay_w:
            wrong.append(f"{pin} outside the column and bays")
        elif base_plan and pin in CENTRAL_PINS and abs(x - centre) > span:
            wrong.append(f"{pin} off the central column")
    check("pin sides by prefix", not wrong, "; ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else ""))

    # layers
    allowed = set(ROUTING_LAYERS)
    ranges = layer_range(settings["signal_layers"]) + layer_range(settings["clock_layers"])
    layers = ranges + settings["pin_layers_hor"].split() + settings["pin_layers_ver"].split()
    check("layers in the settings within M1 to M7", set(layers) <= allowed, " ".join(layers))
    pin_layers = {layer for _, layer, _, special, _ in design["pins"].values() if not special}
    check("signal pins and wires within M1 to M7", (pin_layers | design["routed_layers"]) <= allowed,
          " ".join(sorted(pin_layers | design["routed_layers"])))

    # scan
    check_scan(check, design, directions, settings, args.unstitched)

    misses = sum(1 for _, ok in check.results if not ok)
    print(f"floorplan check: {len(check.results)} checks, {misses} missed")
    return 1 if misses else 0


def check_scan(check, design, directions, settings, unstitched):
    components = design["components"]
    prefix = settings["spare_prefix"]
    plain = sorted(name for name, (master, *_) in components.items() if PLAIN_FLOP.match(master))
    spares = [name for name in plain if name.startswith(prefix)]
    plain = [name for name in plain if not name.startswith(prefix)]
    flops = {name for name, (master, *_) in components.items() if SCAN_FLOP.match(master)}
    check("no plain flops left", not plain, ", ".join(plain[:5]))
    print(f"     {len(spares)} spare flops ({prefix}*) left out, as they stay plain and off the chains for the ECO")
    check("scan flops present", flops, f"{len(flops)} scan flops")

    # net of each pin, and the driver and loads of each net
    pin_net, drivers, loads = {}, {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"][pin][4] == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components[inst][0]
            if directions[master].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def through_buffers(net):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = components[inst][0] if inst != "PIN" else ""
            if re.match(r"^(BUF|INV|CKINV|HB)", master):
                found += through_buffers(pin_net.get((inst, "Y")))
            else:
                found.append((inst, pin))
        return found

    def source(net):
        """Driver of a net, looking back through buffers, inverters and clock gates."""
        for _ in range(64):
            inst, pin = drivers.get(net, (None, None))
            if inst is None or inst == "PIN":
                return pin
            master = components[inst][0]
            if re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pin_net.get((inst, "A"))
            elif master.startswith("ICG"):
                net = pin_net.get((inst, "CLK"))
            else:
                return inst
        return None

    enable = design["pins"].get(settings["scan_enable_port"], (None,))[0]
    off_enable = [flop for flop in flops if source(pin_net.get((flop, "SE"))) != settings["scan_enable_port"]]
    check("scan enables on scan_en", enable and not off_enable, f"{len(off_enable)} elsewhere")
    undriven = [flop for flop in flops if pin_net.get((flop, "SI")) not in drivers]
    check("scan inputs driven", not undriven, f"{len(undriven)} undriven")
    if unstitched:
        print("     chains not judged (--unstitched)")
        return

    domain = {flop: source(pin_net.get((flop, "CLK"))) for flop in flops}
    chains, faults = [], []
    on_chain = set()
    scan_in = settings["scan_in_port"]
    scan_out = settings["scan_out_port"]
    for port in sorted(pin for pin in design["pins"] if pin.startswith(scan_in + "[")):
        chain, net = [], design["pins"][port][0]
        while True:
            nexts = [item for item in through_buffers(net)
                     if item[1] == "SI" or (item[0] == "PIN" and item[1].startswith(scan_out + "["))]
            if len(nexts) != 1:
                if chain or nexts:
                    faults.append(f"{port} branches or stops after {len(chain)} flops")
                break
            inst, pin = nexts[0]
            if inst == "PIN":
                chains.append((port, pin, chain))
                break
            if inst in on_chain:
                faults.append(f"{port} loops at {inst}")
                break
            on_chain.add(inst)
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
    off_chain = len(flops - on_chain)
    expected = int(settings["scan_chain_count"])
    check("scan chains stitched", not faults and not off_chain and len(chains) == expected,
          f"{len(chains)} chains of {expected}, {off_chain} flops off them" + (f"; {faults[0]}" if faults else ""))

    lengths = defaultdict(list)
    mixed = []
    for port, out, chain in chains:
        domains = {domain[flop] for flop in chain}
        if len(domains) != 1:
            mixed.append(port)
        lengths[next(iter(domains))].append(len(chain))
    spread = {clock: max(values) - min(values) for clock, values in lengths.items()}
    check("chains within one clock and balanced", not mixed and all(value <= CHAIN_SPREAD for value in spread.values()),
          ", ".join(f"{clock}: {len(lengths[clock])} chains of {min(lengths[clock])} to {max(lengths[clock])}"
                    for clock in sorted(lengths, key=str)))

    first_stages = []
    for port, out, chain in chains:
        last = chain[-1]
        origin = source(pin_net.get((last, "D")))
        if origin in components and "CLK" in directions[components[origin][0]] and domain.get(origin, source(
                pin_net.get((origin, "CLK")))) != domain[last]:
            first_stages.append(f"{port} ends on {last}")
    check("no chain ends on a synchronizer's first stage", not first_stages, "; ".join(first_stages))


if __name__ == "__main__":
    sys.exit(main())
