#!/usr/bin/env python3
"""Find the registers whose fan-in changed between two synthesized netlists, and write
their new fan-in cones as a Tcl data file for the ECO stage.

A cone runs back from a register, macro or clock gate input (or an output port) through
combinational cells to register, macro and clock gate outputs, input ports and constants,
which both netlists name alike. Synthesis restructures logic far from a change, so cones
are compared by value: each leaf gets the same random word in both netlists, and a cone
whose word differs has changed. A changed cone is copied back only to the nets whose word
some net of the released netlist has, and takes that net instead, so that logic which the
patch left alone stays as the layout optimized it. Equal words are not a proof; the
equivalence check of the finished layout against the patched RTL is.
"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK"}
# Uniform patterns rarely set every bit of a wide compare or a saturating count, so the word is cut
# into parts in which a leaf is 1 with chances of about 1/2, 1/4, 3/4, 1/32 and 31/32.
PART_BITS = 2048
PART_TERMS = (1, -2, 2, -5, 5)
WORD_BITS = PART_BITS * len(PART_TERMS)
MASK = (1 << WORD_BITS) - 1
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[{},]")


def base_name(instance):
    return instance.split("$", 1)[0]


def function_of(master):
    """AO32x1_ASAP7_75t_R and AO32x2_ASAP7_75t_L are the same function."""
    name = master.split("_ASAP7", 1)[0]
    return re.sub(r"x[0-9p]+$", "", name)


def is_boundary(master):
    return (master.startswith(("DFF", "SDF", "ASYNC", "ICG", "DHL", "DLL"))
            or master.startswith("fake"))


def is_constant(master):
    return master.startswith("TIE")


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}        # name -> (master, {pin: [nets]})
        self.driver = {}       # net -> (cell, pin, bit)
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output"):
                self.declare(keyword, words[1])
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                raise SystemExit(f"eco_cones: {path}: assign is not read: {statement[:80]}")
            else:
                self.instance(path, statement)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if self.is_output(master, pin):
                    for bit, net in enumerate(reversed(nets)):
                        if net is None or net.startswith("const:"):
                            continue
                        if net in self.driver:
                            raise SystemExit(f"eco_cones: {path}: {net} has two drivers")
                        self.driver[net] = (name, pin, bit if len(nets) > 1 else None)

    @staticmethod
    def statements(body):
        statement = []
        for line in body.splitlines():
            statement.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(statement).strip().rstrip(";")
                statement = []
        if "".join(statement).strip():
            raise SystemExit("eco_cones: netlist ends inside a statement")

    def declare(self, direction, text):
        match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(.+)", text.strip())
        msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def instance(self, path, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones: {path}: cannot read: {statement[:80]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            pin, expression = pin_match.groups()
            pins[pin] = self.nets(expression)
        self.cells[name] = (master, pins)

    @staticmethod
    def nets(expression):
        nets = []
        for token in TOKEN.findall(expression):
            if token in "{},":
                continue
            if "'" in token:
                width, value = token.split("'")
                bits = bin(int(value[1:], 16 if value[0] == "h" else 2))[2:].zfill(int(width))
                nets.extend(f"const:{bit}" for bit in bits)
            else:
                nets.append(token.lstrip("\\"))
        return nets or [None]

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fake"):
            return pin.endswith("_out")
        return pin in OUTPUT_PINS

    def endpoints(self):
        """Register, macro and clock gate inputs other than clocks, and output ports."""
        for name, (master, pins) in self.cells.items():
            if not is_boundary(master):
                continue
            for pin, nets in pins.items():
                if self.is_output(master, pin) or pin in CLOCK_PINS:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    yield (name, pin, bit if len(nets) > 1 else None), net
        for port in sorted(self.outputs):
            yield ("port", port, None), port

    def leaf(self, net):
        """The name of a cone's leaf, which both netlists and the layout share, or None."""
        if net is None:
            return "open"
        if net.startswith("const:"):
            return net
        if net in self.inputs:
            return f"port:{net}"
        if net not in self.driver:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        cell, pin, bit = self.driver[net]
        master = self.cells[cell][0]
        if is_constant(master):
            return "const:0" if master.startswith("TIELO") else "const:1"
        if is_boundary(master):
            suffix = "" if bit is None else f"[{bit}]"
            return f"pin:{base_name(cell)}:{pin}{suffix}"
        return None


