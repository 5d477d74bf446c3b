import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments, env=None):
    command = [str(ROOT / "scripts" / script), *map(str, arguments)]
    if script.endswith(".py"):
        command.insert(0, sys.executable)
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=env)


def misses(result):
    return [line for line in result.stdout.splitlines() if line.startswith("MISS")]


def assert_missed(result, *names):
    assert result.returncode == 1, result.stdout + result.stderr
    for name in names:
        assert any(line.startswith(f"MISS {name}") for line in misses(result)), name


def assert_unreadable(result):
    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stdout.startswith("FAIL")


# vt

def test_vt_bad_netlist_fails():
    result = run("check_vt.py", CASES / "vt_bad.v")
    assert_missed(result, "SLVT share 60.0%")


def test_vt_passes_with_fewer_slvt_cells(tmp_path):
    text = (CASES / "vt_bad.v").read_text().replace("BUFx2_ASAP7_75t_SL", "BUFx2_ASAP7_75t_R")
    text = text.replace("NAND2xp5_ASAP7_75t_SL", "NAND2xp5_ASAP7_75t_L")
    (tmp_path / "vt.v").write_text(text)
    result = run("check_vt.py", tmp_path / "vt.v")
    assert result.returncode == 0, result.stdout
    assert "ok   SLVT share 20.0%" in result.stdout


def test_vt_unknown_cell_fails(tmp_path):
    text = (CASES / "vt_bad.v").read_text().replace("INVx1_ASAP7_75t_SL", "INVX1")
    (tmp_path / "vt.v").write_text(text)
    assert_unreadable(run("check_vt.py", tmp_path / "vt.v"))


def test_vt_unparsed_netlist_fails(tmp_path):
    text = (CASES / "vt_bad.v").read_text().replace("  wire [3:0] n;", "  wire [3:0] n;\n  always @(a) y = b;")
    (tmp_path / "vt.v").write_text(text)
    assert_unreadable(run("check_vt.py", tmp_path / "vt.v"))


def test_vt_missing_file_fails():
    assert_unreadable(run("check_vt.py", CASES / "none.def"))


# size

def test_size_bad_layout_fails():
    result = run("check_size.py", CASES / "size_bad.def", "--start", CASES / "size_bad.def")
    assert_missed(result, "unplaced instances 1", "core width/height 2.0000")
    assert "fill cells left out 1" in result.stdout
    assert "placed instances 3 (estimate about 39000)" in result.stdout


def test_size_overfull_outline_fails(tmp_path):
    # one row of four sites holds more cell area than 56.5% of it
    lines = [line for line in (CASES / "size_bad.def").read_text().splitlines()
             if not line.startswith("ROW ")]
    at = lines.index("COMPONENTS 5 ;")
    lines.insert(at, "ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4 BY 1 STEP 54 0 ;")
    (tmp_path / "full.def").write_text("\n".join(lines) + "\n")
    result = run("check_size.py", tmp_path / "full.def", "--start", tmp_path / "full.def")
    assert_missed(result, "utilization before repair")


def test_size_sparse_outline_fails(tmp_path):
    # one row of 400 sites holds a few cells, far under the 65% floor
    lines = [line for line in (CASES / "size_bad.def").read_text().splitlines()
             if not line.startswith("ROW ")]
    at = lines.index("COMPONENTS 5 ;")
    lines.insert(at, "ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 400 BY 1 STEP 54 0 ;")
    (tmp_path / "sparse.def").write_text("\n".join(lines) + "\n")
    result = run("check_size.py", tmp_path / "sparse.def", "--start", tmp_path / "sparse.def")
    assert_missed(result, "utilization before repair")
    assert "growth since the outline" in result.stdout


def test_size_cut_short_layout_fails(tmp_path):
    text = (CASES / "size_bad.def").read_text()
    (tmp_path / "cut.def").write_text(text[:text.index("END COMPONENTS")])
    result = run("check_size.py", CASES / "size_bad.def", "--start", tmp_path / "cut.def")
    assert_unreadable(result)


def test_size_wrong_component_count_fails(tmp_path):
    text = (CASES / "size_bad.def").read_text().replace("COMPONENTS 5 ;", "COMPONENTS 6 ;")
    (tmp_path / "count.def").write_text(text)
    assert_unreadable(run("check_size.py", tmp_path / "count.def", "--start", CASES / "size_bad.def"))


def test_size_needs_the_settings():
    result = run("check_size.py", CASES / "size_bad.def", "--start", CASES / "size_bad.def",
                 "--settings", CASES / "none.tcl")
    assert_unreadable(result)


# gating

