#!/usr/bin/env python3
"""Share of core_clk flops behind the four regional clock gates, traced from the clock port."""

import argparse
import re
from collections import Counter, defaultdict

from design_files import Report, Unreadable, design_macros, masters, read_design, run

GATED_LIMIT = 0.85
CLOCK_PORT = "core_clk"
GATES = ["u_gate_ingress", "u_gate_replay", "u_gate_assembly", "u_gate_response"]

# cell kinds by master name, with the pin that the clock enters and the one it leaves by
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
ICG = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER_PINS = ("A", "Y")
ICG_PINS = ("CLK", "GCLK")
FLOP_CLOCK = "CLK"
MACRO_CLOCK = re.compile(r"^[rw]?clk$", re.IGNORECASE)


def gate_of(instance):
    for gate in GATES:
        if re.search(rf"(^|[./]){gate}([./]|$)", instance):
            return gate
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    args = parser.parse_args()

    design = read_design(args.design)
    cells = masters(design)
    macros = design_macros()
    if CLOCK_PORT not in design.pins:
        raise Unreadable(f"{args.design}: no port {CLOCK_PORT}")
    pin_net = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pin_net[connection] = net
    start = pin_net.get(("PIN", CLOCK_PORT))
    if start is None:
        raise Unreadable(f"{args.design}: port {CLOCK_PORT} drives no net")

    # walk the tree, carrying the regional gate above each net
    flops = Counter()
    macro_pins = Counter()
    gates_seen = defaultdict(list)
    other_gates = []
    strays = []
    visited = set()
    pending = [(start, None)]
    while pending:
        net, region = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                if pin != CLOCK_PORT:
                    strays.append(f"port {pin}")
                continue
            master = cells[instance]
            if BUFFER.match(master) and pin == BUFFER_PINS[0]:
                onward = pin_net.get((instance, BUFFER_PINS[1]))
                if onward is not None:
                    pending.append((onward, region))
            elif BUFFER.match(master) and pin == BUFFER_PINS[1]:
                continue
            elif ICG.match(master) and pin == ICG_PINS[0]:
                gate = gate_of(instance)
                if gate is not None:
                    gates_seen[gate].append(instance)
                elif region is None:
                    other_gates.append(instance)
                onward = pin_net.get((instance, ICG_PINS[1]))
                if onward is not None:
                    pending.append((onward, region or gate or "other gates"))
            elif ICG.match(master) and pin == ICG_PINS[1]:
                continue
            elif FLOP.match(master) and pin == FLOP_CLOCK:
                flops[region] += 1
            elif master in macros and MACRO_CLOCK.match(pin):
                macro_pins[region] += 1
            else:
                strays.append(f"{instance}/{pin} ({master})")

    report = Report("gating check")
    for gate in GATES:
        found = gates_seen.get(gate, [])
        report.figure(f"gate {gate} on {CLOCK_PORT}", f"{len(found)} found", "exactly 1", len(found) == 1)
    for gate in GATES:
        report.info(f"flops behind {gate}", f"{flops[gate]}, and {macro_pins[gate]} macro clock pins")
    if other_gates:
        report.info("flops behind other gates", f"{flops['other gates']} ({', '.join(sorted(other_gates)[:4])})")
    report.info("ungated flops", f"{flops[None]}, and {macro_pins[None]} macro clock pins")
    report.figure(f"{CLOCK_PORT} loads that are not clock pins", len(strays), "0", not strays)
    for stray in strays[:5]:
        report.info("not a clock pin", stray)
    total = sum(flops.values())
    if total == 0:
        raise Unreadable(f"{args.design}: no flop on {CLOCK_PORT}")
    gated = sum(flops[gate] for gate in GATES)
    share = gated / total
    report.figure("flops behind a regional gate", f"{100 * share:.1f}% of {total}",
                  f"at least {100 * GATED_LIMIT:.0f}%", share >= GATED_LIMIT)
    return report.finish()


if __name__ == "__main__":
    run("gating check", main)
