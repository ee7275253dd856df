import json
import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "cdc"
SCRIPT = ROOT / "scripts" / "check_cdc.py"


def run(netlist, *options, clocks="clocks.rst"):
    command = [sys.executable, str(SCRIPT), str(CASES / netlist), "--clocks", str(CASES / clocks)]
    for option in options:
        command.append(str(CASES / option) if option.endswith((".json", ".txt")) else option)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


# NETLISTS THAT PASS
@pytest.mark.parametrize("netlist, category", [
    ("good_sync.json", "two-flop synchronizer"),
    ("good_gray.json", "Gray bus, two flops"),
    ("good_handshake.json", "held data, handshake"),
])
def test_good_netlist(netlist, category):
    code, output = run(netlist)
    assert code == 0, output
    assert category in output
    assert "check_cdc: PASS" in output


# NETLISTS THAT MUST FAIL
@pytest.mark.parametrize("netlist, message", [
    ("bad_missing_sync.json", "no synchronizer and no enable"),
    ("bad_two_readers.json", "read by 2 places"),
    ("bad_logic_ahead.json", "logic ahead of the synchronizer"),
    ("bad_gray_binary_bit.json", "is not one Gray register"),
    ("bad_gray_is_binary.json", "not proven Gray: gray[0] does not follow the encoding of its counter"),
    ("bad_handshake_no_enable.json", "no synchronizer and no enable"),
])
def test_bad_netlist(netlist, message):
    code, output = run(netlist)
    assert code == 1, output
    assert "UNSYNCHRONIZED" in output
    assert message in output


def test_unknown_cell_is_an_error():
    code, output = run("bad_unknown_cell.json")
    assert code == 2
    assert "ALU54B is not handled" in output


def test_crossing_missing_from_clock_table():
    code, output = run("good_sync.json", clocks="clocks_reversed.rst")
    assert code == 1
    assert "is not in the clock table" in output


# WAIVERS
def test_waiver_with_reason():
    code, output = run("bad_missing_sync.json", "--waivers", "waivers_good.txt")
    assert code == 0, output
    assert "UNSYNCHRONIZED, waived" in output


def test_waiver_without_reason_is_refused():
    code, output = run("bad_missing_sync.json", "--waivers", "waivers_no_reason.txt")
    assert code == 2
    assert "written reason" in output


# ROUTED REPORTS
def test_gray_skew_within_bound():
    code, output = run("good_gray.json", "--report", "good_report_gray.json")
    assert code == 0, output
    assert "skew 0.280 ns" in output


@pytest.mark.parametrize("netlist, report, code, message", [
    ("good_gray.json", "bad_report_skew.json", 1, "skew 1.220 ns, longest 2.420 ns, bound skew < 1.0 ns"),
    ("good_gray.json", "bad_report_missing_net.json", 1, "no routed path from gray[1] in the report"),
    ("good_gray.json", "bad_report_no_section.json", 2, "no 'detailed_net_timings' section"),
    ("good_gray.json", "bad_report_stray_path.json", 1, "ends at elsewhere_TRELLIS_FF_Q, which is no timed crossing"),
    ("good_gray.json", "bad_report_longer_path.json", 1, "is 2.100 ns, more than the 1.480 ns found here"),
    ("good_handshake.json", "bad_report_settle.json", 1, "is 5.500 ns, bound 5.0 ns"),
])
def test_bad_report(netlist, report, code, message):
    result, output = run(netlist, "--report", report)
    assert result == code, output
    assert message in output


def test_handshake_settle_within_bound():
    code, output = run("good_handshake.json", "--report", "good_report_handshake.json")
    assert code == 0, output


def test_missing_netlist_is_an_error():
    code, output = run("no_such_netlist.json")
    assert code == 2


