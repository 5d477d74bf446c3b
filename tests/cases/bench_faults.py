import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# One edit of a copy of the RTL each, the run that must fail and a part of its failure line.
# The copies are built without the RTL's assertions, as the mutant check runs them, so that
# the testbench and not an assertion has to find the fault.
FAULTS = {
    "close-head": (
        "the tracker judges the frame at the close head, whose closing flit is already issued",
        "ufp_tracker.sv",
        [("members = span(issue_onehot, issue_length);", "members = span(close_onehot, head_length);")],
        "poison", "expected bad"),
    "close-name": (
        "a closing flit names the frame at the close head",
        "ufp_tracker.sv",
        [("assign close_seq = queue_seq[issue_head];", "assign close_seq = queue_seq[queue_head];")],
        "workload", "expected the oldest open frame"),
    "window-short": (
        "a frame may close seven cycles before its windows end",
        "ufp_tracker.sv",
        [("(entry_timer[i] > TIMER_BITS'(1))", "(entry_timer[i] > TIMER_BITS'(8))")],
        "poison", "error one cycle after the window"),
    "close-late": (
        "a control flit that opens a run never closes a frame",
        "ufp_assembler.sv",
        [("issue_token.closes = close_ready;", "issue_token.closes = close_ready & (run_ready == 4'd0);"),
         ("assign close_issue = advance & start_control & close_ready;",
          "assign close_issue = advance & start_control & close_ready & (run_ready == 4'd0);")],
        "workload", "without closing frame"),
    "frames-unbounded": (
        "runs open with eight frames open",
        "ufp_tracker.sv",
        [("end else if (mem_reset_core || queue_count == (QUEUE_BITS + 1)'(QUEUE_DEPTH)) begin",
          "end else if (mem_reset_core) begin")],
        "ring", "opens a frame with 8 open"),
    "run-short": (
        "runs hold at most one flit whatever the limit",
        "ufp_tracker.sv",
        [("run_ready_reg <= run_visible;", "run_ready_reg <= (run_visible > 4'd1) ? 4'd1 : run_visible;")],
        "ring", "largest run 1 after a stop"),
    "idle-control": (
        "control flits are sent with nothing to carry, open or close",
        "ufp_assembler.sv",
        [("| (run_ready != 4'd0) | close_ready;", "| (run_ready != 4'd0) | close_ready | 1'b1;")],
        "headers", "carries nothing"),
    "entry-window": (
        "one tracker entry loads its window without bit 0",
        "ufp_tracker.sv",
        [("entry_timer[i] <= window_load;", "entry_timer[i] <= (i == 17) ? (window_load & 6'h3E) : window_load;")],
        "isolated", "cycles after it was taken, the first"),
    "held-reset": (
        "the ring reset clears the held configuration, which the core then captures",
        "ufp_ring_node.sv",
        [("    if (send && !reset) begin\n",
          "    if (reset) begin\n"
          "      cfg_held_window <= WINDOW_DEFAULT;\n"
          "      cfg_held_frame_policy <= FRAME_POLICY_DEFAULT;\n"
          "    end else if (send) begin\n")],
        "reset_ring", "neither the old set"),
    "next-flit-replay": (
        "a replay request that names the next flit to be sent is taken",
        "ufp_replay.sv",
        [("(POINTER_BITS'(offset) < unacked)", "(POINTER_BITS'(offset) <= unacked)")],
        "replay", "replay start flit with no replay asked"),
    # the window's reset value of 42 in the ring node and the core's copy, and the 28-cycle verdict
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


def build(name, folder, threads):
    source, edits = FAULTS[name][1], FAULTS[name][2]
    design = json.loads((ROOT / "design.json").read_text())
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    files = []
    for path in design["files"]:
        copy = folder / "rtl" / pathlib.Path(path).name
        text = (ROOT / path).read_text()
        if copy.name == source:
            for old, new in edits:
                if text.count(old) != 1:
                    sys.exit(f"bench_faults: {name}: '{old.strip()}' found {text.count(old)} times in {source}")
                text = text.replace(old, new)
        copy.write_text(text)
        files.append(str(copy))
    models = sorted(str(path) for path in (ROOT / "sim").glob("*/*.sv"))
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--no-assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(threads), "--top-module", design["bench"]["top"], "-Mdir", str(folder / "obj"),
               *files, *models, *bench]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"bench_faults: {name}: build failed, see {folder / 'build.log'}")
    return design


def main():
    parser = argparse.ArgumentParser(description="testbench runs on copies of the RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "ufp" / "bench_faults")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    status = 0
    for name in arguments.faults:
        text, _, _, run, expected = FAULTS[name]
        folder = arguments.build / name
        design = build(name, folder, arguments.threads)
        period = design["clocks"][0]["period_ns"]
        binary = folder / "obj" / ("V" + design["bench"]["top"])
        result = subprocess.run([str(binary), f"+test={run}", f"+period_ns={period}"], cwd=ROOT,
                                capture_output=True, text=True)
        (folder / "run.log").write_text(result.stdout + result.stderr)
        lines = [line for line in result.stdout.splitlines() if line.startswith("BENCH FAIL") and expected in line]
        if lines:
            print(f"ok   {name}: {run} failed ({text})")
            print(f"     {lines[0]}")
        else:
            print(f"FAIL {name}: {run} gave no failure with '{expected}' ({text}), see {folder / 'run.log'}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
