#!/usr/bin/env python3
"""Spare cells for a metal-only ECO: the registers whose next state the patch changed, each rebuilt
from nets of the released layout through one spare cell (or an inverter and one), from the nearest
cluster that has it free.

Changed next states are found by value as in eco_cones.py: every leaf gets the same random word in
both netlists. For each changed register, every value of the leaves of its old and new cone is then
tried, and a spare cell is kept only if its output, with the old next state and one other net of the
old cone as inputs, equals the new next state for all of them. The spare cells are taken where their
wires are shortest in all. The equivalence check of the finished layout against the patched RTL
proves the whole netlist.
"""

import argparse
import itertools
import math
import re
import sys
from collections import defaultdict

from design_files import read_def
from eco_cones import (Netlist, base_name, cone_words, function_of, is_boundary,
                       read_functions)

COLUMNS = "cell,pin,net,load"
# nets up to this many cells back from the old next-state net may feed the spare cell
DEPTH = 4
# a cone with more leaves than this is not enumerated
MOST_LEAVES = 22
SHOWN = 8


def spare_map(path):
    """Cluster centre and cells, in map order, from the spare map."""
    clusters = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("cluster,"):
                continue
            name, x, y, _, cells = line.rstrip("\n").split(",")
            members = [tuple(item.split(":")) for item in cells.split()]
            clusters.append((name, float(x), float(y), members))
    if not clusters:
        raise SystemExit(f"eco_spares: {path} lists no cluster")
    return clusters


def cone_nets(netlist, net, depth):
    """The net and every net up to depth cells back, with the cell count from the root."""
    found = {net: 0}
    frontier = [net]
    for level in range(1, depth + 1):
        nxt = []
        for current in frontier:
            if netlist.leaf(current) is not None:
                continue
            cell = netlist.driver[current][0]
            master, pins = netlist.cells[cell]
            for pin, nets in pins.items():
                if netlist.is_output(master, pin):
                    continue
                net_in = nets[0]
                if net_in is None or net_in.startswith("const:") or net_in in found:
                    continue
                found[net_in] = level
                nxt.append(net_in)
        frontier = nxt
    return found


def cone_leaves(netlist, nets):
    """Leaves of the cones of these nets."""
    found, seen, stack = set(), set(), list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = netlist.leaf(net)
        if leaf is not None:
            if not leaf.startswith("const:"):
                found.add(leaf)
            continue
        master, pins = netlist.cells[netlist.driver[net][0]]
        stack.extend(nets_in[0] for name, nets_in in pins.items() if not netlist.is_output(master, name))
    return found


def truth_words(leaves):
    """One word for each leaf, so that bit i of the words together is the binary count i."""
    size = 1 << len(leaves)
    words = {}
    for index, leaf in enumerate(leaves):
        if leaf.startswith("const:"):
            raise SystemExit(f"eco_spares: {leaf} is no leaf to enumerate")
        half = 1 << index
        block = ((1 << half) - 1) << half
        word, width = block, 2 * half
        while width < size:
            word |= word << width
            width *= 2
        words[leaf] = word & ((1 << size) - 1)
    return words