# BUILT NETLISTS
class Builder:
    """Small synth_ecp5-style netlists for the cases below."""

    def __init__(self, inputs=("clk_a", "clk_b")):
        self.next_bit = 2
        self.ports, self.cells, self.nets = {}, {}, {}
        for name in inputs:
            self.input(name)

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = self.next_bit
            self.next_bit += 1
        return self.nets[name]

    def input(self, name):
        self.ports[name] = {"direction": "input", "bits": [self.net(name)]}

    def ff(self, q, clk, d, ce=None, lsr=None, asynchronous=False):
        parameters = {"CEMUX": "CE" if ce else "1", "CLKMUX": "CLK", "GSR": "DISABLED", "LSRMUX": "LSR",
                      "REGSET": "RESET", "SRMODE": "ASYNC" if asynchronous else "LSR_OVER_CE"}
        connections = {"CLK": [self.net(clk)], "DI": [self.net(d)], "Q": [self.net(q)]}
        directions = {"CLK": "input", "DI": "input", "Q": "output"}
        for port, name in (("CE", ce), ("LSR", lsr)):
            if name:
                connections[port] = [self.net(name)]
                directions[port] = "input"
        self.cells[f"{q}_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "parameters": parameters, "attributes": {},
                                          "port_directions": directions, "connections": connections}

    def lut(self, z, init, *inputs):
        connections = {"Z": [self.net(z)]}
        for port, name in zip("ABCD", inputs):
            connections[port] = [self.net(name)]
        for port in "ABCD"[len(inputs):]:
            connections[port] = ["0"]
        self.cells[f"{z}_LUT4_Z"] = {"type": "LUT4", "parameters": {"INIT": format(init, "016b")}, "attributes": {},
                                    "port_directions": {p: ("output" if p == "Z" else "input") for p in connections},
                                    "connections": connections}

    def sync(self, instance, source, clk="clk_b"):
        self.ff(f"{instance}.level_meta", clk, source)
        self.ff(f"{instance}.level_sync", clk, f"{instance}.level_meta")

    def write(self, path):
        netnames = {name: {"bits": [bit], "attributes": {}} for name, bit in self.nets.items()}
        for name in list(netnames):
            if "[" in name:
                base, index = name[:-1].split("[")
                netnames.setdefault(base, {"bits": [], "attributes": {}})
                bits = netnames[base]["bits"]
                bits += [None] * (int(index) + 1 - len(bits))
                bits[int(index)] = self.nets[name]
                del netnames[name]
        module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": self.ports,
                  "cells": self.cells, "netnames": netnames}
        path.write_text(json.dumps({"creator": "tests/test_check_cdc.py", "modules": {"top": module}}))
        return path


XOR2, NOT1, BUF1, OR2 = 0x6666, 0x5555, 0xAAAA, 0xEEEE


def run_built(builder, tmp_path, *options):
    netlist = builder.write(tmp_path / "netlist.json")
    command = [sys.executable, str(SCRIPT), str(netlist), "--clocks", str(CASES / "clocks.rst")] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_pin_into_two_flops(tmp_path):
    netlist = Builder(("clk_a", "clk_b", "alarm_n"))
    netlist.sync("alarm_cross", "alarm_n")
    code, output = run_built(netlist, tmp_path, "--async-input", "alarm_n")
    assert code == 1, output
    assert "two-flop synchronizer" in output and "alarm_cross.level_meta" in output
    assert "UNSYNCHRONIZED" not in output
    assert "pins -> clk_b is not in the clock table" in output


def reset_case(gate):
    netlist = Builder(("clk_a", "clk_b", "request"))
    netlist.ff("hold", "clk_a", "request")
    netlist.ff("other", "clk_a", "request")
    netlist.lut("reset_in", OR2 if gate else BUF1, *(("hold", "other") if gate else ("hold",)))
    netlist.ff("rst.rst_meta", "clk_b", "one", lsr="reset_in", asynchronous=True)
    netlist.ff("rst.rst_sync", "clk_b", "rst.rst_meta", lsr="reset_in", asynchronous=True)
    return netlist


def test_reset_synchronizer_from_one_flop(tmp_path):
    code, output = run_built(reset_case(gate=False), tmp_path)
    assert "reset synchronizer" in output
    assert "logic ahead of the reset synchronizer" not in output


def test_gate_ahead_of_reset_synchronizer(tmp_path):
    code, output = run_built(reset_case(gate=True), tmp_path)
    assert code == 1, output
    assert "logic ahead of the reset synchronizer" in output


def gray_counter(next_low, next_high):
    """A two-bit register that steps under an enable, crossing on two flops."""
    netlist = Builder(("clk_a", "clk_b", "step"))
    netlist.lut("next[0]", *next_low)
    netlist.lut("next[1]", *next_high)
    netlist.ff("count[0]", "clk_a", "next[0]", ce="step")
    netlist.ff("count[1]", "clk_a", "next[1]", ce="step")
    for bit in (0, 1):
        netlist.ff(f"cross.level_meta[{bit}]", "clk_b", f"count[{bit}]")
        netlist.ff(f"cross.level_sync[{bit}]", "clk_b", f"cross.level_meta[{bit}]")
    return netlist


def test_counter_in_gray_code(tmp_path):
    netlist = gray_counter((NOT1, "count[1]"), (BUF1, "count[0]"))
    code, output = run_built(netlist, tmp_path)
    assert code == 0, output
    assert "Gray bus, two flops" in output


