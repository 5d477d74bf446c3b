import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_floorplan.py"
CASES = ROOT / "tests" / "cases"
DESIGNS = {"ufp": "design.json", "ufp_7200": "design_7200.json", "ufp_r2": "design_r2.json"}


def run(def_file, *options, config="ufp", plan=None):
    macros = json.loads((ROOT / DESIGNS[config]).read_text())["macros"]
    env = dict(os.environ, FLOW_CONFIG=config, FLOW_MACROS=" ".join(macros))
    env.pop("FLOW_MACRO_PLAN", None)
    if plan:
        env["FLOW_MACRO_PLAN"] = plan
    return subprocess.run([sys.executable, str(SCRIPT), str(def_file), *options],
                          capture_output=True, text=True, cwd=ROOT, env=env)


def misses(result):
    return [line for line in result.stdout.splitlines() if line.startswith("MISS")]


def test_bad_floorplan_fails():
    result = run(CASES / "floorplan_bad.def")
    assert result.returncode == 1, result.stdout + result.stderr
    for name in ("macro count", "macro orientation R0 or MY", "macro keep-outs", "pin sides by prefix",
                 "signal pins and wires within M1 to M7", "no plain flops left", "scan flops present",
                 "scan chains stitched"):
        assert any(line.startswith(f"MISS {name}") for line in misses(result)), name
    assert "u_near by u_replay_ram.u_rpl0" in result.stdout
    assert "rsp_valid on E" in result.stdout


def test_missing_settings_fail():
    result = run(CASES / "floorplan_bad.def", "--settings", str(CASES / "none.tcl"))
    assert result.returncode != 0


def test_configuration_must_be_given():
    env = {name: value for name, value in os.environ.items() if name not in ("FLOW_CONFIG", "FLOW_MACROS")}
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "floorplan_r2.def")],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    assert result.returncode != 0
    assert "FLOW_CONFIG is not set" in result.stderr


def test_macros_must_match_the_configuration():
    env = dict(os.environ, FLOW_CONFIG="ufp_r2", FLOW_MACROS="fakeram_256x128 fakeregfile_64x64 fakeram7_64x28")
    result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "floorplan_r2.def")],
                            capture_output=True, text=True, cwd=ROOT, env=env)
    assert result.returncode != 0
    assert "ufp_r2 places fakeram7_256x256" in result.stderr


def test_macro_edges_and_spare_flops():
    result = run(CASES / "floorplan_edges.def")
    assert result.returncode == 1, result.stdout + result.stderr
    edges = next(line for line in result.stdout.splitlines() if line.startswith("MISS macros flush"))
    assert "u_fifo1 5.024 um from N" in edges
    assert "u_rpl1 not flush with S" in edges
    assert "u_fifo0" not in edges and "u_rpl0" not in edges and "u_hdr_lo" not in edges
    assert "MISS no plain flops left: u_plain\n" in result.stdout
    assert "1 spare flops (spare_*) left out" in result.stdout


def test_chain_through_a_clock_inverter(tmp_path):
    # a chain may pass from QN to SI through any inverter, the clock cells' CKINVDC among them
    result = run(CASES / "floorplan_chain.def")
    assert "scan chains stitched: 1 chains of 16, 0 flops off them" in result.stdout
    text = (CASES / "floorplan_chain.def").read_text()
    (tmp_path / "nand.def").write_text(text.replace("CKINVDCx16_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"))
    result = run(tmp_path / "nand.def")
    assert "scan_in[0] branches or stops after 1 flops" in result.stdout


# derivative: two replay macros in the north-west and south-east corners, FIFO and header macros

MACRO_CHECKS = ("macro count", "macro orientation R0 or MY", "macros on the placement grid",
                "macros flush with their edge or 14 um clear", "macro keep-outs",
                "macro pin edges vertical, replay pin edges facing the core",
                "replay pin edges at least 3.45 um from the next macro",
                "frozen pins clear of the halos of the macros flush with their edge", "pin sides by prefix")


def test_derivative_macros_pass():
    result = run(CASES / "floorplan_r2.def", config="ufp_r2", plan="diagonal")
    assert "ufp_r2, replay plan diagonal" in result.stdout
    for name in MACRO_CHECKS:
        assert f"ok   {name}" in result.stdout, name
    assert "macro count: fakeram7_256x256 2, fakeram7_64x28 2, fakeregfile_64x64 4" in result.stdout
    assert "u_replay.u_ram.u_rpl0 E: 4.17 um to u_fifo_ram.u_fifo0" in result.stdout
    assert "pins behind u_replay.u_ram.u_rpl0 (W): ack_seq 1, rsp_header 1, rsp_valid 1" in result.stdout


def test_derivative_replay_over_the_phy_pins_fails():
    # u_rpl0 moved flush into the south-west corner, where its halo covers the first PHY pins
    result = run(CASES / "floorplan_r2_bad.def", config="ufp_r2", plan="diagonal")
    assert result.returncode == 1, result.stdout + result.stderr
    frozen = next(line for line in misses(result) if line.startswith("MISS frozen pins"))
    assert "2 S pins by u_replay.u_ram.u_rpl0 (phy_data[60], phy_data[68])" in frozen


def test_derivative_counts_and_pin_edges(tmp_path):
    text = (CASES / "floorplan_r2.def").read_text()
    place = "u_replay.u_ram.u_rpl1 fakeram7_256x256 + FIXED ( 131328 2160 ) N ;"
    assert place in text
    (tmp_path / "facing_out.def").write_text(text.replace(place, place.replace(") N ;", ") FN ;")))
    result = run(tmp_path / "facing_out.def", config="ufp_r2", plan="diagonal")
    assert "MISS macro pin edges vertical, replay pin edges facing the core: u_replay.u_ram.u_rpl1 faces the E core edge" \
        in result.stdout

    # the derivative's layout held to the base grade's macros
    result = run(CASES / "floorplan_r2.def", config="ufp")
    assert any(line.startswith("MISS macro count") for line in misses(result))


def test_derivative_plan_bounds_the_edges(tmp_path):
    # a replay macro flush with neither the north nor the south edge
    text = (CASES / "floorplan_r2.def").read_text()
    place = "u_replay.u_ram.u_rpl1 fakeram7_256x256 + FIXED ( 131328 2160 ) N ;"
    (tmp_path / "lifted.def").write_text(text.replace(place, place.replace("2160 ) N", "14160 ) N")))
    result = run(tmp_path / "lifted.def", config="ufp_r2", plan="diagonal")
    edges = next(line for line in misses(result) if line.startswith("MISS macros flush"))
    assert "u_replay.u_ram.u_rpl1 not flush with N or S" in edges
