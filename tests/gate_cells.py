import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
CELL = re.compile(r"^(\w+)_ASAP7_75t_R$")

# Flop and latch outputs change one step after the clock. A flop behind a clock gate sees its edge a few
# zero-delay events after the ungated branch, and must still sample the old data of the flops there.
OUTPUT = re.compile(r"^(\s*buf\s*)(\(\s*QN?\s*,\s*int_fwire_IQN?\s*\)\s*;)", re.M)


def main():
    parser = argparse.ArgumentParser(description="kit cell models under every threshold suffix")
    parser.add_argument("--kit", required=True, type=pathlib.Path, help="the kit's verilog/stdcell folder")
    parser.add_argument("--own", nargs="*", default=[], type=pathlib.Path, help="own models, left out of the kit's")
    parser.add_argument("--step", default="0.01", help="flop output delay in ns")
    parser.add_argument("-o", "--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    sources = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if len(sources) < 6 or missing:
        sys.exit(f"gate_cells: kit models missing in {arguments.kit} {' '.join(missing)}")

    own = set()
    for path in arguments.own:
        for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            match = CELL.match(name)
            own.add(match.group(1) if match else name)

    primitives = {}
    cells = {}
    for path in sources:
        for block in BLOCK.finditer(path.read_text()):
            kind, name = block.group(1), block.group(2)
            if kind == "primitive":
                primitives.setdefault(name, block.group(0))
                continue
            match = CELL.match(name)
            if not match:
                sys.exit(f"gate_cells: {path.name}: {name} is not an RVT cell")
            if match.group(1) not in own:
                cells[match.group(1)] = OUTPUT.sub(rf"\1#{arguments.step} \2", block.group(0))

    lines = ["`timescale 1ns/10ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    for flavour in FLAVOURS:
        for base, text in cells.items():
            lines.append(text.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1) + "\n")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"gate_cells: {len(cells)} cells in {len(FLAVOURS)} flavours, {len(own)} own models left out")


if __name__ == "__main__":
    main()
