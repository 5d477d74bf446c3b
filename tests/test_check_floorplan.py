import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"


def run(def_file, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file), *options],
                          capture_output=True, text=True, cwd=ROOT)


def test_bad_floorplan_fails():
    result = run(ROOT / "tests" / "cases" / "floorplan_bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
    for name in ("macro count", "macro orientation R0 or MY", "macro keep-outs", "pin sides by prefix",
                 "signal pins and wires within M1 to M7", "no plain flops left", "scan flops present",
                 "scan chains stitched"):
        assert any(line.startswith(f"MISS {name}") for line in misses), name
    assert "u_near by u_replay_ram.u_rpl0" in result.stdout
    assert "rsp_valid on E" in result.stdout


def test_missing_settings_fail():
    result = run(ROOT / "tests" / "cases" / "floorplan_bad.def", "--settings", str(ROOT / "tests" / "cases" / "none.tcl"))
    assert result.returncode != 0


def test_macro_edges_and_spare_flops():
    result = run(ROOT / "tests" / "cases" / "floorplan_edges.def")
    assert result.returncode == 1, result.stdout + result.stderr
    edges = next(line for line in result.stdout.splitlines() if line.startswith("MISS macros flush"))
    assert "u_fifo1 5.024 um from N" in edges
    assert "u_rpl1 not flush with S" in edges
    assert "u_fifo0" not in edges and "u_rpl0" not in edges and "u_hdr_lo" not in edges
    assert "MISS no plain flops left: u_plain\n" in result.stdout
    assert "1 spare flops (spare_*) left out" in result.stdout


def test_chain_through_a_clock_inverter(tmp_path):
    # a chain may pass from QN to SI through any inverter, the clock cells' CKINVDC among them
    result = run(ROOT / "tests" / "cases" / "floorplan_chain.def")
    assert "scan chains stitched: 1 chains of 16, 0 flops off them" in result.stdout
    text = (ROOT / "tests" / "cases" / "floorplan_chain.def").read_text()
    (tmp_path / "nand.def").write_text(text.replace("CKINVDCx16_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"))
    result = run(tmp_path / "nand.def")
    assert "scan_in[0] branches or stops after 1 flops" in result.stdout
