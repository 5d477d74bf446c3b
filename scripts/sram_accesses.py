#!/usr/bin/env python3
"""Clock edges and accesses of each SRAM clock pin over a gate-level activity dump."""

import argparse
import os
import re
import sys

# clock pin and the enable that makes an edge an access, by master prefix
PIN_ENABLES = {
    "fakeram": [("clk", "ce_in")],
    "fakeregfile": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
# cells that a clock passes through, with their input and output pins
CLOCK_CELLS = [(re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class Unreadable(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    ports = set()
    aliases = {}
    drivers = {}
    macros = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "input":
            ports.update(plain(name) for name in re.sub(r"\[[^]]*\]", "", statement[5:]).split(","))
            continue
        if word in KEYWORDS or word.startswith("endmodule"):
            continue
        if word == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)", statement)
            if match:
                aliases[plain(match[1])] = plain(match[2])
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Unreadable(f"{path}: statement not understood: {statement[:80]}")
        master, instance, body = match[1], plain(match[2]), match[3]
        pins = {pin: net for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body)}
        for pattern, input_pin, output_pin in CLOCK_CELLS:
            if pattern.match(master) and output_pin in pins and input_pin in pins:
                drivers[plain(pins[output_pin])] = (instance, plain(pins[input_pin]))
        for prefix, pairs in PIN_ENABLES.items():
            if master.startswith(prefix):
                for clock, enable in pairs:
                    if not pins.get(clock) or not pins.get(enable):
                        raise Unreadable(f"{path}: {instance} has no net on {clock} or {enable}")
                    macros.append((instance, master, clock, plain(pins[clock]), enable, plain(pins[enable])))
    if not macros:
        raise Unreadable(f"{path}: no SRAM instance")
    return ports, aliases, drivers, sorted(macros)


def clock_root(net, ports, aliases, drivers, what):
    seen = set()
    while net not in ports:
        if net in seen:
            raise Unreadable(f"the clock of {what} loops at net {net}")
        seen.add(net)
        if net in aliases:
            net = aliases[net]
        elif net in drivers:
            net = drivers[net][1]
        else:
            raise Unreadable(f"the clock of {what} reaches net {net}, which no buffer, inverter, clock gate or "
                             "input port drives")
    return net


def read_header(handle, scope):
    path = []
    codes = {}
    unit = None
    for raw in handle:
        words = raw.split()
        if not words:
            continue
        if words[0] == b"$timescale":
            text = b" ".join(words[1:]).replace(b"$end", b"").strip()
            while text == b"":
                text = next(handle).strip().replace(b"$end", b"").strip()
            match = re.fullmatch(rb"(1|10|100)\s*([munpf]?s)", text)
            if not match:
                raise Unreadable(f"time scale not understood: {text.decode()}")
            unit = int(match[1]) * TIME_UNITS[match[2].decode()]
        elif words[0] == b"$scope":
            path.append(words[2].decode())
        elif words[0] == b"$upscope":
            path.pop()
        elif words[0] == b"$var":
            if path == scope and words[2] == b"1":
                select = words[5].decode() if len(words) > 6 and words[5].startswith(b"[") else ""
                codes[plain(words[4].decode()) + select] = words[3]
        elif words[0] == b"$enddefinitions":
            if unit is None:
                raise Unreadable("the dump gives no time scale")
            return codes, unit
    raise Unreadable("the dump has no end of definitions")


def count_edges(handle, pairs, roots):
    # An edge is an access when the enable was high, or unknown, at the end of the previous time step.
    clocks = {clock for clock, _ in pairs} | set(roots)
    enables_of = {clock: [] for clock in clocks}
    for clock, enable in pairs:
        enables_of[clock].append(enable)
    watched = clocks | {enable for _, enable in pairs}
    value = {code: b"x" for code in watched}
    before = dict(value)
    changed = set()
    rises = dict.fromkeys(clocks, 0)
    falls = dict.fromkeys(clocks, 0)
    accesses = dict.fromkeys(pairs, 0)
    unknown = dict.fromkeys(pairs, 0)
    first = last = None
    # Only time steps and the watched nets' changes are matched, a chunk of the dump at a time.
    pattern = re.compile(rb"^(?:#(\d+)|([01xXzZ])(" + b"|".join(re.escape(code) for code in watched) + rb"))\r?$",
                         re.M)
    rest = b""
    while True:
        chunk = handle.read(1 << 26)
        if not chunk:
            text, rest = rest, b""
        else:
            cut = chunk.rfind(b"\n") + 1
            text, rest = rest + chunk[:cut], chunk[cut:]
        for match in pattern.finditer(text):
            if match[1] is not None:
                last = int(match[1])
                if first is None:
                    first = last
                for code in changed:
                    before[code] = value[code]
                changed.clear()
                continue
            code = match[3]
            new = match[2].lower()
            old = value[code]
            value[code] = new
            changed.add(code)
            if code not in clocks or last == first:
                continue
            if old == b"0" and new == b"1":
                rises[code] += 1
                for enable in enables_of[code]:
                    state = before[enable]
                    if state != b"0":
                        accesses[(code, enable)] += 1
                        if state != b"1":
                            unknown[(code, enable)] += 1
            elif old == b"1" and new == b"0":
                falls[code] += 1
        if not chunk:
            break
    if first is None or last == first:
        raise Unreadable("the dump holds no time window")
    return rises, falls, accesses, unknown, last - first


def liberty_energy(path, pin):
    # The saving assumes the same energy on every edge, so a table that varies or a when fails.
    with open(path) as handle:
        text = handle.read()
    voltage = re.search(r'voltage_unit\s*:\s*"?1(m?)V"?', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    if not voltage or not load:
        raise Unreadable(f"{path}: no voltage or load unit")
    unit = float(load[1]) * (1e-15 if load[2].lower() == "ff" else 1e-12) * (1e-3 if voltage[1] else 1.0) ** 2
    match = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)\s*\{", text)
    if not match:
        raise Unreadable(f"{path}: no pin {pin}")
    depth, end = 1, match.end()
    while depth:
        if end >= len(text):
            raise Unreadable(f"{path}: pin {pin} does not close")
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    block = text[match.end():end]
    if re.search(r"\bwhen\s*:", block):
        raise Unreadable(f"{path}: the internal power of pin {pin} depends on a condition")
    energy = {}
    for edge in ("rise_power", "fall_power"):
        tables = re.findall(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block, re.S)
        numbers = [float(x) for table in tables for x in re.findall(r"[-+\d.eE]+", table.replace('"', " "))]
        if len(tables) != 1 or not numbers:
            raise Unreadable(f"{path}: pin {pin} has no single {edge} table")
        if max(numbers) != min(numbers):
            raise Unreadable(f"{path}: the {edge} of pin {pin} depends on the slew")
        energy[edge] = numbers[0] * unit
    return energy["rise_power"], energy["fall_power"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("vcd", help="activity dump of the window")
    parser.add_argument("--scope", default="ufp_power_tb.bench.dut", help="scope of the netlist in the dump")
    parser.add_argument("--liberty", nargs="*", default=[], help="SRAM views, for the power of each clock pin")
    args = parser.parse_args()

    ports, aliases, drivers, macros = read_netlist(args.netlist)
    views = {}
    for path in args.liberty:
        with open(path) as handle:
            match = re.search(r"\blibrary\s*\(\s*\"?(\w+)", handle.read(4096))
        if not match:
            raise Unreadable(f"{path}: no library name")
        views[match[1]] = path

    with open(args.vcd, "rb") as handle:
        codes, unit = read_header(handle, args.scope.split("."))
        rows = []
        roots = set()
        for instance, master, clock, clock_net, enable, enable_net in macros:
            what = f"{instance}/{clock}"
            root = clock_root(clock_net, ports, aliases, drivers, what)
            roots.add(root)
            for net in (clock_net, enable_net):
                if net not in codes:
                    raise Unreadable(f"{args.vcd}: net {net} of {instance} is not in scope {args.scope}")
            rows.append((instance, master, clock, codes[clock_net], codes[enable_net], root))
        for root in roots:
            if root not in codes:
                raise Unreadable(f"{args.vcd}: clock port {root} is not in scope {args.scope}")

        pairs = {(row[3], row[4]) for row in rows}
        rises, falls, accesses, unknown, span = count_edges(handle, pairs, [codes[root] for root in roots])

    seconds = span * unit
    print("script scripts/sram_accesses.py")
    print(f"netlist {os.path.abspath(args.netlist)}")
    print(f"dump {os.path.abspath(args.vcd)}")
    print(f"window {seconds * 1e9:.3f} ns")
    for root in sorted(roots):
        cycles = rises[codes[root]]
        if cycles == 0:
            raise Unreadable(f"{args.vcd}: clock port {root} never rises in the window")
        print(f"clock {root} {cycles} cycles, {cycles / seconds / 1e6:.2f} MHz")
    header = ["instance", "pin", "clock", "edges", "accesses", "unknown", "edges/kcycle", "accesses/kcycle"]
    if views:
        header += ["pin_mw", "saving_mw"]
    print("\t".join(header))
    for instance, master, clock, clock_code, enable_code, root in rows:
        cycles = rises[codes[root]]
        edges = rises[clock_code]
        used = accesses[(clock_code, enable_code)]
        fields = [instance, clock, root, str(edges), str(used), str(unknown[(clock_code, enable_code)]),
                  f"{1000 * edges / cycles:.1f}", f"{1000 * used / cycles:.1f}"]
        if views:
            if master not in views:
                raise Unreadable(f"no view of {master} among {', '.join(args.liberty)}")
            rise, fall = liberty_energy(views[master], clock)
            power = (rise * edges + fall * falls[clock_code]) / seconds
            saving = power * (edges - used) / edges if edges else 0.0
            fields += [f"{1e3 * power:.4f}", f"{1e3 * saving:.4f}"]
        print("\t".join(fields))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"FAIL sram accesses: {error}", file=sys.stderr)
        sys.exit(2)
