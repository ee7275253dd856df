#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"

# BANK PLAN
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 2.5, 6: 2.5, 7: 3.3, 8: 3.3}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}
IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# First match wins: port pattern, bank, I/O standard, interface.
PORT_PLAN = [
    (r"clk25", 6, "LVCMOS25", "Oscillator, press and status"),
    (r"press_trigger", 3, "LVCMOS25", "Oscillator, press and status"),
    (r"status_led\[[01]\]", 6, "LVCMOS25", "Oscillator, press and status"),
    (r"status_led\[[23]\]", 3, "LVCMOS25", "Oscillator, press and status"),
    (r"cam0_(clk|d\[[01]\])", 6, "LVDS", "Camera A"),
    (r"cam0_trig", 6, "LVCMOS25", "Camera A"),
    (r"cam1_(clk|d\[[01]\])", 3, "LVDS", "Camera B"),
    (r"cam1_trig", 3, "LVCMOS25", "Camera B"),
    (r"sdram0_dq\[\d+\]", 7, "LVCMOS33", "SDRAM channel 0"),
    (r"sdram0_.+", 0, "LVCMOS33", "SDRAM channel 0"),
    (r"sdram1_dq\[\d+\]", 2, "LVCMOS33", "SDRAM channel 1"),
    (r"sdram1_dqm\[[01]\]", 2, "LVCMOS33", "SDRAM channel 1"),
    (r"sdram1_dqm\[2\]", 1, "LVCMOS33", "SDRAM channel 1"),
    (r"sdram1_dqm\[3\]", 0, "LVCMOS33", "SDRAM channel 1"),
    (r"sdram1_.+", 1, "LVCMOS33", "SDRAM channel 1"),
    (r"eth_(rxc|rx_ctl|rxd\[\d\]|txc|tx_ctl|txd\[\d\])", 1, "LVCMOS33", "RGMII"),
    (r"eth_(mdc|mdio|rst_n|int_n)", 8, "LVCMOS33", "PHY management"),
    (r"flash_cs_n|flash_d\[[0-3]\]|reconfig_n", 8, "LVCMOS33", "Flash and reconfiguration"),
]

# Input clocks in MHz. Each needs a true PCLK ball or a PLL input.
CLOCK_PORTS = {"clk25": 25.0, "cam0_clk": 200.0, "cam1_clk": 200.0, "eth_rxc": 125.0}

# The flash boots the device in master SPI mode, so its select is CSSPIN and not SN.
CONFIG_BALLS = {
    "flash_cs_n": "CSSPIN",
    "flash_d[0]": "D0",
    "flash_d[1]": "D1",
    "flash_d[2]": "D2",
    "flash_d[3]": "D3",
}

# IOBUF attributes accepted by nextpnr-ecp5 and Trellis for this design
DRIVE_VALUES = {"4", "8", "12", "16"}
ATTRIBUTE_VALUES = {
    "SLEWRATE": {"SLOW", "FAST"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "DIFFRESISTOR": {"100"},
    "OPENDRAIN": {"ON", "OFF"},
    "HYSTERESIS": {"ON", "OFF"},
}


class InputError(Exception):
    pass


def load_database():
    root = Path(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    path = root / "ECP5" / DEVICE / "iodb.json"
    if not path.is_file():
        raise InputError(f"Trellis database not found: {path} (set TRELLIS_DB)")
    with path.open() as handle:
        data = json.load(handle)
    try:
        package = data["packages"][PACKAGE]
        metadata = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    except (KeyError, TypeError) as error:
        raise InputError(f"{path}: unexpected layout ({error})")
    balls = {}
    for ball, site in package.items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise InputError(f"{path}: ball {ball} has no PIO metadata")
        info = metadata[key]
        balls[ball.upper()] = {
            "row": key[0],
            "col": key[1],
            "pio": key[2],
            "bank": info["bank"],
            "function": info.get("function", ""),
        }
    by_site = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    return balls, by_site


def read_ports(path):
    ports = {}
    order = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        if len(fields) != 3 or fields[1] not in ("in", "out", "inout") or not fields[2].isdigit():
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")
        name, direction, width = fields[0], fields[1], int(fields[2])
        bits = [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]
        for bit in bits:
            if bit in ports:
                raise InputError(f"{path}:{number}: port {bit} listed twice")
            ports[bit] = direction
            order.append(bit)
    if not ports:
        raise InputError(f"{path}: no ports")
    return ports, order


def read_statements(path):
    statements = []
    pending = ""
    start = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0]
        while text:
            head, separator, text = text.partition(";")
            if head.strip() and start is None:
                start = number
            pending += " " + head
            if separator:
                if pending.strip():
                    statements.append((start, " ".join(pending.split())))
                pending, start = "", None
    if pending.strip():
        statements.append((start, None))
    return statements


LOCATE_RE = re.compile(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"$')
IOBUF_RE = re.compile(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Za-z0-9.]+)+)$')
FREQUENCY_RE = re.compile(r'FREQUENCY PORT "([^"]+)" ([0-9]+(?:\.[0-9]+)?) MHZ$')


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    for number, text in read_statements(path):
        where = f"{path}:{number}"
        if text is None:
            errors.append(f"{where}: statement without a closing ';'")
            continue
        match = LOCATE_RE.match(text)
        if match:
            port, ball = match.groups()
            if port in locate:
                errors.append(f"{where}: second LOCATE for {port}")
            locate[port] = (ball.upper(), number)
            continue
        match = IOBUF_RE.match(text)
        if match:
            port = match.group(1)
            attributes = {}
            for item in match.group(2).split():
                key, value = item.split("=", 1)
                if key in attributes:
                    errors.append(f"{where}: {key} given twice for {port}")
                attributes[key] = value
            if port in iobuf:
                errors.append(f"{where}: second IOBUF for {port}")
            iobuf[port] = (attributes, number)
            continue
        match = FREQUENCY_RE.match(text)
        if match:
            port = match.group(1)
            if port in frequency:
                errors.append(f"{where}: second FREQUENCY for {port}")
            frequency[port] = (float(match.group(2)), number)
            continue
        errors.append(f"{where}: unparsed statement '{text}'")
    return locate, iobuf, frequency


