import argparse
import pathlib
import re
import sys

CLOCKS = ("core_clk", "mem_clk", "ring_clk")
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*$")
FLOW_CHAIN = re.compile(r"^scan chain\s+(\d+):\s+(\S+)\s+(\d+) flops$", re.M)
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    return text[1:].strip() if text.startswith("\\") else text.strip()


class Netlist:
    def __init__(self, text):
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        self.inputs = set()
        self.outputs = set()
        body = re.sub(r"//[^\n]*", "", text)
        match = re.search(r"\bmodule\b.*?\);(.*)\bendmodule\b", body, re.S)
        if not match:
            raise ValueError("no module found")
        for statement in match.group(1).split(";"):
            if not statement.strip():
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                if high is None:
                    names = [name]
                else:
                    names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(names)
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            cell = STATEMENT.match(statement)
            if not cell:
                raise ValueError(f"unread statement: {statement.strip()[:80]}")
            master, instance, connections = cell.groups()
            instance = net_name(instance)
            self.masters[instance] = master
            self.pins[instance] = {}
            for pin, net in PIN.findall(connections):
                if net:
                    net = net_name(net)
                    self.pins[instance][pin] = net
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_scan_flop(self, instance):
        return {"SI", "SE", "CLK"} <= self.pins[instance].keys()

    def driver(self, net):
        for instance, pin in self.loads.get(net, []):
            master = self.masters[instance]
            if pin == "Y" and REPEATER.match(master):
                return instance, pin
            if pin in ("Q", "QN") and self.is_scan_flop(instance):
                return instance, pin
            if pin == "GCLK" and master.startswith("ICG"):
                return instance, pin
        return None

    def source_of(self, net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net, inverted
            if net in self.aliases:
                net = self.aliases[net]
                continue
            found = self.driver(net)
            if found is None or found[1] != "Y":
                return net, inverted
            inverted ^= bool(INVERTER.match(self.masters[found[0]]))
            net = self.pins[found[0]].get("A")
        return net, inverted

    def clock_of(self, instance):
        net = self.pins[instance].get("CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.inputs:
                return net
            if net in self.aliases:
                net = self.aliases[net]
                continue
            found = self.driver(net)
            if found is None or found[1] in ("Q", "QN"):
                return None
            source = found[0]
            net = self.pins[source].get("CLK" if found[1] == "GCLK" else "A")
        return None


def trace(netlist, bit, findings):
    """Flops from scan_in on, inverters between them, and the scan_in bit reached, walking back from scan_out."""
    net = f"scan_out[{bit}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            findings.append(f"chain {bit}: loop at net {net}")
            return flops[::-1], inverters, None
        seen.add(net)
        start = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if start:
            return flops[::-1], inverters, int(start.group(1))
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        found = netlist.driver(net)
        if found is None or found[1] == "GCLK":
            findings.append(f"chain {bit}: net {net} after {len(flops)} flops from scan_out "
                            "is driven by no scan flop, repeater or scan input")
            return flops[::-1], inverters, None
        instance, pin = found
        if pin == "Q":
            findings.append(f"chain {bit}: {instance} drives the chain from Q, where QN is expected")
        if pin in ("Q", "QN"):
            flops.append(instance)
            net = netlist.pins[instance]["SI"]
        else:
            inverters += bool(INVERTER.match(netlist.masters[instance]))
            net = netlist.pins[instance]["A"]


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched netlist, for the shift testbench")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--flow-log", required=True, type=pathlib.Path, help="log of the stitching stage")
    parser.add_argument("--include", required=True, type=pathlib.Path, help="SystemVerilog include for the testbench")
    parser.add_argument("--list", type=pathlib.Path, help="chain order, one flop a line")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist.read_text())
        flow_text = arguments.flow_log.read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 2

    flow = {int(bit): (domain, int(count)) for bit, domain, count in FLOW_CHAIN.findall(flow_text)}
    chain_count = len([name for name in netlist.outputs if name.startswith("scan_out[")])
    if not flow or not chain_count:
        print(f"FAIL {len(flow)} chains in the flow log and {chain_count} scan outputs in the netlist")
        return 2

    findings = []
    if sorted(flow) != list(range(chain_count)):
        findings.append(f"the flow log lists chains {sorted(flow)} for {chain_count} scan outputs")

    scan_flops = [instance for instance in netlist.masters if netlist.is_scan_flop(instance)]
    owner = {}
    rows = []
    for bit in range(chain_count):
        flops, inverters, start = trace(netlist, bit, findings)
        if start is not None and start != bit:
            findings.append(f"chain {bit}: scan_out[{bit}] is reached from scan_in[{start}]")
        clocks = {netlist.clock_of(flop) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            findings.append(f"chain {bit}: flops on clocks {sorted(str(clock) for clock in clocks)}")
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        for flop in flops:
            if flop in owner:
                findings.append(f"chain {bit}: flop {flop} is also on chain {owner[flop]}")
            owner[flop] = bit
        domain, count = flow.get(bit, (None, len(flops)))
        if domain is not None and (domain, count) != (clock, len(flops)):
            findings.append(f"chain {bit}: traced {len(flops)} flops on {clock}, "
                            f"the flow stitched {count} on {domain}")
        if domain not in CLOCKS:
            domain = clock if clock in CLOCKS else CLOCKS[0]
        rows.append((bit, domain, count, (count + inverters) % 2, flops))

    for instance, master in netlist.masters.items():
        if netlist.is_scan_flop(instance) or master.startswith("ICG"):
            source, inverted = netlist.source_of(netlist.pins[instance].get("SE"))
            if (source, inverted) != ("scan_en", False):
                polarity = " inverted" if inverted else ""
                findings.append(f"{instance}: SE comes from {source}{polarity}, not scan_en")

    off_chain = [flop for flop in scan_flops if flop not in owner]
    if off_chain:
        findings.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")

    lines = [
        f"localparam int CHAINS = {chain_count};",
        f"localparam int TRACE_FINDINGS = {len(findings)};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(row[2]) for row in rows) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(row[3]) for row in rows) + "};",
        "localparam int CHAIN_CLOCK [CHAINS] = '{" + ", ".join(str(CLOCKS.index(row[1])) for row in rows) + "};",
    ]
    arguments.include.parent.mkdir(parents=True, exist_ok=True)
    arguments.include.write_text("\n".join(lines) + "\n")
    if arguments.list:
        with arguments.list.open("w") as out:
            for bit, domain, count, inverts, flops in rows:
                out.write(f"chain {bit} {domain} {count} inverts={inverts}\n")
                out.writelines(f"  {flop}\n" for flop in flops)

    for bit, domain, count, inverts, flops in rows:
        traced = "" if len(flops) == count else f" ({len(flops)} traced)"
        print(f"chain {bit:2d}  {domain:9s} {count:5d} flops{traced}  {'inverting' if inverts else 'in phase'}")
    print(f"{len(owner)} of {len(scan_flops)} scan flops on {chain_count} chains")
    for finding in findings:
        print(f"FAIL {finding}")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
