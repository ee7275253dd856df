#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# EXPECTED I/O CELLS
# Port pattern, the cell each bit must use and its clock, from the I/O timing
# note. "fabric" means no I/O register, which the note's budgets assume for
# the slow and asynchronous pins.
RULES = [
    ("sdram?_clk", "oddr", "sdram_pad_clk"),
    ("sdram?_dq", "outreg+tsreg+inreg", "sys_clk"),
    ("sdram?_cke", "outreg", "sys_clk"),
    ("sdram?_cs_n", "outreg", "sys_clk"),
    ("sdram?_ras_n", "outreg", "sys_clk"),
    ("sdram?_cas_n", "outreg", "sys_clk"),
    ("sdram?_we_n", "outreg", "sys_clk"),
    ("sdram?_ba", "outreg", "sys_clk"),
    ("sdram?_a", "outreg", "sys_clk"),
    ("sdram?_dqm", "outreg", "sys_clk"),
    ("eth_rxd", "iddr+fixeddelay", "eth_rxc"),
    ("eth_rx_ctl", "iddr+fixeddelay", "eth_rxc"),
    ("eth_txd", "oddr", "sys_clk"),
    ("eth_tx_ctl", "oddr", "sys_clk"),
    ("eth_txc", "oddr", "sys_clk"),
    ("cam?_d", "iddrx2+delay", "word_clk"),
    ("*", "fabric", None),
]

# SDRAM PAD CLOCK PHASE
# The assumed figures of the I/O timing note, section SDRAM, in ns. The read
# capture edge comes from READ_DELAY in the RTL: the READ decision is followed
# by the controller's command register, the pad register that launches the
# command, and after the capture register by the dq_in register.
PERIOD = 8.0
CAS_LATENCY = 3
T_CO = (2.5, 5.0)
SKEW = 0.5
TRACE = (0.4, 0.7)
TRACE_MISMATCH = 0.1
T_IS, T_IH = 1.5, 0.8
T_AC, T_OH = 5.4, 2.5
CAPTURE_SETUP, CAPTURE_HOLD = 1.3, 0.0
STAGES_BEFORE_LAUNCH = 2
STAGES_AFTER_CAPTURE = 1

ROOT = Path(__file__).resolve().parent.parent
CHANNEL_RTL = Path("sdram") / "sdram_channel.sv"
OUTPUT_PORTS = {"CLKOP": "CLKOP", "CLKOS": "CLKOS", "CLKOS2": "CLKOS2", "CLKOS3": "CLKOS3"}


CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")


def number(value):
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if re.fullmatch(r"[01]+", text) and len(text) > 8:
        return int(text, 2)
    return int(text)


