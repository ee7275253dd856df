import copy
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_io.py"


# A routed netlist in nextpnr's JSON form with one pin of each interface
# kind and the PLL that makes sys_clk and the SDRAM pad clock.
def design():
    bits = iter(range(10, 10000))
    ports, cells, names = {}, {}, {}

    def net(name):
        bit = next(bits)
        names[name] = {"bits": [bit]}
        return bit

    sys_clk, pad_clk, rx_clk, word_clk = net("$glbnet$sys_clk"), net("$glbnet$sdram_pad_clk"), \
        net("$glbnet$eth_rxc$TRELLIS_IO_IN"), net("$glbnet$word_clk[0]")

    def pin(port, direction, mode=None, clock=None, wires=(), parameters=None):
        pad = net(port)
        ports[port] = {"direction": direction, "bits": [pad]}
        buffer = {"type": "TRELLIS_IO", "parameters": {}, "attributes": {},
                  "connections": {"B": [pad], "O": [], "I": [], "T": [], "IOLDO": [], "IOLTO": []}}
        cells[f"{port}$tr_io"] = buffer
        if mode is None:
            return
        logic = {"type": "SIOLOGIC", "parameters": {"MODE": mode, "DELAY.DEL_VALUE": "0000000"},
                 "attributes": {}, "connections": {"CLK": [clock]}}
        logic["parameters"].update(parameters or {})
        for wire in wires:
            bit = net(f"{port}.{wire}")
            logic["connections"][wire] = [bit]
            if wire in ("IOLDO", "IOLTO"):
                buffer["connections"][wire] = [bit]
            if wire == "PADDI":
                buffer["connections"]["O"] = [bit]
        cells[f"{port}$tr_io$IOL"] = logic

    pin("sdram0_a", "output", "IREG_OREG", sys_clk, ("TXDATA0", "IOLDO"))
    pin("sdram0_dq", "inout", "IREG_OREG", sys_clk, ("TXDATA0", "IOLDO", "TSDATA0", "IOLTO", "INFF", "PADDI"))
    pin("sdram0_clk", "output", "IDDRX1_ODDRX1", pad_clk, ("TXDATA0", "TXDATA1", "IOLDO"))
    pin("eth_rxd", "input", "IDDRX1_ODDRX1", rx_clk, ("RXDATA0", "RXDATA1", "PADDI"), {"DELAY.DEL_VALUE": "0111011"})
    ground = net("$PACKER_GND_NET")
    cells["eth_rxd$tr_io$IOL"]["connections"].update({"MOVE": [ground], "LOADN": [ground]})
    pin("eth_txc", "output", "IDDRX1_ODDRX1", sys_clk, ("TXDATA0", "TXDATA1", "IOLDO"))
    pin("cam0_d", "input", "IDDRXN", word_clk, ("RXDATA0", "PADDI", "MOVE", "LOADN"), {"IDDRXN.MODE": "IDDRX2"})
    pin("status_led", "output")

    pll = {"type": "EHXPLLL", "attributes": {"FREQUENCY_PIN_CLKI": "25"},
           "parameters": {"FEEDBK_PATH": "CLKOP", "CLKI_DIV": "1", "CLKFB_DIV": "5",
                          "CLKOP_DIV": "6", "CLKOP_CPHASE": "5", "CLKOP_FPHASE": "0",
                          "CLKOS_DIV": "6", "CLKOS_CPHASE": "6", "CLKOS_FPHASE": "7"},
           "connections": {"CLKOP": [sys_clk], "CLKOS": [pad_clk]}}
    cells["clocks.pll_a"] = pll
    return {"modules": {"top": {"ports": ports, "cells": cells, "netnames": names}}}


def run(tmp_path, netlist, *options):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(netlist))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options], capture_output=True, text=True,
                            timeout=60)
    return result.returncode, result.stdout + result.stderr


# A copy of the SDRAM channel RTL with its READ_DELAY line replaced.
def rtl_with(tmp_path, line):
    channel = (ROOT / "rtl" / "sdram" / "sdram_channel.sv").read_text()
    lines = [line if text.strip().startswith("parameter int READ_DELAY") else text for text in channel.split("\n")]
    folder = tmp_path / "rtl"
    (folder / "sdram").mkdir(parents=True)
    (folder / "sdram" / "sdram_channel.sv").write_text("\n".join(lines))
    return folder


