import argparse
import json
import pathlib
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Faults for the checks of the window's new reset value, in the form of bench_faults.py: one edit of a
# copy of the patched RTL each, the run that must fail and a part of its failure line. The patched
# sources are taken from --source, which holds rtl/ and tb/ as the repository does.
FAULTS = {
    "core-window-36": (
        "the core's copy of WINDOW resets to 36 while the ring node resets to 42",
        "ufp_config_sync.sv",
        [("cfg_window <= WINDOW_DEFAULT;", "cfg_window <= 6'd36;")],
        "reset_core", "core works with WINDOW 36 after a core reset"),
    "core-window-30": (
        "the core's copy of WINDOW resets to 30, too short for a verdict 28 cycles late",
        "ufp_config_sync.sv",
        [("cfg_window <= WINDOW_DEFAULT;", "cfg_window <= 6'd30;")],
        "reset_core", "cycles after a read taken after a core reset, before the ring sends its set, not carried"),
    "ring-window-36": (
        "the ring node's WINDOW resets to 36 while the core's copy resets to 42",
        "ufp_ring_node.sv",
        [("window <= WINDOW_DEFAULT;", "window <= 6'd36;")],
        "reset_ring", "WINDOW reads 36 after a ring reset"),
    "window-long": (
        "every window lasts eight cycles longer than WINDOW",
        "ufp_tracker.sv",
        [("entry_timer[i] <= window_load;", "entry_timer[i] <= window_load + 6'd8;")],
        "poison", "read marked the first read"),
}


def build(name, source, folder, threads):
    target, edits = FAULTS[name][1], FAULTS[name][2]
    design = json.loads((ROOT / "design.json").read_text())
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "rtl" / pathlib.Path(path).name
        text = (source / path).read_text()
        if copy.name == target:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"eco2_bench_faults: {name}: '{old.strip()}' found {text.count(old)} times in {target}")
                text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    models = sorted(str(path) for path in (ROOT / "sim").glob("*/*.sv"))
    bench = [str(source / path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(threads), "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"),
               *files, *models, *bench]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return design


def attempt(name, source, folder, threads):
    text, _, _, run, expected = FAULTS[name]
    design = build(name, source, folder, threads)
    if design is None:
        return 1, [f"FAIL {name}: build failed, see {folder / 'build.log'}"]
    period = design["clocks"][0]["period_ns"]
    binary = folder / "obj" / ("V" + design["bench"]["top"])
    result = subprocess.run([str(binary), f"+test={run}", f"+period_ns={period}"], cwd=ROOT,
                            capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL") and expected in line]
    if lines:
        return 0, [f"ok   {name}: {run} failed ({text})", f"     {lines[0]}"]
    return 1, [f"FAIL {name}: {run} gave no failure with '{expected}' ({text}), see {folder / 'run.log'}"]


def main():
    global ROOT
    parser = argparse.ArgumentParser(description="patched testbench runs on copies of the patched RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("build/ufp/eco2/src"),
                        help="patched copy with rtl/ and tb/ (default: the ECO build's, from make eco2-source)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp/eco2/bench_faults"))
    parser.add_argument("--root", type=pathlib.Path, default=ROOT, help="repository (default: two levels up)")
    parser.add_argument("--jobs", type=int, default=4, help="faults built at once, one thread each")
    arguments = parser.parse_args()

    ROOT = arguments.root.resolve()
    source = arguments.source.resolve()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda name: attempt(name, source, arguments.build.resolve() / name, 1),
                                arguments.faults))
    for _, lines in results:
        print("\n".join(lines))
    return max(status for status, _ in results)


if __name__ == "__main__":
    sys.exit(main())
