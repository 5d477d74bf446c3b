"""The testbench on copies of the RTL in which one group of SRAM clock gates has its enable held low.

Each copy must fail the testbench, as a mutant that holds a new enable low must be caught.
"""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# group: file, enable, number of gates
GROUPS = {
    "replay-beat0": ("ufp_replay_ram.sv", "beat_enable[0]", 2),
    "replay-beat1": ("ufp_replay_ram.sv", "beat_enable[1]", 2),
    "fifo-read": ("ufp_fifo_ram.sv", "read_enable", 4),
    "fifo-write": ("ufp_fifo_ram.sv", "write_enable", 4),
    "header": ("ufp_header_ram.sv", "enable", 2),
}


def held_low_copy(group, folder):
    source, enable, gates = GROUPS[group]
    design = json.loads((ROOT / "design.json").read_text())
    old = f"    .enable      ({enable}),\n"
    new = "    .enable      (1'b0),\n"
    files = []
    for path in design["files"]:
        copy = folder / "rtl" / pathlib.Path(path).name
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = (ROOT / path).read_text()
        if copy.name == source:
            if text.count(old) != gates:
                sys.exit(f"gate_low_bench: {group}: '{old.strip()}' found {text.count(old)} times in {source}")
            text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    design["files"] = files
    (folder / "design.json").write_text(json.dumps(design, indent=2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("groups", nargs="*", default=list(GROUPS), help="gate groups to hold low (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    missed = []
    for group in arguments.groups:
        folder = (arguments.build / "gate_low" / group).resolve()
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        held_low_copy(group, folder)
        command = shlex.split(arguments.make) + ["bench", f"BUILD={folder}", f"DESIGN={folder}/design.json"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        runs = [line for line in result.stdout.splitlines() if line.startswith("bench run ")]
        if result.returncode == 0:
            print(f"MISSED {group}: every testbench run passed with the gates held low")
            missed.append(group)
        else:
            print(f"caught {group}: {runs[-1] if runs else 'before the first run'} failed")
    if missed:
        sys.exit(1)


if __name__ == "__main__":
    main()