def test_gating_bad_netlist_fails():
    result = run("check_gating.py", CASES / "gating_bad.v")
    assert_missed(result, "gate u_gate_response on core_clk 0 found", "core_clk loads that are not clock pins 1",
                  "flops behind a regional gate 50.0% of 8")
    assert "flops behind u_gate_assembly 2, and 0 macro clock pins" in result.stdout
    assert "ungated flops 4" in result.stdout


def test_gating_passes_with_every_gate(tmp_path):
    text = (CASES / "gating_bad.v").read_text()
    text = text.replace("  NAND2xp5_ASAP7_75t_R u_stray (.A(trunk), .B(d), .Y(n[4]));\n", "")
    text = text.replace("  wire clk_assembly;\n", "  wire clk_assembly;\n  wire clk_response;\n")
    flops = "".join(f"  DFFHQNx1_ASAP7_75t_R \\u_response_queue.count[{bit}]$_DFF_P_  (.CLK(clk_response), .D(d));\n"
                    for bit in range(19))
    gate = ("  ICGx1_ASAP7_75t_R \\u_gate_response.u_icg  (.CLK(trunk), .ENA(enable[3]), .SE(scan_en), "
            ".GCLK(clk_response));\n")
    text = text.replace("endmodule", gate + flops + "endmodule")
    (tmp_path / "gating.v").write_text(text)
    result = run("check_gating.py", tmp_path / "gating.v")
    assert result.returncode == 0, result.stdout
    assert "ok   flops behind a regional gate 85.2% of 27" in result.stdout


def test_gating_without_clock_port_fails(tmp_path):
    text = (CASES / "gating_bad.v").read_text().replace("  input core_clk;\n", "  wire core_clk;\n")
    (tmp_path / "gating.v").write_text(text)
    assert_unreadable(run("check_gating.py", tmp_path / "gating.v"))


# power

def test_power_bad_runs_fail():
    result = run("check_power_ratio.py", CASES / "power_bad_idle.txt", CASES / "power_bad_workload.txt")
    assert_missed(result, "workload pins with activity 78.4%", "idle power of the whole block 11.90 mW",
                  "idle to full standard-cell power 25.0%")


def test_power_passes_below_the_limit(tmp_path):
    idle = (CASES / "power_bad_idle.txt").read_text()
    idle = idle.replace("sequential 1.60e-03", "sequential 1.00e-03").replace("macro 9.90e-03", "macro 4.00e-03")
    idle = idle.replace("total 1.19e-02", "total 5.40e-03")
    workload = (CASES / "power_bad_workload.txt").read_text()
    workload = workload.replace("pins_annotated 100000", "pins_annotated 127499")
    workload = workload.replace("pins_unannotated 27499", "pins_unannotated 0")
    (tmp_path / "idle.txt").write_text(idle)
    (tmp_path / "workload.txt").write_text(workload)
    result = run("check_power_ratio.py", tmp_path / "idle.txt", tmp_path / "workload.txt")
    assert result.returncode == 0, result.stdout
    assert "ok   idle to full standard-cell power 17.5%" in result.stdout
    assert "ok   idle power of the whole block 5.40 mW" in result.stdout


def test_idle_limit_follows_the_grade(tmp_path):
    idle = (CASES / "power_bad_idle.txt").read_text()
    idle = idle.replace("sequential 1.60e-03", "sequential 1.00e-03").replace("macro 9.90e-03", "macro 4.60e-03")
    idle = idle.replace("total 1.19e-02", "total 6.00e-03")
    workload = (CASES / "power_bad_workload.txt").read_text()
    workload = workload.replace("pins_annotated 100000", "pins_annotated 127499")
    workload = workload.replace("pins_unannotated 27499", "pins_unannotated 0")
    (tmp_path / "idle.txt").write_text(idle)
    (tmp_path / "workload.txt").write_text(workload)
    assert_missed(run("check_power_ratio.py", tmp_path / "idle.txt", tmp_path / "workload.txt"),
                  "idle power of the whole block 6.00 mW")
    result = run("check_power_ratio.py", tmp_path / "idle.txt", tmp_path / "workload.txt", "--grade", "ufp_7200")
    assert result.returncode == 0, result.stdout
    assert "ok   idle power of the whole block 6.00 mW" in result.stdout


def test_power_totals_that_do_not_add_up_fail(tmp_path):
    idle = (CASES / "power_bad_idle.txt").read_text().replace("total 1.19e-02", "total 2.19e-02")
    (tmp_path / "idle.txt").write_text(idle)
    assert_unreadable(run("check_power_ratio.py", tmp_path / "idle.txt", CASES / "power_bad_workload.txt"))


