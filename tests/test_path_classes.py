import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "path_classes"


def run(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "path_classes.py"), *map(str, arguments)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def rows(text, title):
    """Rows of the list-table under a section title, keyed by their first two cells."""
    section = text.split(f"\n{title}\n", 1)[1].split("\n\n", 3)[2]
    table = []
    for line in section.splitlines():
        if line.startswith("   * - "):
            table.append([line[7:]])
        elif line.startswith("     -"):
            table[-1].append(line[7:])
    return {tuple(row[:2]): row[2:] for row in table[1:]}


def assert_fails(result, message):
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stderr, result.stderr


def test_classes_by_unit():
    result = run(CASES / "good.txt")
    assert result.returncode == 0, result.stderr
    setup = rows(result.stdout, "Classes, setup at SS")

    # clocks, endpoints, failing, under the margin, worst, cells, thresholds, repair cells, note
    assert setup[("u_tracker", "u_transmit")] == ["core_clk", "2", "1", "2", "-12.5", "4 (3)", "2/3/1", "1", ""]
    assert setup[("u_response_queue", "u_response_queue")][:5] == ["core_clk", "1", "0", "0", "45.9"]
    assert setup[("u_response_queue.u_header_ram SRAM", "u_response_queue")][-1] == "SRAM view typical only, estimate"
    assert setup[("phy_* ports", "u_transmit")][4] == "51.0"
    assert setup[("resets", "u_core_reset_sync")][0] == "core_clk"
    assert setup[("u_error_fifo", "u_error_fifo")][0] == "mem_clk>core_clk"
    assert setup[("ufp", "u_gate_control")][1] == "1"

    # the worst class comes first
    section = result.stdout.split("\nClasses, setup at SS\n", 1)[1]
    assert section.index("u_tracker") < section.index("u_response_queue")

    both = rows(result.stdout, "Classes at both corners")
    # cells, thresholds, then worst and failing of setup SS, hold FF, setup FF and hold SS, note
    assert both[("u_tracker", "u_transmit")] == ["4 (3)", "2/3/1", "-12.5", "1", "", "", "", "", "", "", ""]
    assert both[("phy_* ports", "u_transmit")][2:6] == ["51.0", "0", "", ""]
    assert both[("phy_* ports", "u_transmit")][6:8] == ["235.7", "0"]
    assert both[("u_ingress_mem", "u_fifo_ram SRAM")][:6] == ["", "", "", "", "-3.0", "1"]

    hold = rows(result.stdout, "Classes, hold at FF")
    assert hold[("u_ingress_mem", "u_fifo_ram SRAM")][:5] == ["mem_clk", "1", "1", "1", "-3.0"]
    assert hold[("u_tag_store", "u_tag_store")][3] == "0"


def test_totals_by_clock_group():
    result = run(CASES / "good.txt")
    assert result.returncode == 0, result.stderr
    totals = {}
    section = result.stdout.split("\nTotals by clock group\n", 1)[1].split("\n\n", 3)[2]
    table = []
    for line in section.splitlines():
        if line.startswith("   * - "):
            table.append([line[7:]])
        elif line.startswith("     -"):
            table[-1].append(line[7:])
    for row in table[1:]:
        totals[tuple(row[:3])] = row[3:]
    assert totals[("setup", "SS", "core_clk")] == ["6", "1", "-12.5", "-12.5"]
    assert totals[("setup", "SS", "max delay mem_clk to core_clk")] == ["1", "0", "177.3", "0.0"]
    assert totals[("setup", "SS", "max delay port to core_clk")] == ["1", "0", "731.4", "0.0"]
    assert totals[("setup", "SS", "asynchronous")][0] == "1"
    assert totals[("hold", "FF", "mem_clk")] == ["2", "1", "-3.0", "-3.0"]


def test_base_beside():
    result = run(CASES / "good.txt", "--base", CASES / "good.txt", "--rows", "2")
    assert result.returncode == 0, result.stderr
    setup = rows(result.stdout, "Classes, setup at SS")
    assert list(setup) == [("u_tracker", "u_transmit"), ("u_response_queue", "u_response_queue")]
    assert setup[("u_tracker", "u_transmit")][4:6] == ["-12.5", "-12.5"]
    assert "more classes, each with a worst slack above 45.9 ps" in result.stdout


def test_unparsed_line_fails():
    assert_fails(run(CASES / "bad_line.txt"), "bad_line.txt:9: unreadable line: Warning: 3 paths were not reported")


def test_bad_number_fails():
    assert_fails(run(CASES / "bad_number.txt"), "bad_number.txt:8: twenty is not a number")


def test_report_cut_short_fails():
    assert_fails(run(CASES / "short.txt"), "no total of hold at SS, so the report is cut short")


def test_count_against_total_fails(tmp_path):
    text = (CASES / "good.txt").read_text().replace("total setup SS 9", "total setup SS 10")
    report = tmp_path / "paths.txt"
    report.write_text(text)
    assert_fails(run(report), "9 paths of setup at SS, the total says 10")