def test_binary_counter_is_not_gray(tmp_path):
    netlist = gray_counter((NOT1, "count[0]"), (XOR2, "count[0]", "count[1]"))
    code, output = run_built(netlist, tmp_path)
    assert code == 1, output
    assert "not proven Gray: 2 bits change in one step (01 to 10)" in output


def test_gray_proof_too_wide_is_undecided(tmp_path):
    netlist = Builder()
    for bit in range(25):
        netlist.ff(f"count[{bit}]", "clk_a", f"count[{bit}]")
        netlist.ff(f"cross.level_meta[{bit}]", "clk_b", f"count[{bit}]")
        netlist.ff(f"cross.level_sync[{bit}]", "clk_b", f"cross.level_meta[{bit}]")
    code, output = run_built(netlist, tmp_path)
    assert code == 1, output
    assert "Gray check undecided: 25 inputs to the next-state logic, at most 24" in output


def test_gray_skew_and_delay_bound(tmp_path):
    clocks = (CASES / "clocks.rst").read_text().replace("skew < 1.0 ns", "skew and delay < 1.4 ns", 1)
    (tmp_path / "clocks.rst").write_text(clocks)
    command = [sys.executable, str(SCRIPT), str(CASES / "good_gray.json"), "--clocks", str(tmp_path / "clocks.rst"),
               "--report", str(CASES / "good_report_gray.json")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 1, result.stdout
    assert "longest 1.480 ns, bound skew and delay < 1.4 ns" in result.stdout


@pytest.mark.parametrize("bound, code", [("skew < 10.0 ns", 0), ("skew < 12.0 ns", 2)])
def test_gray_bound_within_the_shorter_period(tmp_path, bound, code):
    clocks = (CASES / "clocks.rst").read_text().replace("skew < 1.0 ns", bound, 1)
    (tmp_path / "clocks.rst").write_text(clocks)
    command = [sys.executable, str(SCRIPT), str(CASES / "good_gray.json"), "--clocks", str(tmp_path / "clocks.rst")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == code, result.stdout + result.stderr
    if code:
        assert "bound 12.0 ns of 'clk_a to clk_b' (pointer) is longer than the shorter clock period, 10.000 ns" \
            in result.stderr


def test_unreadable_clock_frequency(tmp_path):
    clocks = (CASES / "clocks.rst").read_text().replace("clk_b  50 MHz ", "clk_b  fast   ", 1)
    (tmp_path / "clocks.rst").write_text(clocks)
    command = [sys.executable, str(SCRIPT), str(CASES / "good_gray.json"), "--clocks", str(tmp_path / "clocks.rst")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    assert result.returncode == 2
    assert "cannot read the frequency 'fast' of clk_b" in result.stderr


def test_waived_held_field_is_bounded(tmp_path):
    code, output = run("bad_missing_sync.json", "--waivers", "waivers_good.txt",
                       "--report", "report_held_slow.json")
    assert code == 1, output
    assert "sampled: routed path clk_a -> clk_b is 6.100 ns, bound 5.0 ns" in output
    code, output = run("bad_missing_sync.json", "--waivers", "waivers_good.txt",
                       "--report", "report_held.json")
    assert code == 0, output
    assert "2.600 ns" in output


def test_waiver_keeps_brackets_literal(tmp_path):
    netlist = Builder()
    for bit in (0, 1):
        netlist.ff(f"held[{bit}]", "clk_a", f"held[{bit}]")
        netlist.ff(f"copy[{bit}]", "clk_b", f"held[{bit}]")
    (tmp_path / "waivers.txt").write_text("copy[*] held by the test for as long as it is read\n")
    code, output = run_built(netlist, tmp_path, "--waivers", str(tmp_path / "waivers.txt"))
    assert code == 0, output
    assert "UNSYNCHRONIZED, waived" in output
    (tmp_path / "waivers.txt").write_text("copy[01] a character class would have matched both bits\n")
    code, output = run_built(netlist, tmp_path, "--waivers", str(tmp_path / "waivers.txt"))
    assert code == 1, output


def logic_case(tmp_path, pair_delay):
    """Held data that reaches its copy through a gate, which the report gives no net delays into."""
    netlist = Builder(("clk_a", "clk_b", "din"))
    netlist.ff("toggle", "clk_a", "din")
    netlist.sync("toggle_cross", "toggle")
    netlist.lut("capture", BUF1, "toggle_cross.level_sync")
    for bit in (0, 1):
        netlist.ff(f"held[{bit}]", "clk_a", "din")
    netlist.lut("merged", XOR2, "held[0]", "held[1]")
    netlist.ff("value", "clk_b", "merged", ce="capture")
    step = lambda kind, delay, cell, port: {"type": kind, "delay": delay, "from": {"cell": cell, "port": port},
                                             "to": {"cell": cell, "port": port}}
    report = {
        "critical_paths": [{"from": "posedge clk_a", "to": "posedge clk_b", "path": [
            step("clk-to-q", 0.5, "held_TRELLIS_FF_Q", "Q"), step("routing", 0.8, "merged_LUT4_Z", "A"),
            step("logic", 0.2, "merged_LUT4_Z", "F"), step("routing", pair_delay - 1.6, "value_TRELLIS_FF_Q", "DI"),
            step("setup", 0.1, "value_TRELLIS_FF_Q", "DI")]}],
        "detailed_net_timings": [
            {"driver": "toggle_TRELLIS_FF_Q", "port": "Q", "event": "posedge clk_a", "net": "toggle",
             "endpoints": [{"cell": "toggle_cross.level_meta_TRELLIS_FF_Q", "port": "DI", "delay": [0.7, 0.8]}]},
            {"driver": "merged_LUT4_Z", "port": "F", "event": "posedge clk_a", "net": "merged",
             "endpoints": [{"cell": "value_TRELLIS_FF_Q", "port": "DI", "delay": [0.9, 1.0]}]}]}
    (tmp_path / "report.json").write_text(json.dumps(report))
    return run_built(netlist, tmp_path, "--report", str(tmp_path / "report.json"))


def test_path_through_logic_takes_the_clock_pair(tmp_path):
    code, output = logic_case(tmp_path, 3.0)
    assert code == 0, output
    assert "3.000 ns (clock pair worst)" in output


def test_path_through_logic_over_bound(tmp_path):
    code, output = logic_case(tmp_path, 6.0)
    assert code == 1, output
    assert "value: routed path clk_a -> clk_b is 6.000 ns, bound 5.0 ns" in output


def memory_case(tmp_path, bound, report="report_held.json"):
    """A distributed RAM written on clk_a and read on clk_b without a pointer, waived as held."""
    netlist = Builder(("clk_a", "clk_b", "din", "we"))
    netlist.ff("word", "clk_a", "din")
    netlist.ff("address", "clk_b", "address")
    netlist.cells["table"] = {
        "type": "TRELLIS_DPR16X4", "parameters": {}, "attributes": {},
        "port_directions": {"DI": "input", "WAD": "input", "WRE": "input", "WCK": "input", "RAD": "input",
                            "DO": "output"},
        "connections": {"DI": [netlist.net("word"), "0", "0", "0"], "WAD": ["0", "0", "0", "0"],
                        "WRE": [netlist.net("we")], "WCK": [netlist.net("clk_a")],
                        "RAD": [netlist.net("address"), "0", "0", "0"],
                        "DO": [netlist.net("table_out"), netlist.net("unused1"), netlist.net("unused2"),
                               netlist.net("unused3")]}}
    netlist.ff("read", "clk_b", "table_out")
    clocks = (CASES / "clocks.rst").read_text().replace(
        "held under a pulse        settle < 5.0 ns", f"held under a pulse        {bound}")
    (tmp_path / "clocks.rst").write_text(clocks)
    (tmp_path / "waivers.txt").write_text("read held for the whole time the test reads it\n")
    netlist.write(tmp_path / "netlist.json")
    command = [sys.executable, str(SCRIPT), str(tmp_path / "netlist.json"), "--clocks", str(tmp_path / "clocks.rst"),
               "--waivers", str(tmp_path / "waivers.txt"), "--report", str(CASES / report)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_held_memory_with_a_bound_of_none(tmp_path):
    code, output = memory_case(tmp_path, "none (distributed RAM)")
    assert "not timed (distributed RAM, held)" in output
    assert "read: held memory read" not in output


def test_held_memory_within_a_numeric_bound(tmp_path):
    code, output = memory_case(tmp_path, "settle < 5.0 ns", "report_memory.json")
    assert code == 0, output
    assert "3.500 ns" in output


def test_held_memory_over_a_numeric_bound(tmp_path):
    code, output = memory_case(tmp_path, "settle < 5.0 ns", "report_memory_slow.json")
    assert code == 1, output
    assert "read: routed arrival at the held memory's read register is 6.300 ns, bound 5.0 ns" in output


def test_held_memory_read_register_missing_from_report(tmp_path):
    code, output = memory_case(tmp_path, "settle < 5.0 ns")
    assert code == 1, output
    assert "read: no routed net into the held memory's read register read_TRELLIS_FF_Q in the report" in output