def test_good(tmp_path):
    code, output = run(tmp_path, design())
    assert code == 0, output
    assert "| sdram0_dq | 1 of 1 | outreg+tsreg+inreg | sys_clk | inreg+outreg+tsreg | sys_clk | 0 | met |" in output
    assert "read capture 32 ns after the command launch (READ_DELAY 7), pad clock window 2.2 to 2.9 ns" in output
    assert "sdram_pad_clk lags sys_clk by 2.500 ns" in output


def test_capture_one_cycle_early(tmp_path):
    folder = rtl_with(tmp_path, "  parameter int READ_DELAY = 6")
    code, output = run(tmp_path, design(), "--rtl", str(folder))
    assert code == 1, output
    assert "read capture 24 ns after the command launch (READ_DELAY 6) leaves no pad clock phase" in output
    assert "lags sys_clk by 2.500 ns at 125.00 MHz (VCO 750.0 MHz, clocks.pll_a): FAILED" in output


def test_capture_one_cycle_late(tmp_path):
    folder = rtl_with(tmp_path, "  parameter int READ_DELAY = 8")
    code, output = run(tmp_path, design(), "--rtl", str(folder))
    assert code == 1, output
    assert "READ_DELAY 8) leaves no pad clock phase" in output


def test_read_delay_set_at_an_instance_is_an_error(tmp_path):
    folder = rtl_with(tmp_path, "  parameter int READ_DELAY = 7")
    (folder / "top.sv").write_text("  sdram_channel #(.READ_DELAY(6)) channel (.*);\n")
    code, output = run(tmp_path, design(), "--rtl", str(folder))
    assert code == 2, output
    assert "READ_DELAY set to 6 at an instance" in output


def test_missing_read_delay_is_an_error(tmp_path):
    folder = rtl_with(tmp_path, "  parameter int READ_LATENCY = 7")
    code, output = run(tmp_path, design(), "--rtl", str(folder))
    assert code == 2, output
    assert "expected one READ_DELAY parameter, found 0" in output


def drop_logic(netlist, port):
    del netlist["modules"]["top"]["cells"][f"{port}$tr_io$IOL"]
    cell = netlist["modules"]["top"]["cells"][f"{port}$tr_io"]
    cell["connections"]["IOLDO"] = []


def drop_wire(netlist, port, wire):
    del netlist["modules"]["top"]["cells"][f"{port}$tr_io$IOL"]["connections"][wire]


def set_parameter(netlist, cell, name, value):
    netlist["modules"]["top"]["cells"][cell]["parameters"][name] = value


@pytest.mark.parametrize("change, message", [
    (lambda n: drop_logic(n, "sdram0_a"), "| sdram0_a | 1 of 1 | outreg | sys_clk | fabric | - | 0 | FAILED |"),
    (lambda n: drop_wire(n, "sdram0_dq", "TSDATA0"), "| sdram0_dq | 1 of 1 | outreg+tsreg+inreg | sys_clk | inreg+outreg |"),
    (lambda n: set_parameter(n, "eth_rxd$tr_io$IOL", "DELAY.DEL_VALUE", "0"), "| eth_rxd | 1 of 1 | iddr+fixeddelay |"),
    (lambda n: set_parameter(n, "clocks.pll_a", "CLKOS_FPHASE", "0"), "lags sys_clk by 1.333 ns"),
    (lambda n: n["modules"]["top"]["netnames"].update({"eth_rxd.delay_move": n["modules"]["top"]["netnames"].pop("$PACKER_GND_NET")}),
     "| eth_rxd | 1 of 1 | iddr+fixeddelay | eth_rxc | delay+iddr |"),
])
def test_bad(tmp_path, change, message):
    netlist = design()
    change(netlist)
    code, output = run(tmp_path, netlist)
    assert code == 1, output
    assert message in output


def test_unknown_mode_is_an_error(tmp_path):
    netlist = design()
    set_parameter(netlist, "sdram0_a$tr_io$IOL", "MODE", "MYSTERY")
    code, output = run(tmp_path, netlist)
    assert code == 2
    assert "not known to this check" in output


def test_missing_section_is_an_error(tmp_path):
    netlist = design()
    del netlist["modules"]["top"]["netnames"]
    code, output = run(tmp_path, netlist)
    assert code == 2
    assert "no 'netnames' section" in output
