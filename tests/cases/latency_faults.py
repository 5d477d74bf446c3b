import argparse
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Each case must make its latency target fail with the given text in the make output. A case with
# edits runs on a copy of the RTL with them; its file loses its assertions, so that the testbench and
# not an assertion has to find the fault.
CASES = {
    "fifo-limit": (
        "the FIFO read to phy_data limit set below the measured five cycles",
        "latency-rtl", ["LATENCY_FIFO_LIMIT=4"], None, [],
        "fifo_to_phy_cycles 5 above the limit 4"),
    "match-limit": (
        "the match to bad bit limit set below the measured cycle, on the netlist",
        "latency-gates", ["LATENCY_MATCH_LIMIT=0"], None, [],
        "match_to_bad_cycles 1 above the limit 0"),
    "bad-late": (
        "the tracker registers the match once more before it sets the bad bit",
        "latency-rtl", [], "ufp_tracker.sv",
        [("  logic                  any_match;\n",
          "  logic                  any_match;\n  logic [ENTRIES-1:0]    match_late;\n"),
         ("  assign err_pop = err_valid_core;\n",
          "  assign err_pop = err_valid_core;\n\n  always_ff @(posedge clk) match_late <= error_match;\n"),
         ("      end else if (error_match[i]) begin\n        entry_bad[i] <= 1'b1;",
          "      end else if (match_late[i]) begin\n        entry_bad[i] <= 1'b1;")],
        "match_to_bad_cycles 2 above the limit 1"),
}


def faulty_rtl(name, folder, design_file):
    source, edits = CASES[name][3], CASES[name][4]
    design = json.loads((ROOT / design_file).read_text())
    (folder / "source").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "source" / pathlib.Path(path).name
        text = (ROOT / path).read_text()
        if copy.name == source:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"latency_faults: {name}: '{old.strip()}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
            start = text.find("  // assertions\n")
            if start < 0:
                sys.exit(f"latency_faults: {name}: no assertions section in {source}")
            text = text[:start] + "endmodule\n"
        copy.write_text(text)
        files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description="latency targets on bad inputs, each of which must fail")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--netlist", type=pathlib.Path, default=None, help="default: BUILD/8_final.v")
    parser.add_argument("--design", default="design.json", help="configuration whose RTL is copied and built")
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    netlist = arguments.netlist or arguments.build / "8_final.v"
    status = 0
    for name in arguments.cases:
        text, target, settings, source, _, expected = CASES[name]
        folder = arguments.build / "latency_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        folder.mkdir(parents=True)
        settings = [f"BUILD={arguments.build}", f"DESIGN={arguments.design}", f"LATENCY_DIR={folder}",
                    f"LATENCY_NETLIST={netlist}", *settings]
        if source:
            settings.append("LATENCY_RTL=" + " ".join(faulty_rtl(name, folder, arguments.design)))
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", target, *settings], cwd=ROOT,
                                capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: {target} failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: {target} gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
