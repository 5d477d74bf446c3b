import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scan"))
import scan_chains  # noqa: E402


def reconnect(text, instance, pin, net):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"\w+", instance) else re.escape(instance) + r"\s"
    start = re.search(r"\s" + name + r"\s*\(", text)
    if not start:
        sys.exit(f"sim_faults: no instance {instance}")
    end = text.index(");", start.end())
    statement, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net})", text[start.end():end])
    if count != 1:
        sys.exit(f"sim_faults: {instance} has {count} pins {pin}")
    print(f"sim_faults: {instance} {pin} -> {net}")
    return text[:start.end()] + statement + text[end:]


def escaped(net):
    return net if re.fullmatch(r"\w+(\[\d+\])?", net) else "\\" + net + " "


def si_moved(text, netlist, chain, position):
    findings = []
    flops, _, _ = scan_chains.trace(netlist, chain, findings)
    if findings or not 0 < position < len(flops):
        sys.exit(f"sim_faults: chain {chain} has {len(flops)} flops {' '.join(findings)}")
    before = netlist.pins[flops[position - 1]]["SI"]
    return reconnect(text, flops[position], "SI", escaped(before))


def reset_cut(text, netlist, port):
    cut = 0
    for instance, pins in netlist.pins.items():
        for pin, net in pins.items():
            if pin in ("SETN", "RESETN") and netlist.source_of(net) == (port, False):
                text = reconnect(text, instance, pin, "1'b1")
                cut += 1
    if not cut:
        sys.exit(f"sim_faults: {port} reaches no set or reset pin")
    return text


def main():
    parser = argparse.ArgumentParser(
        description="copy of a netlist with one fault",
        epilog="si-moved: the scan input of one flop takes the net of the flop before it, so the chain skips that "
               "flop. reset-cut: the set and reset pins that a reset port reaches are tied high.")
    parser.add_argument("fault", choices=("si-moved", "reset-cut"))
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--port", default="mem_rst_n")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    netlist = scan_chains.Netlist(text)
    if arguments.fault == "si-moved":
        text = si_moved(text, netlist, arguments.chain, arguments.position)
    else:
        text = reset_cut(text, netlist, arguments.port)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
