import argparse
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of a replay wrapper each, made the given number of times, and a part of the
# failure line that the unit bench must print.
FAULTS = {
    "r2-held-on-beat1": (
        "the two-macro wrapper holds beat 1 in place of beat 0",
        "rtl/ufp_replay_ram_r2.sv",
        [("    if (write & beat_enable[0]) begin\n", "    if (write & beat_enable[1]) begin\n", 1)],
        "beat 0 read at address"),
    "r2-halves-swapped": (
        "the two-macro wrapper gives beat 1 with its halves swapped",
        "rtl/ufp_replay_ram_r2.sv",
        [("  assign read_beat1 = {ram_read[1][2*HALF_BITS-1:HALF_BITS], ram_read[0][2*HALF_BITS-1:HALF_BITS]};\n",
          "  assign read_beat1 = {ram_read[0][2*HALF_BITS-1:HALF_BITS], ram_read[1][2*HALF_BITS-1:HALF_BITS]};\n", 1)],
        "beat 1 read at address"),
    "r2-write-on-beat0": (
        "the two-macro wrapper writes the macros with beat 0 and its held beat, not with beat 1",
        "rtl/ufp_replay_ram_r2.sv",
        [("  assign access = write ? beat_enable[1] : |beat_enable;\n",
          "  assign access = write ? beat_enable[0] : |beat_enable;\n", 1)],
        "read at address"),
    "base-beat1-gate-on-beat0": (
        "the four-macro wrapper's beat 1 gate of bits 127:0 takes beat 0's enable",
        "rtl/ufp_replay_ram.sv",
        [("  ufp_clock_gate u_gate_rpl1 (\n    .clk         (clk),\n    .enable      (beat_enable[1]),\n",
          "  ufp_clock_gate u_gate_rpl1 (\n    .clk         (clk),\n    .enable      (beat_enable[0]),\n", 1)],
        "beat 1 read at address"),
}


def faulty_wrapper(name, folder):
    _, source, edits, _ = FAULTS[name]
    text = (ROOT / source).read_text()
    for old, new, times in edits:
        if text.count(old) != times:
            sys.exit(f"replay_ram_faults: {name}: '{old.strip()}' found {text.count(old)} times in {source}")
        text = text.replace(old, new)
    copy = folder / "source" / pathlib.Path(source).name
    copy.parent.mkdir(parents=True)
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description="replay wrapper unit bench on copies of a wrapper with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/ufp"))
    parser.add_argument("--make", default="make", help="make command, with its options")
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, expected = FAULTS[name]
        folder = arguments.build / "replay_ram_faults" / name
        subprocess.run(["rm", "-rf", str(folder)], check=True)
        copy = faulty_wrapper(name, folder)
        settings = [f"BUILD={arguments.build}", f"REPLAY_RAM_DIR={folder / 'run'}", f"REPLAY_RAM_WRAPPERS={copy}",
                    "REPLAY_RAM_SEEDS=1"]
        result = subprocess.run([*shlex.split(arguments.make), "--no-print-directory", "replay-ram-sim", *settings],
                                cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(result.stdout + result.stderr)
        log = folder / "run" / copy.stem / "seed1.log"
        lines = [line for line in (log.read_text().splitlines() if log.is_file() else [])
                 if line.startswith("REPLAY RAM FAIL") and expected in line]
        if result.returncode != 0 and lines:
            print(f"ok   {name}: replay-ram-sim failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: replay-ram-sim gave no failure with '{expected}' ({text}), see {folder / 'make.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
