import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROFILE = ROOT / "scripts" / "path_profile.py"
CASES = ROOT / "tests" / "cases" / "path_profile"


def profile(report="report.json", arcs="arcs.json", clock="sys_clk", routed="routed.json", extra=()):
    command = [sys.executable, str(PROFILE), str(CASES / routed), str(CASES / report), str(CASES / arcs),
               "--clock", clock, *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_one_failing_path():
    code, output = profile()
    assert code == 0, output
    assert "Worst path 8.57 ns (116.62 MHz here, 116.62 MHz in nextpnr's report)" in output
    assert "1 of 2 endpoints fail" in output
    assert "| unit_a | unit_b | 1 | -0.57 | 1 | 8.00 |" in output


def test_missing_arc_fails():
    code, output = profile(arcs="arcs_missing.json")
    assert code == 1
    assert "1 arcs had no routed delay" in output


def test_disagreeing_figure_fails():
    code, output = profile(report="report_disagree.json")
    assert code == 1
    assert "DISAGREE" in output


def test_unknown_clock_fails():
    code, output = profile(clock="engine_clk")
    assert code == 1
    assert "not in the report's fmax section" in output


def test_margin_lists_passing_endpoints():
    command = [sys.executable, str(PROFILE), str(CASES / "routed.json"), str(CASES / "report.json"),
               str(CASES / "arcs.json"), "--clock", "sys_clk", "--margin", "20"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    assert "1 of 2 endpoints fail" in result.stdout
    assert "| unit_b | unit_b | 1 | 7.11 | 0 | 0.50 |" in result.stdout
    assert "| unit_b | -0.57 |" in result.stdout


def test_carry_halves_take_their_own_arcs():
    # The upper half of a slice adds nothing to the carry, so the chain is
    # 0.395 + 1.0 + 0.355 + 0 + 0.328 + 1.0 ns, not 0.056 ns more.
    code, output = profile(routed="routed_carry.json", report="report_carry.json", arcs="arcs_carry.json")
    assert code == 0, output
    assert "Cell delays: 3 logic arcs of nextpnr's report checked against the timing database, 0 differ." in output
    assert "Worst path 3.08 ns (324.89 MHz here, 324.89 MHz in nextpnr's report)" in output


def test_report_arc_differing_from_database_fails():
    code, output = profile(report="report_wrong_arc.json")
    assert code == 1
    assert "unit_b.sum_LUT4_Z.A to F (LOGIC): report 0.200 ns, table 0.180 ns" in output


def test_missing_timing_database_fails(tmp_path):
    code, output = profile(extra=("--timing-db", str(tmp_path)))
    assert code == 1
    assert "cannot read" in output
