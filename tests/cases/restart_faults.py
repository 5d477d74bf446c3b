import argparse
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of the RTL each, and a part of the failure line that the restart testbench must
# print. The first is the mutant that survived the mutant check of release 1.1.
FAULTS = {
    "restart-short": (
        "bit 2 of the next restart count inverted, so core_ready rises after 8 cycles instead of 12",
        "ufp_ingress_core.sv",
        [("restart_count <= restart_count + 1'b1;", "restart_count <= (restart_count + 1'b1) ^ 4'b0100;")],
        "edges before the restart allows"),
    "restart-long": (
        "core_ready rises after 16 cycles",
        "ufp_ingress_core.sv",
        [("localparam int RESTART_CYCLES = 12;", "localparam int RESTART_CYCLES = 16;")],
        "edges after the restart allows"),
}


def faulty_rtl(name, folder, design_file):
    source, edits = FAULTS[name][1], FAULTS[name][2]
    design = json.loads((ROOT / design_file).read_text())
    (folder / "source").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "source" / pathlib.Path(path).name
        text = (ROOT / path).read_text()
        if copy.name == source:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"restart_faults: {name}: '{old}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description="restart testbench runs on copies of the RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--design", default="design.json", help="configuration whose RTL is copied and built")
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, expected = FAULTS[name]
        folder = arguments.build / "restart_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        files = faulty_rtl(name, folder, arguments.design)
        settings = [f"BUILD={arguments.build}", f"DESIGN={arguments.design}", f"RESTART_DIR={folder / 'run'}",
                    "RESTART_RTL=" + " ".join(files)]
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", "restart-sim", *settings],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        lines = [line for log in sorted((folder / "run").glob("*.log")) for line in log.read_text().splitlines()
                 if line.startswith("BENCH FAIL") and expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: restart-sim failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: restart-sim gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
