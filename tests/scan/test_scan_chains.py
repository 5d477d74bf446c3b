import pathlib
import subprocess
import sys

HELPER = pathlib.Path(__file__).resolve().with_name("scan_chains.py")

HEADER = """module ufp (core_clk, mem_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input mem_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire gclk;
"""

# chain 0: scan_in[0] -> a -> buffer -> b -> scan_out[0], b behind a clock gate
# chain 1: scan_in[1] -> c -> inverter -> scan_out[1], on mem_clk
CELLS = """ BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(n1), .SE(se), .GCLK(gclk));
 SDFHx1_ASAP7_75t_R \\a$_DFF_P_  (.CLK(core_clk), .D(d1), .QN(qa), .SE(se), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L chain_buffer (.A(qa), .Y(qa_buffered));
 SDFHx1_ASAP7_75t_R \\b$_DFF_P_  (.CLK(gclk), .D(d2), .QN(qb), .SE(se), .SI(qa_buffered));
 SDFHx1_ASAP7_75t_SL \\c$_DFF_P_  (.CLK(mem_clk), .D(d3), .QN(qc), .SE(scan_en), .SI(scan_in[1]));
 INVx1_ASAP7_75t_R chain_inverter (.A(qc), .Y(qc_inverted));
 assign scan_out[0] = qb;
 assign scan_out[1] = qc_inverted;
endmodule
"""

FLOW_LOG = """scan chain  0: core_clk       2 flops
scan chain  1: mem_clk        1 flops
scan: 3 flops on 2 chains
"""


def run(tmp_path, cells=CELLS, flow_log=FLOW_LOG):
    (tmp_path / "net.v").write_text(HEADER + cells)
    (tmp_path / "place.log").write_text(flow_log)
    result = subprocess.run(
        [sys.executable, str(HELPER), str(tmp_path / "net.v"), "--flow-log", str(tmp_path / "place.log"),
         "--include", str(tmp_path / "chains.svh")],
        capture_output=True, text=True)
    return result, (tmp_path / "chains.svh").read_text() if (tmp_path / "chains.svh").exists() else ""


def test_good_chains_pass(tmp_path):
    result, include = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "CHAIN_LENGTH [CHAINS] = '{2, 1}" in include
    assert "CHAIN_INVERTS [CHAINS] = '{0, 0}" in include
    assert "CHAIN_CLOCK [CHAINS] = '{0, 1}" in include
    assert "TRACE_FINDINGS = 0" in include


def test_skipped_flop_fails(tmp_path):
    cells = CELLS.replace(".SI(qa_buffered)", ".SI(scan_in[0])")
    result, include = run(tmp_path, cells)
    assert result.returncode == 1
    assert "traced 1 flops on core_clk, the flow stitched 2" in result.stdout
    assert "1 scan flops are on no chain" in result.stdout
    assert "CHAIN_LENGTH [CHAINS] = '{2, 1}" in include
    assert "TRACE_FINDINGS = 2" in include


def test_crossed_chains_fail(tmp_path):
    cells = CELLS.replace(".SI(scan_in[1])", ".SI(qa)")
    result, _ = run(tmp_path, cells)
    assert result.returncode == 1
    assert "scan_out[1] is reached from scan_in[0]" in result.stdout


def test_functional_net_on_chain_fails(tmp_path):
    cells = CELLS.replace(".SI(qa_buffered)", ".SI(d1)")
    result, _ = run(tmp_path, cells)
    assert result.returncode == 1
    assert "net d1 after 1 flops from scan_out is driven by no scan flop" in result.stdout


def test_gate_without_test_enable_fails(tmp_path):
    cells = CELLS.replace(".SE(se), .GCLK", ".SE(n2), .GCLK")
    result, _ = run(tmp_path, cells)
    assert result.returncode == 1
    assert "gate: SE comes from n2, not scan_en" in result.stdout


def test_mixed_clocks_fail(tmp_path):
    cells = CELLS.replace(".CLK(gclk)", ".CLK(mem_clk)")
    result, _ = run(tmp_path, cells)
    assert result.returncode == 1
    assert "chain 0: flops on clocks ['core_clk', 'mem_clk']" in result.stdout


def test_missing_flow_chains_cannot_run(tmp_path):
    result, _ = run(tmp_path, flow_log="scan: nothing stitched\n")
    assert result.returncode == 2
    assert result.stdout.startswith("FAIL")
