"""Runs the replay restart testbench on copies of the RTL with one fault each, and fails unless each
copy fails the bench with the expected text."""
import argparse
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# name: (what the fault does, file, [(old, new)], part of a BENCH FAIL line that the run must print)
FAULTS = {
    "marker-flag-inverted": (
        "the replay start flag's clear taken on every cycle but the last replay start flit's, so a request "
        "that lands inside a replay start flit finishes it with a stored flit's second beat",
        "ufp_replay.sv",
        [("    end else if (markers_done) begin\n      issue_marker_next = 1'b0;",
          "    end else if (!(markers_done)) begin\n      issue_marker_next = 1'b0;")],
        "is not the next flit expected"),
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
                    sys.exit(f"replay_restart_faults: {name}: '{old}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--design", default="design.json", help="configuration whose RTL is copied and built")
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, expected = FAULTS[name]
        folder = arguments.build.resolve() / "replay_restart_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        files = faulty_rtl(name, folder, arguments.design)
        settings = [f"BUILD={arguments.build}", f"DESIGN={arguments.design}",
                    f"REPLAY_RESTART_DIR={folder / 'run'}", "REPLAY_RESTART_RTL=" + " ".join(files)]
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", "replay-restart-sim", *settings],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        lines = [line for log in sorted((folder / "run").glob("*.log")) for line in log.read_text().splitlines()
                 if line.startswith("BENCH FAIL") and expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: replay-restart-sim failed ({text})")
            print(f"     {lines[0][:200]}")
        else:
            print(f"FAIL {name}: replay-restart-sim gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