def plan_for(port):
    for pattern, bank, io_type, interface in PORT_PLAN:
        if re.fullmatch(pattern, port):
            return bank, io_type, interface
    return None


def check_attributes(port, direction, attributes, where, errors):
    io_type = attributes.get("IO_TYPE")
    if io_type is None:
        errors.append(f"{where}: {port} has no IO_TYPE")
        return
    if io_type not in IO_VCCIO:
        errors.append(f"{where}: {port} IO_TYPE={io_type} is not used in this design")
        return
    for key, value in attributes.items():
        if key == "IO_TYPE":
            continue
        if key == "DRIVE":
            # nextpnr-ecp5 warns and drops DRIVE on anything but 3.3 V standards
            if io_type != "LVCMOS33" or value not in DRIVE_VALUES:
                errors.append(f"{where}: {port} DRIVE={value} not allowed with {io_type}")
        elif key not in ATTRIBUTE_VALUES:
            errors.append(f"{where}: {port} unknown attribute {key}")
        elif value not in ATTRIBUTE_VALUES[key]:
            errors.append(f"{where}: {port} {key}={value} is not a legal value")
    if io_type == "LVDS" and direction != "in":
        errors.append(f"{where}: {port} LVDS is only planned for inputs")
    if "DIFFRESISTOR" in attributes and io_type != "LVDS":
        errors.append(f"{where}: {port} DIFFRESISTOR needs IO_TYPE=LVDS")
    if direction == "in":
        for key in ("DRIVE", "SLEWRATE", "OPENDRAIN"):
            if key in attributes:
                errors.append(f"{where}: {port} {key} set on an input")
    if "OPENDRAIN" in attributes and io_type == "LVDS":
        errors.append(f"{where}: {port} OPENDRAIN on a differential port")


