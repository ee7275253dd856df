import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import check_unchanged  # noqa: E402

GOLDEN = "f7bffcd"


def copy_constraints(tmp_path):
    for path in check_unchanged.CONSTRAINTS:
        target = tmp_path / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_bytes(subprocess.run(["git", "show", f"{GOLDEN}:{path}"], cwd=ROOT, capture_output=True,
                                          check=True).stdout)


def netlist(tmp_path, name, divider=5, extra_port=False):
    ports = {"clk25": {"direction": "input", "bits": [2]}, "status_led": {"direction": "output", "bits": [3, 4]}}
    if extra_port:
        ports["spare"] = {"direction": "output", "bits": [9]}
    cells = {"clocks.pll_a": {"type": "EHXPLLL", "parameters": {"CLKFB_DIV": divider}},
             "x": {"type": "TRELLIS_FF", "parameters": {}}}
    path = tmp_path / name
    path.write_text(json.dumps({"modules": {"flufftail_top": {"attributes": {"top": 1}, "ports": ports,
                                                              "cells": cells}}}))
    return str(path)


def run(tmp_path, *extra):
    old = pathlib.Path.cwd()
    try:
        os.chdir(ROOT)
        return check_unchanged.main(["--commit", GOLDEN, "--root", str(tmp_path), *extra])
    finally:
        os.chdir(old)


def test_same_files_and_netlists_pass(tmp_path):
    copy_constraints(tmp_path)
    assert run(tmp_path, "--golden-netlist", netlist(tmp_path, "g.json"), "--netlist", netlist(tmp_path, "u.json")) == 0


def test_changed_lpf_fails(tmp_path, capsys):
    copy_constraints(tmp_path)
    lpf = tmp_path / "constraints/flufftail.lpf"
    lpf.write_text(lpf.read_text().replace('"clk25"', '"clk_25"', 1))
    assert run(tmp_path) == 1
    assert "DIFFERS" in capsys.readouterr().out


def test_changed_pll_or_port_fails(tmp_path):
    copy_constraints(tmp_path)
    golden = netlist(tmp_path, "g.json")
    assert run(tmp_path, "--golden-netlist", golden, "--netlist", netlist(tmp_path, "u.json", divider=6)) == 1
    assert run(tmp_path, "--golden-netlist", golden, "--netlist", netlist(tmp_path, "v.json", extra_port=True)) == 1


def test_missing_netlist_fails(tmp_path):
    copy_constraints(tmp_path)
    try:
        run(tmp_path, "--golden-netlist", str(tmp_path / "none.json"), "--netlist", netlist(tmp_path, "u.json"))
    except SystemExit as error:
        assert "cannot read netlist" in str(error)
    else:
        raise AssertionError("a missing netlist passed")
    shutil.rmtree(tmp_path / "constraints")
    try:
        run(tmp_path)
    except SystemExit as error:
        assert "No such file" in str(error)
    else:
        raise AssertionError("missing constraint files passed")