def evaluate(netlist, functions, nets, table, mask):
    """Words of these nets from the leaf words in table."""
    memo = {}
    for root in nets:
        stack = [root]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = 0 if leaf == "const:0" else mask if leaf == "const:1" else table[leaf]
                stack.pop()
                continue
            cell, pin, _ = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = {name: nets_in[0] for name, nets_in in pins.items() if not netlist.is_output(master, name)}
            waiting = [net_in for net_in in inputs.values() if net_in not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            words = {name: memo[net_in] for name, net_in in inputs.items()}
            memo[current] = eval(functions[master][pin], {}, words) & mask
            stack.pop()
    return {net: memo[net] for net in nets}


def input_pins(functions, master):
    """Input pins named in the output function of a one-output cell."""
    outputs = functions[master]
    if len(outputs) != 1:
        return None, None
    pin, code = next(iter(outputs.items()))
    return pin, sorted(set(code.co_names))


def pin_places(layout, netlist_nets):
    """Places (um) of the cell pins on each net, by the cells' origins."""
    places = defaultdict(list)
    dbu = layout.dbu
    for net, connections in layout.nets.items():
        if net not in netlist_nets:
            continue
        for inst, _ in connections:
            entry = layout.components.get(inst)
            if entry and entry[2] is not None:
                places[net].append((entry[2] / dbu, entry[3] / dbu))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def net_name(register):
    return re.sub(r"[^A-Za-z0-9]+", "_", register).strip("_") + "_eco_d"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="final netlist of the released layout")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final DEF of the released layout")
    parser.add_argument("--map", required=True, help="spare map of the released layout")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob) of the cells")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports (glob) that the layout drives and the RTL ties off")
    parser.add_argument("-o", "--output", required=True, help="used spare pins, as CSV")
    parser.add_argument("--source", default=None, help="what the output names as its inputs")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_cones, old_words = cone_words(old, functions)
    new_cones, new_words = cone_words(new, functions)

    layout = read_def(args.layout)
    clusters = spare_map(args.map)
    spares = {cell for _, _, _, members in clusters for cell, _ in members}

    # changed next states
    old_registers = {base_name(name): name for name, (master, _) in old.cells.items()
                     if is_boundary(master) and name not in spares}
    new_registers = {base_name(name) for name, (master, _) in new.cells.items() if is_boundary(master)}
    if old_registers.keys() != new_registers:
        raise SystemExit("eco_spares: the patch adds or removes registers, which no metal-only change can follow")
    changed = sorted(key for key, value in new_cones.items() if old_cones.get(key) != value
                     and not (key[0] == "port" and any(re.fullmatch(p.replace("*", ".*"), key[1])
                                                       for p in args.inserted_port)))
    odd = [key for key in changed if key[0] == "port" or key[1] != "D" or key[2] is not None]
    if odd:
        raise SystemExit(f"eco_spares: changes other than register D pins: {odd[:SHOWN]}")
    if not changed:
        raise SystemExit("eco_spares: the patch changes no register")

    dbu = layout.dbu
    new_d_nets = {base_name(cell): net for (cell, pin, _), net in new.endpoints() if pin == "D"}
    free = {}
    for name, x, y, members in clusters:
        for cell, master in members:
            free[cell] = (master, (x, y), name)
    masters = sorted({master for master, _, _ in free.values()
                      if master in functions and not master.startswith(("TIE", "DFF"))})

    # one-output spare masters by their function
    forms = []
    for master in masters:
        out_pin, in_pins = input_pins(functions, master)
        if out_pin is not None and 1 <= len(in_pins) <= 2:
            forms.append((master, out_pin, in_pins))

    options = {}
    for register, pin, _ in changed:
        instance = old_registers[register]
        d_net = old.cells[instance][1][pin][0]
        entry = layout.components.get(instance)
        if entry is None or entry[2] is None:
            raise SystemExit(f"eco_spares: {instance} is not placed in {args.layout}")
        here = (entry[2] / dbu, entry[3] / dbu)

        # the cones over every value of their leaves, which both netlists name alike
        leaves = cone_leaves(new, [new_d_nets[register]]) | cone_leaves(old, [d_net])
        if len(leaves) > MOST_LEAVES:
            raise SystemExit(f"eco_spares: {register} has {len(leaves)} leaves, past the {MOST_LEAVES} "
                             "that are tried in full")
        table = truth_words(sorted(leaves))
        mask = (1 << (1 << len(leaves))) - 1
        target = evaluate(new, functions, [new_d_nets[register]], table, mask)[new_d_nets[register]]
        candidates = [net for net in cone_nets(old, d_net, DEPTH) if cone_leaves(old, [net]) <= leaves]
        words = evaluate(old, functions, candidates, table, mask)
        places = pin_places(layout, words)

        # every single spare cell on the old next state whose output is the new one for every leaf value
        solutions = []
        for master, out_pin, in_pins in forms:
            code = functions[master][out_pin]
            for nets in itertools.product(sorted(words), repeat=len(in_pins)):
                if len(set(nets)) != len(nets) or d_net not in nets:
                    continue
                value = eval(code, {}, dict(zip(in_pins, (words[net] for net in nets)))) & mask
                if value == target:
                    solutions.append((master, out_pin, dict(zip(in_pins, nets))))
        if not solutions:
            raise SystemExit(f"eco_spares: no single spare cell on the old next state gives the new one of {register}")

        # each spare that can serve, with its best form, by the wire to the register and to each input's pins
        best = {}
        for master, out_pin, connections in solutions:
            for cell, (spare_master, centre, cluster) in free.items():
                if spare_master != master:
                    continue
                wire = distance(centre, here)
                for net in connections.values():
                    wire += min((distance(centre, place) for place in places.get(net, [])), default=math.inf)
                option = (wire, cell, master, out_pin, sorted(connections.items()), distance(centre, here), cluster)
                if cell not in best or option < best[cell]:
                    best[cell] = option
        nearest = sorted(best.values())[:len(changed)]
        options[register] = (instance, pin, d_net, len(solutions), nearest, len(leaves))

    # spares for all registers together, the least wire in all
    registers = sorted(options)
    choice = None
    for combination in itertools.product(*(options[register][4] for register in registers)):
        cells = [option[1] for option in combination]
        if len(set(cells)) != len(cells):
            continue
        key = (sum(option[0] for option in combination), cells)
        if choice is None or key < choice[0]:
            choice = (key, combination)
    if choice is None:
        raise SystemExit("eco_spares: too few spares of the fitting kinds")

    rows, notes = [], []
    used_nets = set()
    for register, option in zip(registers, choice[1]):
        instance, pin, d_net, forms_found, _, leaf_count = options[register]
        wire, cell, master, out_pin, connections, reach, cluster = option
        new_net = net_name(register)
        for in_pin, net in connections:
            rows.append((cell, in_pin, net, ""))
            used_nets.add(net)
        rows.append((cell, out_pin, new_net, f"{instance}/{pin}"))
        notes.append(f"  {register}: {function_of(master)} {cell} ({cluster}) "
                     + " ".join(f"{p}={n}" for p, n in connections)
                     + f" -> {new_net}, old next state {d_net}, {reach:.1f} um from the register, "
                     f"{wire:.1f} um of wire by estimate, {forms_found} single-cell forms over {leaf_count} leaves")

    lines = [f"# generated by scripts/eco_spares.py from {args.source or args.old + ' and ' + args.new}, "
             "not to be edited by hand", COLUMNS]
    lines += [",".join(row) for row in rows]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_spares: {len(changed)} registers changed, {len({row[0] for row in rows})} spare cells, "
          f"{len(used_nets)} released nets taken")
    print("\n".join(notes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