def is_clock_ball(info, io_type):
    names = info["function"].split("/")
    if any(re.fullmatch(r"PCLKT\d_\d", name) for name in names):
        return True
    return io_type != "LVDS" and any(re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", name) for name in names)


def check(lpf_path, ports_path):
    balls, by_site = load_database()
    ports, order = read_ports(ports_path)
    errors = []
    locate, iobuf, frequency = parse_lpf(lpf_path, errors)

    # PORT LIST
    for port in order:
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
        if port not in iobuf:
            errors.append(f"{port}: no IOBUF")
    for port, (_, number) in locate.items():
        if port not in ports:
            errors.append(f"{lpf_path}:{number}: LOCATE for unknown port {port}")
    for port, (_, number) in iobuf.items():
        if port not in ports:
            errors.append(f"{lpf_path}:{number}: IOBUF for unknown port {port}")
    for port, (value, number) in frequency.items():
        if port not in CLOCK_PORTS:
            errors.append(f"{lpf_path}:{number}: FREQUENCY on {port}, which is not an input clock")
        elif abs(value - CLOCK_PORTS[port]) > 1e-6:
            errors.append(f"{lpf_path}:{number}: {port} is {value} MHz, the plan says {CLOCK_PORTS[port]}")
    for port in CLOCK_PORTS:
        if port in ports and port not in frequency:
            errors.append(f"{port}: no FREQUENCY")

    # BALLS AND BANKS
    users = defaultdict(list)
    bank_standards = defaultdict(set)
    rows = []
    for port in order:
        if port not in locate or port not in iobuf:
            continue
        ball, number = locate[port]
        attributes, iobuf_number = iobuf[port]
        where = f"{lpf_path}:{number}"
        check_attributes(port, ports[port], attributes, f"{lpf_path}:{iobuf_number}", errors)
        io_type = attributes.get("IO_TYPE")
        if ball not in balls:
            errors.append(f"{where}: {port} on ball {ball}, which {PACKAGE} does not bond out")
            continue
        info = balls[ball]
        users[ball].append(port)
        bank = info["bank"]
        bank_standards[bank].add(io_type)

        plan = plan_for(port)
        if plan is None:
            errors.append(f"{port}: not in the bank plan")
            continue
        planned_bank, planned_type, interface = plan
        if bank != planned_bank:
            errors.append(f"{where}: {port} on {ball} in bank {bank}, the plan puts it in bank {planned_bank}")
        if io_type != planned_type:
            errors.append(f"{where}: {port} is {io_type}, the plan says {planned_type}")

        complement = ""
        if io_type == "LVDS":
            partner = by_site.get((info["row"], info["col"], "B"))
            if info["pio"] != "A" or partner is None:
                errors.append(f"{where}: {port} on {ball} (PIO {info['pio']}) is not the true side of an A/B pair")
            elif BANK_SIDE[bank] not in ("left", "right"):
                errors.append(f"{where}: {port} on {ball} in bank {bank}, LVDS needs a left or right bank")
            else:
                complement = partner
                users[partner].append(f"{port} (complement)")
                if balls[partner]["bank"] != bank:
                    errors.append(f"{where}: {port} complement {partner} is in another bank")

        if port in CLOCK_PORTS and not is_clock_ball(info, io_type):
            errors.append(
                f"{where}: clock {port} on {ball} ({info['function'] or 'no special function'}) "
                "is not a true PCLK input"
            )
        if port in CONFIG_BALLS:
            wanted = CONFIG_BALLS[port]
            if wanted not in info["function"].split("/"):
                errors.append(f"{where}: {port} on {ball} ({info['function'] or 'plain I/O'}), it needs the {wanted} ball")
        rows.append((interface, port, ball, bank, io_type, complement, info["function"]))

    for ball, names in users.items():
        if len(names) > 1:
            errors.append(f"ball {ball} used by {', '.join(names)}")

    for bank, standards in sorted(bank_standards.items()):
        levels = {IO_VCCIO[s] for s in standards if s in IO_VCCIO}
        if len(levels) > 1:
            errors.append(f"bank {bank} mixes VCCIO levels {sorted(levels)} ({', '.join(sorted(standards))})")
        elif levels and bank in BANK_VCCIO and levels != {BANK_VCCIO[bank]}:
            errors.append(f"bank {bank} is planned at {BANK_VCCIO[bank]} V but carries {', '.join(sorted(standards))}")
        elif bank not in BANK_VCCIO:
            errors.append(f"bank {bank} is not in the bank plan")

    capacity = Counter(b["bank"] for b in balls.values())
    used = Counter(balls[ball]["bank"] for ball in users)
    return errors, rows, capacity, used


def print_counts(capacity, used):
    print(f"{'bank':>4} {'side':<7} {'VCCIO':>6} {'used':>5} {'pins':>5}")
    for bank in sorted(capacity):
        vccio = f"{BANK_VCCIO[bank]:.1f} V" if bank in BANK_VCCIO else "-"
        print(f"{bank:>4} {BANK_SIDE.get(bank, '-'):<7} {vccio:>6} {used[bank]:>5} {capacity[bank]:>5}")
    print(f"{'all':>4} {'':<7} {'':>6} {sum(used.values()):>5} {sum(capacity.values()):>5}")


def print_tables(rows):
    headings = ("Port", "Ball", "Bank", "IO_TYPE", "Complement", "Site function")
    for interface in dict.fromkeys(row[0] for row in rows):
        body = [(f"``{r[1]}``", r[2], str(r[3]), r[4], r[5] or "-", r[6] or "-") for r in rows if r[0] == interface]
        widths = [max(len(h), *(len(line[i]) for line in body)) for i, h in enumerate(headings)]
        rule = "  ".join("=" * w for w in widths)
        print(interface)
        print("~" * len(interface))
        print()
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(headings, widths)).rstrip())
        print(rule)
        for line in body:
            print("  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip())
        print(rule)
        print()


def main():
    parser = argparse.ArgumentParser(description=f"Check the pin constraints against the bank plan and the {DEVICE} {PACKAGE} ball map.")
    parser.add_argument("lpf", nargs="?", default=ROOT / "constraints" / "flufftail.lpf")
    parser.add_argument("--ports", default=ROOT / "constraints" / "ports.txt")
    parser.add_argument("--list", action="store_true", help="print the pin tables in reStructuredText")
    args = parser.parse_args()

    try:
        errors, rows, capacity, used = check(args.lpf, args.ports)
    except (InputError, OSError, json.JSONDecodeError) as error:
        print(f"check_lpf: ERROR: {error}", file=sys.stderr)
        return 2

    if args.list:
        print_tables(rows)
    print_counts(capacity, used)
    for message in errors:
        print(f"check_lpf: FAIL: {message}", file=sys.stderr)
    if errors:
        print(f"check_lpf: {len(errors)} problem(s) in {args.lpf}", file=sys.stderr)
        return 1
    print(f"check_lpf: PASS, {len(rows)} ports on {sum(used.values())} balls")
    return 0


if __name__ == "__main__":
    sys.exit(main())