def test_power_missing_group_fails(tmp_path):
    idle = (CASES / "power_bad_idle.txt").read_text().replace("clock 1.00e-04\n", "")
    (tmp_path / "idle.txt").write_text(idle)
    assert_unreadable(run("check_power_ratio.py", tmp_path / "idle.txt", CASES / "power_bad_workload.txt"))


def test_power_on_another_layout_fails():
    result = run("check_power_ratio.py", CASES / "power_bad_idle.txt", CASES / "power_bad_workload.txt",
                 "--layout", CASES / "size_bad.def")
    assert_unreadable(result)


# clock

def test_clock_bad_report_fails():
    result = run("check_clock.py", CASES / "clock_bad.rpt")
    assert_missed(result, "core_clk skew 95.5 ps", "ring_clk insertion 362.4 ps",
                  "core_clk insertion 366.7 ps at u_fifo_ram.u_fifo3/rclk",
                  "trunk arrival at u_gate_assembly.u_icg 112.0 ps", "trunk arrival spread 48.1 ps",
                  "gate beside u_fifo_ram.u_fifo0/rclk no gate of its own",
                  "gate beside u_response_queue.u_header_ram.u_hdr_lo/clk u_response_queue.u_header_ram.u_gate_lo.u_icg at 14.2 um")
    assert len(misses(result)) == 7


def passing_clock_report():
    text = (CASES / "clock_bad.rpt").read_text()
    text = text.replace("261.2     95.5", "261.2     75.5").replace("362.4", "332.4")
    text = text.replace("105.1:119.0", "121.1:140.9").replace("150.1:170.3", "122.6:142.7")
    fifo0 = "%-48s %-10s %6.1f:%6.1f %-50s %13s %6s %7s %7s %9s %9s\n" % (
        "u_fifo_ram.u_fifo0/rclk", "core_clk", 312.3, 366.5, "u_fifo_ram.u_gate_read0.u_icg", "260.3:308.5", "55.0", "3.1",
        "24.6", "212.4", "301.7")
    text = "".join(fifo0 if line.startswith("u_fifo_ram.u_fifo0/rclk") else line for line in text.splitlines(keepends=True))
    text = text.replace("   14.2 ", "    4.2 ")
    for late, early in (("366.5", "312.3"), ("363.7", "309.8"), ("366.7", "312.4"), ("362.8", "311.9")):
        text = text.replace(f"{early}: {late}", f"{float(early) - 20:.1f}: {float(late) - 30:.1f}")
    return text.replace("328.3      366.7      366.7      261.2     75.5    105.5",
                        "328.3      338.7      338.7      261.2     75.5     77.5")


def test_clock_passes_within_limits(tmp_path):
    (tmp_path / "clock.rpt").write_text(passing_clock_report())
    result = run("check_clock.py", tmp_path / "clock.rpt")
    assert result.returncode == 0, result.stdout
    assert "ok   trunk arrival spread 4.2 ps" in result.stdout
    assert "ok   core_clk insertion 338.7 ps at u_fifo_ram.u_fifo1/rclk" in result.stdout


# Release 1.6's base grade: every register within 350 ps, the header macros' clock pins 7.5 ps past it.
def test_clock_late_sram_pin_fails():
    result = run("check_clock.py", CASES / "clock_sram_late.rpt")
    assert_missed(result, "core_clk insertion 357.5 ps at u_response_queue.u_header_ram.u_hdr_lo/clk")
    assert len(misses(result)) == 1


def test_clock_sram_pin_left_out_of_the_insertion_fails(tmp_path):
    text = (CASES / "clock_sram_late.rpt").read_text()
    text = text.replace("346.6      357.5      357.5", "346.6      346.6      346.6")
    (tmp_path / "clock.rpt").write_text(text)
    assert_unreadable(run("check_clock.py", tmp_path / "clock.rpt"))
    text = (CASES / "clock_sram_late.rpt").read_text().replace("346.6      357.5      357.5", "346.6      357.5      346.6")
    (tmp_path / "clock.rpt").write_text(text)
    assert_unreadable(run("check_clock.py", tmp_path / "clock.rpt"))


def test_clock_pin_count_follows_the_configuration(tmp_path):
    (tmp_path / "clock.rpt").write_text(passing_clock_report())
    assert_missed(run("check_clock.py", tmp_path / "clock.rpt", "--grade", "ufp_r2"), "SRAM clock pins 14")
    result = run("check_clock.py", tmp_path / "clock.rpt", "--grade", "ufp_7200")
    assert result.returncode == 0, result.stdout