def read_functions(patterns):
    """Output functions of every cell in the Liberty files, as Python expressions."""
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
                cell = cell_match.group(1)
                stop = text.find("\n  cell (", cell_match.end())
                body = text[cell_match.end():stop if stop > 0 else len(text)]
                for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, flags=re.S):
                    pin, pin_body = pin_match.groups()
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function and "direction : output" in pin_body:
                        expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                        functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def leaf_word(leaf):
    if leaf == "const:0":
        return 0
    if leaf == "const:1":
        return MASK
    seed = int.from_bytes(hashlib.sha1(leaf.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    word = 0
    part_mask = (1 << PART_BITS) - 1
    for index, terms in enumerate(PART_TERMS):
        part = generator.getrandbits(PART_BITS)
        for _ in range(abs(terms) - 1):
            other = generator.getrandbits(PART_BITS)
            part = part & other if terms < 0 else part | other
        word |= (part & part_mask) << (index * PART_BITS)
    return word


def cone_words(netlist, functions):
    memo = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = leaf_word(leaf)
                stack.pop()
                continue
            cell, pin, _ = netlist.driver[current]
            master, pins = netlist.cells[cell]
            inputs = {name: nets[0] for name, nets in pins.items() if not netlist.is_output(master, name)}
            waiting = [net_in for net_in in inputs.values() if net_in not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"eco_cones: no function for {master} pin {pin}")
            words = {name: memo[net_in] for name, net_in in inputs.items()}
            memo[current] = eval(functions[master][pin], {}, words) & MASK
            stack.pop()
        return memo[net]

    words = {(base_name(key[0]), key[1], key[2]): value(net) for key, net in netlist.endpoints()}
    return words, memo


def cone_cells(netlist, nets, reusable):
    cells = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if netlist.leaf(net) is not None or net in reusable:
            continue
        cell = netlist.driver[net][0]
        if cell in cells:
            continue
        cells.add(cell)
        master, pins = netlist.cells[cell]
        stack.extend(nets_in[0] for name, nets_in in pins.items() if not netlist.is_output(master, name))
    return cells


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="final netlist of the released layout")
    parser.add_argument("new", help="synthesized netlist of the patched RTL")
    parser.add_argument("-o", "--output", required=True, help="Tcl data file for the ECO stage")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files (glob) of the cells")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output ports (glob) that the layout drives and the RTL ties off, such as scan outputs")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    old_cones, old_words = cone_words(old, functions)
    new_cones, new_words = cone_words(new, functions)

    removed = sorted(set(old_cones) - set(new_cones))
    if any(key[0] == "port" for key in removed):
        raise SystemExit(f"eco_cones: ports differ: {removed}")
    old_registers = {base_name(name) for name, (master, _) in old.cells.items() if is_boundary(master)}
    new_registers = {base_name(name): name for name, (master, _) in new.cells.items() if is_boundary(master)}
    lost = sorted(old_registers - set(new_registers))
    if lost:
        raise SystemExit(f"eco_cones: registers of the released netlist are gone: {' '.join(lost)}")

    changed = sorted(key for key, value in new_cones.items()
                     if key[0] != "port" and key[0] in old_registers and old_cones.get(key) != value)
    changed_ports = sorted(key for key, value in new_cones.items()
                           if key[0] == "port" and old_cones.get(key) != value
                           and not any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted_port))
    added = sorted(set(new_registers) - old_registers)

    # net of each changed endpoint in the new netlist
    endpoint_net = {}
    for (cell, pin, bit), net in new.endpoints():
        endpoint_net[(base_name(cell), pin, bit)] = net
    roots = [endpoint_net[key] for key in changed + changed_ports]
    for register in added:
        master, pins = new.cells[new_registers[register]]
        roots.extend(nets[0] for pin, nets in pins.items() if not new.is_output(master, pin) and pin not in CLOCK_PINS)
    # released nets by value, driven by a combinational cell, first name first
    released = {}
    for net in sorted(old_words):
        if old.leaf(net) is None and old_words[net] not in (0, MASK):
            released.setdefault(old_words[net], net)
    reusable = {net: released[word] for net, word in new_words.items()
                if new.leaf(net) is None and word in released}
    cells = sorted(cone_cells(new, roots, reusable))

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None and net in reusable:
            return f"old:{reusable[net]}"
        if leaf is None:
            return f"net:{net}"
        if leaf.startswith("pin:") and leaf.split(":")[1] in added:
            return f"net:{net}"
        return leaf

    lines = [f"# generated by scripts/eco_cones.py from {args.old} and {args.new}"]
    lines.append("set eco_changed {")
    for register, pin, bit in changed:
        pin_name = pin if bit is None else f"{pin}[{bit}]"
        lines.append("  " + tcl_list([register, pin_name, reference(endpoint_net[(register, pin, bit)])]))
    lines.append("}")
    lines.append("set eco_changed_ports {")
    for _, port, _ in changed_ports:
        lines.append("  " + tcl_list([port, reference(endpoint_net[("port", port, None)])]))
    lines.append("}")
    lines.append("set eco_registers {")
    for register in added:
        name = new_registers[register]
        master, pins = new.cells[name]
        connections = []
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                raise SystemExit(f"eco_cones: new register {name} has a bus pin {pin}")
            if pin in CLOCK_PINS:
                connections.append(f"{pin} clock:{nets[0]}")
            else:
                connections.append(f"{pin} {reference(nets[0])}")
        lines.append("  " + tcl_list([name, master, tcl_list(connections)]))
    lines.append("}")
    lines.append("set eco_cells {")
    for cell in cells:
        master, pins = new.cells[cell]
        connections = [f"{pin} {reference(nets[0])}" for pin, nets in sorted(pins.items())]
        lines.append("  " + tcl_list([cell, master, tcl_list(connections)]))
    lines.append("}")
    open(args.output, "w").write("\n".join(lines) + "\n")

    reused = {reference(net) for net in roots} | {reference(nets[0]) for cell in cells
                                                   for pin, nets in new.cells[cell][1].items()}
    print(f"eco_cones: {len(changed)} register inputs and {len(changed_ports)} output ports changed, "
          f"{len(added)} registers added, {len(cells)} new cells in their cones, "
          f"{sum(1 for item in reused if item.startswith('old:'))} released nets reused")
    for register in sorted({key[0] for key in changed}):
        print(f"  changed {register}")
    for register in added:
        print(f"  added {register}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
