import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
TIMING = ROOT / "scripts" / "timing_report.py"
CASES = ROOT / "tests" / "cases" / "timing"


def timing(*runs, rule=None):
    command = [sys.executable, str(TIMING)] + (["--rule", rule] if rule else [])
    for seed, log, report in runs:
        command += ["--run", seed, str(CASES / log), str(CASES / report)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_two_seeds():
    code, output = timing(("1", "good_log.txt", "good.json"), ("2", "good_log.txt", "good.json"))
    assert code == 0, output
    assert "| clk_b | 50.00 | 74.10 | 74.10 | 2 of 2 |" in output
    assert "| hold violations | 0 | 0 | 0 | 2 of 2 |" in output
    assert "| LUT4 | 655 | 83,640 | 53,100 | 1% |" in output
    assert "| posedge clk_a | posedge clk_a | 3.500 | 2 | `count_q` | `total_q` |" in output


def test_missed_clock():
    code, output = timing(("1", "slow_log.txt", "slow.json"))
    assert code == 1
    assert "47.80 (fail)" in output


def test_missed_clock_without_allow_fail():
    # nextpnr without --timing-allow-fail prints the missed clock as ERROR
    code, output = timing(("1", "slow_error_log.txt", "slow.json"))
    assert code == 1, output
    assert "47.80 (fail)" in output


def test_rule_committed_and_one_other():
    code, output = timing(("3", "good_log.txt", "good.json"), ("1", "slow_error_log.txt", "slow.json"),
                          ("2", "good_log.txt", "good.json"), rule="first-and-one")
    assert code == 0, output
    assert "seeds 2 meet them: met." in output
    code, output = timing(("3", "good_log.txt", "good.json"), ("1", "slow_error_log.txt", "slow.json"),
                          rule="first-and-one")
    assert code == 1, output
    assert "no other seed meets them: NOT MET." in output
    code, output = timing(("3", "slow_error_log.txt", "slow.json"), ("1", "good_log.txt", "good.json"),
                          ("2", "good_log.txt", "good.json"), rule="first-and-one")
    assert code == 1, output
    assert "Seed 3 does not meet them" in output
    code, output = timing(("3", "good_log.txt", "good.json"), ("1", "hold_log.txt", "good.json"),
                          rule="first-and-one")
    assert code == 1, output


def test_hold_violations_fail():
    code, output = timing(("1", "good_log.txt", "good.json"), ("2", "hold_log.txt", "good.json"))
    assert code == 1, output
    assert "| hold violations | 0 | 0 | 2 (fail) | 1 of 2 |" in output
    assert "Hold: 2 violations" in output


@pytest.mark.parametrize("log, report, message", [
    ("truncated_log.txt", "good.json", "cut short"),
    ("garbled_log.txt", "good.json", "cannot parse utilisation line"),
    ("good_log.txt", "no_paths.json", "no 'critical_paths' section"),
    ("good_log.txt", "other_run.json", "not from one run"),
    ("unrouted_log.txt", "good.json", "no 'Routing complete.' line"),
    ("hold_unlisted_log.txt", "good.json", "hold count 3 but 0 violation paths listed"),
])
def test_refuses(log, report, message):
    code, output = timing(("1", log, report))
    assert code == 2
    assert message in output