def test_clock_missing_gate_fails(tmp_path):
    lines = (CASES / "clock_bad.rpt").read_text().splitlines(keepends=True)
    text = "".join(line for line in lines if not line.startswith("response   u_gate_response"))
    (tmp_path / "clock.rpt").write_text(text)
    assert_unreadable(run("check_clock.py", tmp_path / "clock.rpt"))


def test_clock_missing_domain_fails(tmp_path):
    lines = (CASES / "clock_bad.rpt").read_text().splitlines(keepends=True)
    text = "".join(line for line in lines if not line.startswith("mem_clk       753"))
    (tmp_path / "clock.rpt").write_text(text)
    assert_unreadable(run("check_clock.py", tmp_path / "clock.rpt"))


def test_clock_unparsed_line_fails(tmp_path):
    text = (CASES / "clock_bad.rpt").read_text().replace("core_clk     5038      328.3", "core_clk     5038      n/a")
    (tmp_path / "clock.rpt").write_text(text)
    assert_unreadable(run("check_clock.py", tmp_path / "clock.rpt"))


# leakage

def test_leakage_over_the_limit_fails():
    result = run("check_leakage.py", CASES / "leakage_bad_SS.txt")
    assert_missed(result, "standard-cell leakage at SS 94.97 uW")


def test_leakage_passes_below_the_limit(tmp_path):
    text = (CASES / "leakage_bad_SS.txt").read_text()
    text = text.replace("leakage_L 4.545064e-05", "leakage_L 1.545064e-05").replace("leakage_total 9.497108e-05",
                                                                                  "leakage_total 6.497108e-05")
    (tmp_path / "leakage.txt").write_text(text)
    result = run("check_leakage.py", tmp_path / "leakage.txt")
    assert result.returncode == 0, result.stdout
    assert "ok   standard-cell leakage at SS 64.97 uW" in result.stdout


def test_leakage_limit_follows_the_grade(tmp_path):
    text = (CASES / "leakage_bad_SS.txt").read_text()
    text = text.replace("leakage_L 4.545064e-05", "leakage_L 3.045064e-05").replace("leakage_total 9.497108e-05",
                                                                                  "leakage_total 7.997108e-05")
    (tmp_path / "leakage.txt").write_text(text)
    assert_missed(run("check_leakage.py", tmp_path / "leakage.txt"), "standard-cell leakage at SS 79.97 uW")
    result = run("check_leakage.py", tmp_path / "leakage.txt", "--grade", "ufp_7200")
    assert result.returncode == 0, result.stdout
    assert "ok   standard-cell leakage at SS 79.97 uW" in result.stdout
    assert_missed(run("check_leakage.py", CASES / "leakage_bad_SS.txt", "--grade", "ufp_7200"),
                  "standard-cell leakage at SS 94.97 uW")


def test_leakage_that_does_not_add_up_fails(tmp_path):
    text = (CASES / "leakage_bad_SS.txt").read_text().replace("leakage_total 9.497108e-05", "leakage_total 6.497108e-05")
    (tmp_path / "leakage.txt").write_text(text)
    assert_unreadable(run("check_leakage.py", tmp_path / "leakage.txt"))


def test_leakage_at_another_corner_fails(tmp_path):
    text = (CASES / "leakage_bad_SS.txt").read_text().replace("corner SS", "corner TT")
    (tmp_path / "leakage.txt").write_text(text)
    assert_unreadable(run("check_leakage.py", tmp_path / "leakage.txt"))


def test_leakage_unparsed_line_fails(tmp_path):
    text = (CASES / "leakage_bad_SS.txt").read_text() + "leakage_HVT 1e-06\n"
    (tmp_path / "leakage.txt").write_text(text)
    assert_unreadable(run("check_leakage.py", tmp_path / "leakage.txt"))


# all of them

def test_targets_fail_without_inputs(tmp_path):
    env = dict(os.environ, BUILD=str(tmp_path / "none"))
    result = run("check_targets.sh", env=env)
    assert result.returncode == 1, result.stdout
    assert "target checks: 7 of 7 failed" in result.stdout


def test_targets_fail_on_bad_inputs(tmp_path):
    env = dict(os.environ, LAYOUT_DEF=str(CASES / "size_bad.def"), START_DEF=str(CASES / "size_bad.def"),
               IDLE_POWER=str(CASES / "power_bad_idle.txt"), WORKLOAD_POWER=str(CASES / "power_bad_workload.txt"),
               CLOCK_REPORT=str(CASES / "clock_bad.rpt"), LEAKAGE_REPORT=str(CASES / "leakage_bad_SS.txt"))
    result = run("check_targets.sh", env=env)
    assert result.returncode == 1, result.stdout
    assert "target checks: 7 of 7 failed" in result.stdout
