import argparse
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of the RTL or of the testbench each, as a pattern and its replacement, and a part of
# the failure line that the status testbench must print. The RTL faults change what the ring port
# returns; the timing of a capture against a change of the held copy is shown by the release 1.0 RTL
# itself.
FAULTS = {
    "copy-late": (
        "the ring node's REPLAYS copy is one status set behind the others",
        "ufp_ring_node.sv",
        [(r"(\n  logic \[15:0\] +replays;\n)", r"\1  logic [15:0]        replays_late;\n"),
         (r"\n      replays <= status_held_replays;\n",
          r"\n      replays_late <= status_held_replays;\n      replays <= replays_late;\n")],
        "REPLAYS reads the old 1 after a cleared value"),
    "copy-swapped": (
        "the ring node's IGNORED copy takes the LATE_ERRORS count",
        "ufp_ring_node.sv",
        [(r"ignored <= status_held_ignored;", r"ignored <= status_held_late_errors;")],
        "IGNORED reads 3 before reset 0, expected 2"),
    "zeros-kept": (
        "the ring node keeps each copy while the core sends a count of zero",
        "ufp_ring_node.sv",
        [(r"\n(\s*)(\w+) <= (status_held_\w+);", r"\n\1if (\3 != '0) \2 <= \3;", 5)],
        "still reads the old"),
    "step-whole": (
        "the reset sweep steps by a whole core_clk period, so every reset falls on one phase",
        "ufp_status_tb.sv",
        [(r"offset_step = core_period \* PHASE_STRIDE / PHASES;", r"offset_step = core_period;")],
        "resets reached 1 core_clk phases, 36 planned"),
}


def edited(name, text):
    source, edits = FAULTS[name][1], FAULTS[name][2]
    for old, new, *times in edits:
        text, count = re.subn(old, new, text)
        if count != (times[0] if times else 1):
            sys.exit(f"status_faults: {name}: '{old}' found {count} times in {source}")
    return text


def faulty_sources(name, tree, bench, folder, design_file):
    source = FAULTS[name][1]
    design = json.loads((ROOT / design_file).read_text())
    (folder / "source").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "source" / pathlib.Path(path).name
        text = (tree / pathlib.Path(path).name).read_text()
        copy.write_text(edited(name, text) if copy.name == source else text)
        files.append(str(copy))
    if pathlib.Path(bench).name == source:
        copy = folder / "source" / source
        copy.write_text(edited(name, (ROOT / bench).read_text()))
        bench = str(copy)
    elif source not in [pathlib.Path(path).name for path in files]:
        sys.exit(f"status_faults: {name}: no source {source}")
    return files, bench


def main():
    parser = argparse.ArgumentParser(description="status testbench runs on copies of the RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder to copy")
    parser.add_argument("--bench", default="tests/status/ufp_status_tb.sv")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--design", default="design.json", help="configuration whose RTL is copied and built")
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, expected = FAULTS[name]
        folder = arguments.build / "status_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        files, bench = faulty_sources(name, arguments.rtl, arguments.bench, folder, arguments.design)
        settings = [f"BUILD={arguments.build}", f"DESIGN={arguments.design}", f"STATUS_DIR={folder / 'run'}",
                    f"STATUS_BENCH={bench}", "STATUS_RTL=" + " ".join(files)]
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", "status-sim", *settings],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        log = folder / "run" / "run.log"
        lines = [line for line in (log.read_text().splitlines() if log.is_file() else [])
                 if line.startswith("STATUS FAIL") and expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: status-sim failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: status-sim gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
