import argparse
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of the RTL each, made the given number of times, a part of the failure line that
# the SRAM gate testbench must print, and the configuration whose RTL is copied.
FAULTS = {
    "write-held-on": (
        "the crossing FIFO's write gates are held enabled",
        "ufp_fifo_ram.sv",
        [("    .enable      (write_enable),\n", "    .enable      (1'b1),\n", 4)],
        "clock edges reached the macros in the idle stretch",
        "design.json"),
    "read-held-off": (
        "the crossing FIFO's read gates are held disabled",
        "ufp_fifo_ram.sv",
        [("    .enable      (read_enable),\n", "    .enable      (1'b0),\n", 4)],
        "access with no edge at the clock pin",
        "design.json"),
    "replay-held-on": (
        "the gates of the replay macros for beat 1 are held enabled",
        "ufp_replay_ram.sv",
        [("    .enable      (beat_enable[1]),\n", "    .enable      (1'b1),\n", 2)],
        "clock edge with the enable pin low",
        "design.json"),
    "header-held-off": (
        "the header macros' gates are held disabled",
        "ufp_header_ram.sv",
        [("    .enable      (enable),\n", "    .enable      (1'b0),\n", 2)],
        "access with no edge at the clock pin",
        "design.json"),
    "header-scan-off": (
        "the header macros' gates take no test enable",
        "ufp_header_ram.sv",
        [("    .test_enable (test_enable),\n", "    .test_enable (1'b0),\n", 2)],
        "scan_en high and no edge at the clock pin",
        "design.json"),
    "replay-never-idle": (
        "the replay region is never idle, so its clock never stops (hold_new taken as 1)",
        "ufp.sv",
        [("unacked_zero & ~hold_new & ~twin_valid;", "unacked_zero & ~1'b1 & ~twin_valid;", 1)],
        "the replay region's clock ran",
        "design.json"),
    "r2-replay-gate-beat1": (
        "one replay gate of the two-macro wrapper takes beat_enable[1] in place of the access enable",
        "ufp_replay_ram_r2.sv",
        [("  ufp_clock_gate u_gate_rpl1 (\n    .clk         (clk),\n    .enable      (access),\n",
          "  ufp_clock_gate u_gate_rpl1 (\n    .clk         (clk),\n    .enable      (beat_enable[1]),\n", 1)],
        "access with no edge at the clock pin",
        "design_r2.json"),
    "r2-beat0-write-clocked": (
        "the two-macro wrapper clocks and enables both macros on a beat 0 write too",
        "ufp_replay_ram_r2.sv",
        [("  assign access = write ? beat_enable[1] : |beat_enable;\n", "  assign access = |beat_enable;\n", 1)],
        "clock edge with the enable pin low",
        "design_r2.json"),
}


def faulty_rtl(name, folder):
    source, edits, design_file = FAULTS[name][1], FAULTS[name][2], FAULTS[name][4]
    design = json.loads((ROOT / design_file).read_text())
    (folder / "source").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "source" / pathlib.Path(path).name
        text = (ROOT / path).read_text()
        if copy.name == source:
            for old, new, times in edits:
                if text.count(old) != times:
                    sys.exit(f"sram_gate_faults: {name}: '{old.strip()}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    return files


def main():
    parser = argparse.ArgumentParser(description="SRAM gate testbench runs on copies of the RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, expected, design_file = FAULTS[name]
        folder = arguments.build / "sram_gate_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        files = faulty_rtl(name, folder)
        settings = [f"BUILD={arguments.build}", f"DESIGN={design_file}", f"SRAM_GATE_DIR={folder / 'run'}",
                    "SRAM_GATE_RTL=" + " ".join(files)]
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", "sram-gate-sim", *settings],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        log = folder / "run" / "run.log"
        lines = [line for line in (log.read_text().splitlines() if log.is_file() else [])
                 if line.startswith("SRAM GATE FAIL") and expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: sram-gate-sim failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: sram-gate-sim gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