def load(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read ({error})")
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module in a routed netlist, found {len(modules)}")
    module = next(iter(modules.values()))
    for section in ("ports", "cells", "netnames"):
        if section not in module:
            raise CheckError(f"{path}: no '{section}' section")
    return module


def net_names(module):
    names = {}
    for name, entry in module["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int):
                current = names.get(bit)
                # Prefer the global clock name, then the shortest.
                if current is None or name.startswith("$glbnet$") or (
                        not current.startswith("$glbnet$") and len(name) < len(current)):
                    names[bit] = name
    return names


def clock_name(net):
    if net is None:
        return None
    net = net.replace("$glbnet$", "")
    net = re.sub(r"\$TRELLIS_IO_IN$", "", net)
    return net


def bit_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def features(cell, names):
    parameters = cell["parameters"]
    connected = {port for port, bits in cell["connections"].items() if any(isinstance(b, int) for b in bits)}

    # delay controls tied by the packer to a constant net leave a fixed delay
    steered = {port for port in ("MOVE", "LOADN") if port in connected
               and any(isinstance(b, int) and names.get(b) not in CONSTANT_NETS for b in cell["connections"][port])}
    mode = parameters.get("MODE", "").strip()
    found = set()
    if mode == "IREG_OREG":
        if "TXDATA0" in connected and "IOLDO" in connected:
            found.add("outreg")
        if "TSDATA0" in connected and "IOLTO" in connected:
            found.add("tsreg")
        if "INFF" in connected and "PADDI" in connected:
            found.add("inreg")
    elif mode == "IDDRX1_ODDRX1":
        if "RXDATA0" in connected:
            found.add("iddr")
        if "IOLDO" in connected and "TXDATA0" in connected:
            found.add("oddr")
    elif mode == "IDDRXN":
        found.add("iddrx2" if parameters.get("IDDRXN.MODE", "").strip() == "IDDRX2" else "iddrxn")
    else:
        raise CheckError(f"{cell['name']}: I/O logic mode {mode!r} is not known to this check")
    delay = number(parameters.get("DELAY.DEL_VALUE", "0"))
    if "MOVE" in steered and "LOADN" in steered:
        found.add("delay")
    elif delay > 0:
        found.add("fixeddelay")
    return found, clock_name(names.get(bit_of(cell, "CLK"))), delay


def pll_phases(module, names):
    # Phase of every PLL output against the same PLL's CLKOP, in ns, with
    # the output frequency, for CLKOP fed back.
    outputs = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        parameters = cell["parameters"]
        if parameters.get("FEEDBK_PATH", "").strip() != "CLKOP":
            raise CheckError(f"{name}: feedback path {parameters.get('FEEDBK_PATH')!r}, the check reads CLKOP only")
        frequency_in = float(cell["attributes"].get("FREQUENCY_PIN_CLKI", "25"))
        vco = frequency_in / number(parameters["CLKI_DIV"]) * number(parameters["CLKFB_DIV"]) \
            * number(parameters["CLKOP_DIV"])
        for port in OUTPUT_PORTS:
            bit = bit_of(cell, port)
            if bit is None:
                continue
            divider = number(parameters[f"{port}_DIV"])
            steps = (number(parameters[f"{port}_CPHASE"]) - (divider - 1)) * 8 + number(parameters[f"{port}_FPHASE"])
            outputs[clock_name(names.get(bit))] = (name, vco / divider, steps * 1000.0 / vco / 8, vco)
    return outputs


def read_delay(rtl):
    """READ_DELAY of the SDRAM channel, which no instance may override."""
    path = Path(rtl) / CHANNEL_RTL
    try:
        text = path.read_text()
    except OSError as error:
        raise CheckError(f"{path}: cannot read ({error})")
    values = re.findall(r"^\s*parameter\s+int\s+READ_DELAY\s*=\s*(\d+)\s*[,)]?\s*(?://.*)?$", text, re.M)
    if len(values) != 1:
        raise CheckError(f"{path}: expected one READ_DELAY parameter, found {len(values)}")
    for source in sorted(Path(rtl).rglob("*.sv")):
        for value in re.findall(r"\.READ_DELAY\s*\(([^)]*)\)", source.read_text()):
            if value.strip() != "READ_DELAY":
                raise CheckError(f"{source}: READ_DELAY set to {value.strip()} at an instance")
    return int(values[0])


def phase_window(delay):
    """Pad clock lags that meet the command and read budgets, and the capture time after the launch."""
    capture = (delay - STAGES_BEFORE_LAUNCH - STAGES_AFTER_CAPTURE) * PERIOD
    valid_from = T_CO[1] + TRACE[1] + (CAS_LATENCY - 1) * PERIOD + T_AC + TRACE[1]
    valid_to = T_CO[0] + TRACE[0] + CAS_LATENCY * PERIOD + T_OH + TRACE[0]
    low = max(SKEW + TRACE_MISMATCH + T_IS, capture - valid_to + CAPTURE_HOLD)
    high = min(PERIOD - SKEW - TRACE_MISMATCH - T_IH, capture - valid_from - CAPTURE_SETUP)
    return round(low, 3), round(high, 3), capture


def check(module, read_cycles):
    names = net_names(module)
    cells = module["cells"]
    for name, cell in cells.items():
        cell["name"] = name

    # PORT BITS
    port_of_bit = {}
    for port, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                port_of_bit[bit] = (port, index, len(entry["bits"]))

    # I/O BUFFERS AND THEIR LOGIC
    buffer_of_port = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = bit_of(cell, "B")
        if pad not in port_of_bit:
            raise CheckError(f"{name}: I/O buffer on no top-level port")
        buffer_of_port[port_of_bit[pad][:2]] = cell
    logic_of_buffer = {}
    for name, cell in cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        linked = {bit_of(cell, p) for p in ("PADDI", "IOLDO", "IOLTO")} - {None}
        owners = [b for b in buffer_of_port.values()
                  if linked & {bit_of(b, p) for p in ("O", "I", "T", "IOLDO", "IOLTO")} - {None}]
        if len(owners) != 1:
            raise CheckError(f"{name}: I/O logic tied to {len(owners)} I/O buffers")
        logic_of_buffer[owners[0]["name"]] = cell

    rows = []
    failures = 0
    groups = {}
    for (port, index), buffer in sorted(buffer_of_port.items()):
        rule = next(r for r in RULES if fnmatch.fnmatchcase(port, r[0]))
        logic = logic_of_buffer.get(buffer["name"])
        if logic is None:
            found, clock, delay = {"fabric"}, None, 0
        else:
            found, clock, delay = features(logic, names)
        wanted = set(rule[1].split("+"))
        ok = wanted <= found and (rule[2] is None or (clock or "").startswith(rule[2]))
        if rule[1] == "fabric":
            ok = logic is None
        key = (port, rule[1], rule[2], "+".join(sorted(found)), clock, delay, ok)
        groups.setdefault(key, []).append(index)
    for (port, wanted, wanted_clock, found, clock, delay, ok), indices in sorted(groups.items()):
        bits = f"{len(indices)} of {module['ports'][port]['bits'].__len__()}"
        rows.append(f"| {port} | {bits} | {wanted} | {wanted_clock or '-'} | {found} | {clock or '-'} | "
                    f"{delay} | {'met' if ok else 'FAILED'} |")
        failures += not ok

    # PAD CLOCK PHASE
    phases = pll_phases(module, names)
    notes = []
    if "sys_clk" not in phases or "sdram_pad_clk" not in phases:
        raise CheckError("no PLL output named sys_clk or sdram_pad_clk")
    sys_pll, sys_freq, sys_phase, _ = phases["sys_clk"]
    pad_pll, pad_freq, pad_phase, vco = phases["sdram_pad_clk"]
    lag = pad_phase - sys_phase
    low, high, capture = phase_window(read_cycles)
    phase_ok = sys_pll == pad_pll and abs(sys_freq - pad_freq) < 1e-6 and low <= lag <= high
    failures += not phase_ok
    notes.append(f"read capture {capture:.0f} ns after the command launch (READ_DELAY {read_cycles}), "
                 f"pad clock window {low:.1f} to {high:.1f} ns" if low <= high else
                 f"read capture {capture:.0f} ns after the command launch (READ_DELAY {read_cycles}) "
                 f"leaves no pad clock phase that meets the read and command budgets")
    notes.append(f"sdram_pad_clk lags sys_clk by {lag:.3f} ns at {pad_freq:.2f} MHz (VCO {vco:.1f} MHz, "
                 f"{sys_pll}): {'met' if phase_ok else 'FAILED'}")
    for clock, (pll, frequency, phase, _) in sorted(phases.items()):
        notes.append(f"{clock}: {frequency:.3f} MHz, {phase:+.3f} ns against CLKOP of {pll}")
    return rows, notes, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the routed image's I/O cells and pad clock phase "
                                                 "against the I/O timing note.")
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder that READ_DELAY is read from")
    args = parser.parse_args(argv)
    try:
        rows, notes, failures = check(load(args.routed), read_delay(args.rtl))
    except CheckError as error:
        print(f"check_io: {error}", file=sys.stderr)
        return 2
    print("| Port | Bits | Expected cell | Expected clock | Cell | Clock | Fixed delay | Result |")
    print("|---|---|---|---|---|---|---|---|")
    print("\n".join(rows))
    print()
    for note in notes:
        print(f"- {note}")
    print()
    print(f"{failures} failed" if failures else "every I/O cell and the pad clock phase as the I/O timing note assumes")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
