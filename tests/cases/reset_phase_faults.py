import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bench_faults  # noqa: E402

# Faults for the memory reset phase sweep of the reset_mem run, in the form of bench_faults.py, which
# builds and runs them.
FAULTS = {
    "ready-early": (
        "core_ready rises twelve cycles after a memory reset, whether or not the tracker still holds flits",
        "ufp_ingress_core.sv",
        [("end else if (!core_ready && tracker_empty) begin", "end else if (!core_ready) begin")],
        "reset_mem", "frames of the reset at phase"),
    "ready-pulse": (
        "rd_ready falls for a cycle after every cycle high",
        "ufp_ingress_mem.sv",
        [("rd_ready <= crossing_open & ~beats_full & ~flits_full;",
          "rd_ready <= crossing_open & ~beats_full & ~flits_full & ~rd_ready;")],
        "reset_mem", "not taken at the first two edges with rd_ready back"),
    "ready-slow": (
        "the memory side opens the crossing 61 mem_clk cycles later than it may",
        "ufp_ingress_mem.sv",
        [("logic [2:0]              clear_stage;", "logic [63:0]             clear_stage;"),
         ("clear_stage <= {clear_stage[1:0], reset | ~core_ready_sync};",
          "clear_stage <= {clear_stage[62:0], reset | ~core_ready_sync};"),
         ("(clear_stage == 3'b000)", "(clear_stage == '0)")],
        "reset_mem", "after a memory reset released at phase"),
}


def main():
    parser = argparse.ArgumentParser(description="reset_mem runs on copies of the RTL with one fault each")
    parser.add_argument("faults", nargs="*", default=list(FAULTS), help="faults to try (default: all)")
    parser.add_argument("--build", default=str(bench_faults.ROOT / "build" / "ufp" / "reset_phase_faults"))
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()
    bench_faults.FAULTS.update(FAULTS)
    sys.argv = [sys.argv[0], *arguments.faults, "--build", arguments.build, "--threads", arguments.threads]
    return bench_faults.main()


if __name__ == "__main__":
    sys.exit(main())
