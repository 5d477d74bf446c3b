import argparse
import json
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[1]


def sources(design):
    return [*sorted(str(path) for path in (ROOT / "sim").glob("*/*.sv")), *design["files"], *design["bench"]["files"]]


def build(design, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", str(threads), "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"), *sources(design)]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"phase_sweep: the bench does not build, see {folder / 'build.log'}")
    return folder / "obj" / ("V" + design["bench"]["top"])


def run(binary, folder, config, words, period, phase):
    name = f"{config}_{period}_{phase:.2f}_" + "_".join(word.strip("+").replace("=", "-") for word in words.split())
    result = subprocess.run([str(binary), *words.split(), f"+mem_phase_ns={phase:.2f}", f"+period_ns={period}"],
                            cwd=ROOT, capture_output=True, text=True)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if "BENCH PASS" in lines and not failures and result.returncode == 0:
        return None
    return f"{name}: {failures[0] if failures else 'no BENCH PASS, exit ' + str(result.returncode)}"


def main():
    parser = argparse.ArgumentParser(description="every bench run with mem_clk's first edge moved, in each configuration")
    parser.add_argument("--designs", nargs="+", default=["design.json", "design_7200.json", "design_r2.json"])
    parser.add_argument("--steps", type=int, default=25, help="phases from 0 in steps of --step ns")
    parser.add_argument("--step", type=float, default=0.05)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "phase_sweep")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    arguments.build.mkdir(parents=True, exist_ok=True)
    designs = {pathlib.Path(name).stem: json.loads((ROOT / name).read_text()) for name in arguments.designs}

    # one binary for each distinct set of sources, named after the first configuration that uses it
    binaries = {}
    built = {}
    for config, design in designs.items():
        key = (design["bench"]["top"], *sources(design))
        if key not in built:
            built[key] = build(design, arguments.build / config, arguments.jobs)
            print(f"phase sweep: bench of {config} built in {arguments.build / config}")
        binaries[config] = built[key]

    cases = [(binaries[config], arguments.build, config, words, design["clocks"][0]["period_ns"], step * arguments.step)
             for config, design in designs.items() for step in range(arguments.steps)
             for words in design["bench"]["plusargs"]]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda case: run(*case), cases))

    missed = [result for result in results if result]
    for line in missed:
        print("FAIL", line)
    for config in designs:
        total = sum(1 for case in cases if case[2] == config)
        failed = sum(1 for case, result in zip(cases, results) if case[2] == config and result)
        print(f"phase sweep {config}: {total - failed} of {total} passed")
    print(f"phase sweep: {len(cases)} runs, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
