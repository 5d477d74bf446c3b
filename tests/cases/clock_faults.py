import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of the testbench each, the design description whose core_clk period the run takes,
# and a part of the failure line that the clock check must give.
FAULTS = {
    "ratio": (
        "mem_clk derived by 1.4942, which gives the fixed 1.25 ns of before at DDR5-7200",
        "ufp_tb_pkg.sv",
        [("localparam real MEM_CLOCK_RATIO = 1.328125;", "localparam real MEM_CLOCK_RATIO = 1.4942;")],
        "design_7200.json", "mem_clk to core_clk ratio 1.494"),
    "core-base": (
        "core_clk driven at the base grade's period whatever +period_ns gives",
        "ufp_tb.sv",
        [("#(CORE_PHASE + half * core_period / 2.0 - $realtime);",
          "#(CORE_PHASE + half * BASE_CORE_PERIOD / 2.0 - $realtime);")],
        "design_7200.json", "core_clk driven at 0.941"),
}
RUN = "headers"


def build(name, folder, threads):
    source, edits = FAULTS[name][1], FAULTS[name][2]
    design = json.loads((ROOT / "design.json").read_text())
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "tb").mkdir(parents=True)
    bench = []
    for path in design["bench"]["files"]:
        copy = folder / "tb" / pathlib.Path(path).name
        text = (ROOT / path).read_text()
        if copy.name == source:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"clock_faults: {name}: '{old}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
        copy.write_text(text)
        bench.append(str(copy))
    files = [str(ROOT / path) for path in design["files"]]
    models = sorted(str(path) for path in (ROOT / "sim").glob("*/*.sv"))
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(threads), "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"),
               *files, *models, *bench]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"clock_faults: {name}: build failed, see {folder / 'build.log'}")
    return design


def main():
    parser = argparse.ArgumentParser(description="testbench runs on copies of the testbench with one clock fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "ufp" / "clock_faults")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, grade, expected = FAULTS[name]
        folder = arguments.build / name
        design = build(name, folder, arguments.threads)
        period = json.loads((ROOT / grade).read_text())["clocks"][0]["period_ns"]
        binary = folder / "obj" / ("V" + design["bench"]["top"])
        result = subprocess.run([str(binary), f"+test={RUN}", f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True)
        (folder / "run.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL") and expected in line]
        if lines and "BENCH PASS" not in result.stdout:
            print(f"ok   {name}: {RUN} at {period} ns failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: {RUN} at {period} ns gave no failure with '{expected}' ({text}), see {folder / 'run.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
