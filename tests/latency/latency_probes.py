import argparse
import pathlib
import re
import sys

MACROS = [f"u_fifo_ram.u_fifo{index}" for index in range(4)]
MACRO_CELL = "fakeregfile_64x64"

# probe name, register in the RTL, width
REGISTERS = [
    ("error_read_count", "u_error_fifo.read_count", 4),
    ("entry_bad", "u_tracker.entry_bad", 48),
]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(")


def reference(name):
    return "dut." + (name if re.fullmatch(r"\w+", name) else "\\" + name + " ")


def main():
    parser = argparse.ArgumentParser(
        description="probe assignments of the latency testbench for one netlist",
        epilog="Registers keep their names in the netlist, one flop a bit. A flop that gives only QN is read "
               "inverted. Every probe must be found exactly once.")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        sys.exit(f"latency_probes: no netlist {arguments.netlist}")
    cells = {}
    pins = {}
    for match in INSTANCE.finditer(arguments.netlist.read_text()):
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        pins[name] = set(PIN.findall(match.group(3)))

    problems = []
    lines = []
    for index, macro in enumerate(MACROS):
        if cells.get(macro) != MACRO_CELL:
            problems.append(f"no {MACRO_CELL} named {macro}")
            continue
        if index == 0:
            lines.append(f"assign fifo_read_clock = {reference(macro)}.rclk;")
        lines.append(f"assign fifo_read_enable[{index}] = {reference(macro)}.ren_in;")
        lines.append(f"assign fifo_read_address[{index}] = {reference(macro)}.raddr_in;")

    for probe, register, width in REGISTERS:
        bit_name = re.compile(re.escape(register) + r"\[(\d+)\](\$\S*)?$")
        found = {}
        for name in cells:
            match = bit_name.match(name)
            if match:
                found.setdefault(int(match.group(1)), []).append(name)
        for bit in range(width):
            names = found.get(bit, [])
            if len(names) != 1:
                problems.append(f"{register}[{bit}]: {len(names)} flops")
                continue
            name = names[0]
            if "Q" in pins[name]:
                lines.append(f"assign {probe}[{bit}] = {reference(name)}.Q;")
            elif "QN" in pins[name]:
                lines.append(f"assign {probe}[{bit}] = !{reference(name)}.QN;")
            else:
                problems.append(f"{name} ({cells[name]}) has no Q or QN pin")
        extra = sorted(bit for bit in found if bit >= width)
        if extra:
            problems.append(f"{register} has bits above {width - 1}: {extra}")

    if problems:
        for problem in problems:
            print(f"latency_probes: {problem}")
        sys.exit(1)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"latency_probes: {len(lines)} probes from {arguments.netlist}")


if __name__ == "__main__":
    main()
