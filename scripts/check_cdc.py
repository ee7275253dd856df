#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
from collections import defaultdict


class InputError(Exception):
    pass


# CELL LIBRARY
# Output port -> input ports for the combinational cells that may sit in a cone.
COMBINATIONAL = {
    "LUT4": {"Z": ["A", "B", "C", "D"]},
    "PFUMX": {"Z": ["ALUT", "BLUT", "C0"]},
    "L6MUX21": {"Z": ["D0", "D1", "SD"]},
    "CCU2C": {out: ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"]
              for out in ("S0", "S1", "COUT")},
    "DELAYF": {"Z": ["A"]},
    "DELAYG": {"Z": ["A"]},
    "TRELLIS_IO": {"O": ["B"]},
    "$_TBUF_": {"Y": ["A", "E"]},
}
CLOCK_BUFFERS = {"ECLKSYNCB": ("ECLKO", "ECLKI"), "DCCA": ("CLKO", "CLKI"),
                 "TRELLIS_IO": ("O", "B"), "ECLKBRIDGECS": ("ECSOUT", "CLK0")}
CLOCK_ROOTS = {"EHXPLLL", "CLKDIVF", "OSCG"}
IOLOGIC = {"IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F", "IFS1P3DX", "IFS1P3BX",
           "OFS1P3DX", "OFS1P3BX", "IDDR71B", "ODDR71B"}
IOLOGIC_CLOCKS = {"SCLK", "ECLK"}
IOLOGIC_RESETS = {"RST", "CD", "PD"}
IOLOGIC_PAD_INPUTS = {"D"}
SINK_ONLY = {"USRMCLK", "$scopeinfo", "GSR", "SGSR", "JTAGG", "SEDGA", "DTR"}
KNOWN = (set(COMBINATIONAL) | set(CLOCK_BUFFERS) | CLOCK_ROOTS | IOLOGIC | SINK_ONLY
         | {"TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D"})

def param(cell, name, default=""):
    return str(cell["parameters"].get(name, default)).strip()


def split_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def register_name(netlist, cell_name, bit):
    # Flops merged by opt_merge keep every name on one net, so prefer the one the
    # cell was named after at mapping time, which is the register that drives it.
    prefix = cell_name.split("_TRELLIS_FF_Q")[0] if "_TRELLIS_FF_Q" in cell_name else None
    if prefix:
        for name in netlist.names.get(bit, []):
            if split_index(name)[0] == prefix:
                return name
    return netlist.best_name(bit)


class Element:
    def __init__(self, ident, kind, cell_name, cell, domain):
        self.ident = ident
        self.kind = kind          # ff, io, dpram, bram_port, bram, mult, lock, pin
        self.cell_name = cell_name
        self.cell = cell
        self.domain = domain
        self.name = cell_name
        self.out_bit = None
        self.data_bits = []
        self.control_bits = []
        self.enable_bits = []
        self.reset_bits = []
        self.is_meta = False


# NETLIST
class Netlist:
    def __init__(self, path, async_inputs=()):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f"{path}: cannot read netlist ({error})")
        modules = design.get("modules")
        if not modules:
            raise InputError(f"{path}: no modules")
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            tops = [name for name, module in modules.items() if module.get("cells")]
        if len(tops) != 1:
            raise InputError(f"{path}: cannot pick the top module from {sorted(tops)}")
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})

        for name, cell in self.cells.items():
            if cell["type"] not in KNOWN:
                raise InputError(f"cell {name}: type {cell['type']} is not handled "
                                 "(the check expects a netlist after synth_ecp5)")

        # NAMES
        self.names = defaultdict(list)
        self.async_reg_bits = set()
        for net, info in module.get("netnames", {}).items():
            bits = info["bits"]
            attributes = info.get("attributes", {})
            async_reg = str(attributes.get("async_reg", "")).strip().lower() in ("true", "1", "yes") \
                or str(attributes.get("async_reg", "")).strip("0 ") == "1"
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                self.names[bit].append(f"{net}[{index}]" if len(bits) > 1 else net)
                if async_reg:
                    self.async_reg_bits.add(bit)

        # CONNECTIVITY
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                direction = directions.get(port, "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output" or (direction == "inout" and cell["type"] != "TRELLIS_IO"):
                        self.driver[bit] = (name, port, index)
                    else:
                        self.sinks[bit].append((name, port, index))
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
                    self.port_of_bit[bit] = (port, label, info["direction"])
        unknown_inputs = set(async_inputs) - set(self.ports)
        if unknown_inputs:
            raise InputError(f"asynchronous inputs not in the netlist: {sorted(unknown_inputs)}")
        self.async_inputs = set(async_inputs)

    def best_name(self, bit):
        names = [name for name in self.names.get(bit, []) if not name.startswith("$")]
        if not names:
            return f"net{bit}"
        return min(names, key=lambda name: (name.count("."), "_TRELLIS_" in name, len(name), name))

    def bits(self, cell_name, port):
        return [bit for bit in self.cells[cell_name]["connections"].get(port, []) if isinstance(bit, int)]

    def bit(self, cell_name, port):
        bits = self.bits(cell_name, port)
        return bits[0] if bits else None


# CLOCK DOMAINS
class Domains:
    def __init__(self, netlist, aliases):
        self.netlist = netlist
        self.aliases = aliases
        self.names = {}
        self.all_names = {}
        self.warnings = []

    def of_clock(self, bit):
        netlist = self.netlist
        seen = set()
        while bit is not None and bit not in seen:
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if driver is None:
                if bit in netlist.port_of_bit:
                    return self._root(bit, netlist.port_of_bit[bit][1])
                return None
            cell_name, port, _ = driver
            kind = netlist.cells[cell_name]["type"]
            if kind in CLOCK_BUFFERS and port == CLOCK_BUFFERS[kind][0]:
                bit = netlist.bit(cell_name, CLOCK_BUFFERS[kind][1])
                continue
            if kind not in CLOCK_ROOTS:
                self.warnings.append(f"clock {netlist.best_name(bit)} comes from {kind} {cell_name}")
            return self._root(bit, netlist.best_name(bit))
        return None

    def _root(self, bit, name):
        candidates = [name] + self.netlist.names.get(bit, [])
        self.all_names[bit] = set(candidates)
        for candidate in candidates:
            if candidate in self.aliases:
                name = self.aliases[candidate]
                break
        self.names[bit] = name
        return bit

    def report_names(self, domain):
        if isinstance(domain, str) or domain is None:
            return {domain}
        return self.all_names[domain] | {self.names[domain]}

    def name(self, domain):
        if domain is None:
            return "-"
        if isinstance(domain, str):
            return domain
        return self.names[domain]


# ELEMENTS
class Design:
    def __init__(self, netlist, aliases):
        self.netlist = netlist
        self.domains = Domains(netlist, aliases)
        self.elements = []
        self.source_of = {}     # bit -> element for registered outputs
        self.memory_read = {}   # DPR16X4 output bit -> (content element, RAD bits)
        self._build()

    def _new(self, kind, cell_name, cell, domain):
        element = Element(len(self.elements), kind, cell_name, cell, domain)
        self.elements.append(element)
        return element

    def _build(self):
        netlist = self.netlist
        domains = self.domains
        for cell_name, cell in netlist.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            inputs = lambda ports: [b for p in ports for b in netlist.bits(cell_name, p)]

            if kind == "TRELLIS_FF":
                domain = domains.of_clock(netlist.bit(cell_name, "CLK"))
                element = self._new("ff", cell_name, cell, domain)
                q = netlist.bit(cell_name, "Q")
                element.out_bit = q
                if q is not None:
                    self.source_of[q] = element
                    element.name = register_name(netlist, cell_name, q)
                    base = split_index(element.name)[0].rsplit(".", 1)[-1]
                    element.is_meta = q in netlist.async_reg_bits or base.endswith("_meta")
                element.data_bits = inputs(["DI", "M"])
                if param(cell, "CEMUX", "1") not in ("1", "0"):
                    element.control_bits = inputs(["CE"])
                    element.enable_bits = inputs(["CE"])
                if param(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
                    element.reset_bits = inputs(["LSR"])
                else:
                    element.control_bits += inputs(["LSR"])

            elif kind in IOLOGIC:
                domain = domains.of_clock(netlist.bit(cell_name, "SCLK"))
                element = self._new("io", cell_name, cell, domain)
                for port, direction in cell["port_directions"].items():
                    bits = netlist.bits(cell_name, port)
                    if direction == "output":
                        for bit in bits:
                            self.source_of[bit] = element
                    elif port in IOLOGIC_RESETS:
                        element.reset_bits += bits
                    elif port not in IOLOGIC_CLOCKS and not (kind.startswith("I") and port in IOLOGIC_PAD_INPUTS):
                        element.data_bits += bits

            elif kind == "TRELLIS_DPR16X4":
                domain = domains.of_clock(netlist.bit(cell_name, "WCK"))
                element = self._new("dpram", cell_name, cell, domain)
                element.data_bits = inputs(["DI", "WAD"])
                element.control_bits = inputs(["WRE"])
                element.enable_bits = inputs(["WRE"])
                rad = inputs(["RAD"])
                for bit in netlist.bits(cell_name, "DO"):
                    self.memory_read[bit] = (element, rad)

            elif kind == "DP16KD":
                self._block_ram(cell_name, cell)

            elif kind == "MULT18X18D":
                registered = [p for p, v in cell["parameters"].items()
                              if p.startswith("REG_") and p.endswith("_CLK") and str(v).strip() != "NONE"]
                if not registered:
                    continue
                clocks = {str(cell["parameters"][p]).strip() for p in registered}
                if len(clocks) > 1:
                    raise InputError(f"{cell_name}: multiplier registers on several clocks {sorted(clocks)}")
                domain = domains.of_clock(netlist.bit(cell_name, clocks.pop()))
                element = self._new("mult", cell_name, cell, domain)
                for port, direction in cell["port_directions"].items():
                    bits = netlist.bits(cell_name, port)
                    if direction == "output":
                        for bit in bits:
                            self.source_of[bit] = element
                    elif not port.startswith("CLK"):
                        element.data_bits += bits

            elif kind == "EHXPLLL":
                lock = netlist.bit(cell_name, "LOCK")
                if lock is not None:
                    element = self._new("lock", cell_name, cell, "pll_lock")
                    element.name = f"{cell_name}.LOCK"
                    element.out_bit = lock
                    self.source_of[lock] = element

        for bit, (port, label, direction) in netlist.port_of_bit.items():
            if port in netlist.async_inputs and direction == "input":
                element = self._new("pin", label, None, "pins")
                element.name = label
                element.out_bit = bit
                self.source_of[bit] = element

    def _block_ram(self, cell_name, cell):
        netlist = self.netlist
        # In the 36-bit mode port A writes and port B reads, and the read data
        # leaves on the DOA and DOB pins together.
        wide = "36" in (str(int(param(cell, "DATA_WIDTH_A", "0"), 2)) if set(param(cell, "DATA_WIDTH_A", "0")) <= {"0", "1"}
                        else param(cell, "DATA_WIDTH_A"),
                        str(int(param(cell, "DATA_WIDTH_B", "0"), 2)) if set(param(cell, "DATA_WIDTH_B", "0")) <= {"0", "1"}
                        else param(cell, "DATA_WIDTH_B"))
        sides = {}
        for side in ("A", "B"):
            domain = self.domains.of_clock(netlist.bit(cell_name, f"CLK{side}"))
            ports = [p for p in cell["connections"] if re.match(rf"^(DI|AD|CS|WE|CE|OCE|RST){side}\d*$", p)]
            writes = any(isinstance(b, int) or b == "1" for b in cell["connections"].get(f"WE{side}", []))
            if wide:
                writes = side == "A"
            element = self._new("bram_port", f"{cell_name}.port{side}", cell, domain)
            element.name = f"{cell_name}.port{side}"
            element.control_bits = [b for p in ports if not p.startswith("DI") for b in netlist.bits(cell_name, p)]
            element.enable_bits = element.control_bits
            element.data_bits = [b for p in ports if p.startswith("DI") for b in netlist.bits(cell_name, p)]
            if wide and side == "A":
                element.data_bits += [b for p in cell["connections"] if re.match(r"^DIB\d+$", p)
                                      for b in netlist.bits(cell_name, p)]
            if wide and side == "B":
                element.data_bits = []
            for port in cell["connections"]:
                if re.match(rf"^DO{side}\d+$", port) or (wide and side == "B" and re.match(r"^DO[AB]\d+$", port)):
                    for bit in netlist.bits(cell_name, port):
                        self.source_of[bit] = element
            sides[side] = (element, writes)
        writers = {sides[s][0].domain for s in sides if sides[s][1]}
        if len(writers) > 1:
            raise InputError(f"{cell_name}: block RAM written from two clock domains")
        content = self._new("bram", cell_name, cell, writers.pop() if writers else None)
        for side in sides:
            sides[side][0].content = content


# CONES
class Cones:
    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self._domains = {}
        self._sources = {}

    def _step(self, bit):
        """Returns (elements, input bits) one level back from bit."""
        design, netlist = self.design, self.netlist
        if bit in design.source_of:
            return [design.source_of[bit]], []
        if bit in design.memory_read:
            element, rad = design.memory_read[bit]
            return [element], rad
        driver = netlist.driver.get(bit)
        if driver is None:
            return [], []
        cell_name, port, _ = driver
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind in COMBINATIONAL and port in COMBINATIONAL[kind]:
            return [], [b for p in COMBINATIONAL[kind][port] for b in netlist.bits(cell_name, p)]
        if kind == "MULT18X18D":
            return [], [b for p, d in cell["port_directions"].items()
                        if d == "input" and not p.startswith("CLK") for b in netlist.bits(cell_name, p)]
        return [], []

    def domains(self, bit):
        memo = self._domains
        if bit in memo:
            return memo[bit]
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo and not expanded:
                continue
            elements, inputs = self._step(current)
            if not expanded:
                memo[current] = None
                stack.append((current, True))
                for child in inputs:
                    if child not in memo:
                        stack.append((child, False))
            else:
                found = {e.domain for e in elements if e.domain is not None}
                for child in inputs:
                    found |= memo.get(child) or set()
                memo[current] = frozenset(found)
        return memo[bit] or frozenset()

    def sources(self, bits):
        """Elements reached through combinational logic, and whether any path held logic."""
        found = set()
        through_logic = False
        seen = set()
        stack = [(bit, 0) for bit in bits]
        while stack:
            current, depth = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            elements, inputs = self._step(current)
            for element in elements:
                found.add(element)
                if depth > 0 or inputs:
                    through_logic = True
            for child in inputs:
                stack.append((child, depth + 1))
        return found, through_logic


def through_buffers(netlist, bit):
    """Follows pads and one-input LUTs (buffers, inverters), which cannot glitch."""
    for _ in range(8):
        driver = netlist.driver.get(bit)
        if driver is None:
            return bit
        cell_name, port, _ = driver
        cell = netlist.cells[cell_name]
        if cell["type"] == "TRELLIS_IO" and port == "O":
            bit = netlist.bit(cell_name, "B")
            continue
        if cell["type"] != "LUT4":
            return bit
        init = param(cell, "INIT").rjust(16, "0")
        used = [p for k, p in enumerate("ABCD")
                if any(lut(init, *[(i >> j) & 1 for j in range(4)]) != lut(init, *[((i ^ (1 << k)) >> j) & 1
                                                                                for j in range(4)])
                       for i in range(16))]
        if len(used) != 1 or netlist.bit(cell_name, used[0]) is None:
            return bit
        bit = netlist.bit(cell_name, used[0])
    return bit


# SYNCHRONIZERS
class Crossing:
    def __init__(self, destination, sources, kind):
        self.destination = destination
        self.sources = sources
        self.kind = kind            # data, reset, memory
        self.category = None        # sync2, reset_sync, gray, handshake, fifo_memory, unsync
        self.reason = ""
        self.control = ""
        self.second = None
        self.routed = ""
        self.waiver = None
        self.group = None
        self.delay = None
        self.opaque = False


def fanout(netlist, bit):
    readers = [(cell_name, port) for cell_name, port, _ in netlist.sinks.get(bit, [])]
    port = netlist.port_of_bit.get(bit)
    if port and port[2] == "output":
        readers.append((f"<port {port[1]}>", ""))
    return readers


def find_crossings(design, cones):
    netlist = design.netlist
    crossings = []
    for element in design.elements:
        if element.domain is None or element.kind in ("lock", "pin", "bram"):
            continue
        groups = [("data", element.data_bits + element.control_bits), ("reset", element.reset_bits)]
        for kind, bits in groups:
            foreign = set()
            for bit in bits:
                foreign |= cones.domains(bit)
            foreign.discard(element.domain)
            if not foreign:
                continue
            found, _ = cones.sources(bits)
            sources = sorted((s for s in found if s.domain not in (None, element.domain)),
                             key=lambda s: s.name)
            crossing = Crossing(element, sources, kind)
            if kind == "data" and any(s.kind in ("dpram", "bram") for s in sources):
                crossing.kind = "memory"
            crossings.append(crossing)
        content = getattr(element, "content", None)
        if element.kind == "bram_port" and content is not None and content.domain not in (None, element.domain):
            reads = any(netlist.sinks.get(b) for b, e in design.source_of.items() if e is element)
            if reads:
                crossings.append(Crossing(element, [content], "memory"))
    return crossings


def classify(design, cones, crossings):
    netlist = design.netlist
    sync_outputs = {}

    # TWO-FLOP CHAINS
    for crossing in crossings:
        destination = crossing.destination
        if destination.kind != "ff" or not destination.is_meta or crossing.kind == "memory":
            continue
        if crossing.kind == "reset" and destination.data_bits:
            feeder = design.source_of.get(destination.data_bits[0])
            if feeder is not None and feeder.kind == "ff" and feeder.is_meta and feeder.domain == destination.domain:
                crossing.category = "reset_sync"
                crossing.control = "second stage"
                continue
        readers = fanout(netlist, destination.out_bit)
        if len(readers) != 1:
            crossing.category = "unsync"
            crossing.reason = f"first synchronizer flop read by {len(readers)} places"
            continue
        cell_name, port = readers[0]
        second = design.source_of.get(netlist.bit(cell_name, "Q")) if cell_name in netlist.cells else None
        if second is None or second.kind != "ff" or port not in ("DI", "M") or second.domain != destination.domain:
            crossing.category = "unsync"
            crossing.reason = f"first synchronizer flop feeds {cell_name} {port}, not a second flop"
            continue
        if crossing.kind == "reset":
            if any(isinstance(b, int) for b in destination.data_bits) and \
                    cones.domains(destination.data_bits[0]) - {destination.domain}:
                crossing.category = "unsync"
                crossing.reason = "reset synchronizer with foreign data input"
                continue
            # A gate ahead of the asynchronous reset can glitch it asserted, so
            # only one flop, pin or lock output (through buffers) may drive it.
            if len(crossing.sources) != 1 or len(destination.reset_bits) != 1 or \
                    through_buffers(netlist, destination.reset_bits[0]) != crossing.sources[0].out_bit:
                crossing.category = "unsync"
                crossing.reason = "logic ahead of the reset synchronizer"
                continue
            crossing.category = "reset_sync"
        else:
            direct = [netlist.driver.get(b) for b in destination.data_bits]
            sources = crossing.sources
            source_bits = {s.out_bit for s in sources}
            if len(sources) != 1 or through_buffers(netlist, destination.data_bits[0]) not in source_bits \
                    or destination.control_bits \
                    and cones.domains(destination.control_bits[0]) - {destination.domain}:
                crossing.category = "unsync"
                crossing.reason = "logic ahead of the synchronizer" if direct else "no direct source"
                continue
            crossing.category = "sync2"
        crossing.second = second
        if crossing.category == "sync2":
            sync_outputs[second.ident] = crossing

    # HELD DATA AND FIFO MEMORY
    for crossing in crossings:
        if crossing.category is not None:
            continue
        destination = crossing.destination
        found, _ = cones.sources(destination.enable_bits)
        if crossing.kind == "memory":
            # A read address or enable register that advances only on the
            # synchronized pointer qualifies the read one cycle ahead.
            for register in list(found):
                if register.kind == "ff" and register.domain == destination.domain:
                    found |= cones.sources(register.control_bits + register.data_bits)[0]
        controls = sorted({sync_outputs[e.ident].destination.name for e in found
                           if e.ident in sync_outputs and e.domain == destination.domain})
        if crossing.kind == "reset":
            crossing.category = "unsync"
            crossing.reason = "asynchronous reset from another domain without a reset synchronizer"
        elif destination.kind == "ff" and destination.is_meta:
            crossing.category = "unsync"
            crossing.reason = "synchronizer flop fed through logic or a memory"
        elif controls:
            crossing.category = "fifo_memory" if crossing.kind == "memory" else "handshake"
            crossing.control = bus_label(controls)
        else:
            crossing.category = "unsync"
            crossing.reason = ("memory read not qualified by a synchronized pointer" if crossing.kind == "memory"
                               else "no synchronizer and no enable from a synchronized toggle")
    return sync_outputs


# GRAY BUSES
def group_buses(design, crossings, gray_check):
    groups = defaultdict(list)
    for crossing in crossings:
        if crossing.category == "sync2":
            base = split_index(crossing.destination.name)[0]
            groups[(crossing.destination.domain, base)].append(crossing)
    for (domain, base), members in groups.items():
        if len(members) < 2:
            continue
        by_source = defaultdict(list)
        for crossing in members:
            by_source[split_index(crossing.sources[0].name)[0]].append(crossing)
        # Scalar flags that share one synchronizer instance are independent
        # bits. A vector bit among them makes the group a bus.
        if all(split_index(c.sources[0].name)[1] is None for c in members):
            continue
        for crossing in members:
            crossing.group = base
        if len(by_source) > 1:
            for crossing in members:
                crossing.category = "unsync"
                crossing.reason = "multi-bit bus from " + ", ".join(sorted(by_source)) + " is not one Gray register"
            continue
        verdict = gray_check([c.sources[0] for c in members])
        for crossing in members:
            if verdict:
                crossing.category = "unsync"
                crossing.reason = verdict
            else:
                crossing.category = "gray"


# The proof evaluates the next-state logic of the bus for every value of its
# state and of the free nets at once, one bit of a Python integer per case.
GRAY_MAX_INPUTS = 24


class GrayProof:
    """Exhaustive proof that a register changes at most one bit per clock.

    Two structures are accepted: a counter in Gray code, whose next value
    depends on itself alone, and a register loaded from a Gray encoder of a
    binary counter, in which the pair keeps gray == bin ^ (bin >> 1). Nets
    outside that state are left free, which only adds cases, so a pass holds
    for the real logic as well.
    """

    EXTERNAL = "external"

    def __init__(self, design):
        self.design = design
        self.netlist = design.netlist
        self._support = {}

    def support(self, bit):
        """Flops behind a net through combinational cells, with EXTERNAL for ports, memories and other cells."""
        memo = self._support
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo and not expanded:
                continue
            source = self.design.source_of.get(current)
            if source is not None:
                memo[current] = frozenset([source if source.kind == "ff" else self.EXTERNAL])
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or current in self.design.memory_read:
                memo[current] = frozenset([self.EXTERNAL])
                continue
            cell_name, port, _ = driver
            kind = self.netlist.cells[cell_name]["type"]
            if kind not in ("LUT4", "CCU2C", "PFUMX", "L6MUX21"):
                memo[current] = frozenset([self.EXTERNAL])
                continue
            children = [b for p in COMBINATIONAL[kind][port] for b in self.netlist.bits(cell_name, p)]
            if not expanded:
                memo[current] = frozenset()
                stack.append((current, True))
                stack.extend((child, False) for child in children if child not in memo)
            else:
                found = frozenset()
                for child in children:
                    found |= memo.get(child, frozenset())
                memo[current] = found
        return memo[bit]

    def check(self, registers):
        registers = sorted(registers, key=lambda r: split_index(r.name)[1] or 0)
        if any(r.kind != "ff" for r in registers):
            return "bus source is not a flop"
        domain = registers[0].domain
        behind = set()
        for register in registers:
            for bit in register.data_bits:
                behind |= self.support(bit)
        flops = {f for f in behind if f != self.EXTERNAL and f.domain == domain and f not in registers}

        # The binary counter is the rest of the state behind the register.
        # Synthesis merges its top bit with the Gray register's, since both
        # hold the same value. Its bits are put in order by counting it up.
        candidates = [None]
        if len(flops) == len(registers) - 1:
            flops.add(registers[-1])
        if len(flops) == len(registers):
            counter = self.count_order(sorted(flops, key=lambda f: f.name))
            if counter:
                candidates.append(counter)
        verdicts = []
        for counter in candidates:
            for cut in ("outside", "mixed"):
                verdict = self.prove(registers, counter, cut)
                if verdict is None:
                    return None
                verdicts.append(verdict)
        decided = [v for v in verdicts if not v.startswith("Gray check undecided")]
        return (decided or verdicts)[-1]

    def cone(self, state, cut):
        """Cells of the next-state logic in evaluation order, and the free nets.

        The "outside" cut frees only nets that no state reaches, the "mixed"
        cut also those that other state reaches.
        """
        netlist = self.netlist
        state_set = set(state)
        state_bits = {f.out_bit for f in state}
        order, free, seen = [], [], set()

        def visit(bit):
            stack = [(bit, False)]
            while stack:
                current, done = stack.pop()
                if done:
                    order.append(current)
                    continue
                if current in seen or not isinstance(current, int):
                    continue
                seen.add(current)
                if current in state_bits:
                    continue
                behind = self.support(current)
                driver = netlist.driver.get(current)
                if not behind & state_set or (cut == "mixed" and behind - state_set) or driver is None \
                        or current in self.design.source_of or current in self.design.memory_read:
                    free.append(current)
                    continue
                cell_name, port, _ = driver
                stack.append((current, True))
                kind = netlist.cells[cell_name]["type"]
                stack.extend((b, False) for p in COMBINATIONAL[kind][port] for b in netlist.bits(cell_name, p))

        for flop in state:
            for port in ("DI", "M", "CE", "LSR"):
                for bit in netlist.bits(flop.cell_name, port):
                    visit(bit)
        return order, free

    def count_order(self, flops):
        """Orders the bits of a binary counter by counting it up from zero, or None."""
        for cut in ("outside", "mixed"):
            order, free = self.cone(flops, cut)
            if len(free) <= 10:
                ranked = self.count_up(flops, order, free)
                if ranked:
                    return ranked
        return None

    def count_up(self, flops, order, free):
        size = 1 << len(free)
        full = (1 << size) - 1
        valid, ranked = full, []
        for _ in flops:
            values = {f.out_bit: (full if f in ranked else 0) for f in flops}
            values.update(leaf_patterns(free, size, full))
            evaluate_masks(self.netlist, order, values, full)
            after = {f: next_mask(f, values, full) for f in flops}
            chosen = None
            for flop in flops:
                if flop in ranked:
                    continue
                alone = valid & after[flop]
                for other in flops:
                    if other is not flop:
                        alone &= ~after[other]
                if alone:
                    chosen, valid = flop, alone
                    break
            if chosen is None:
                return None
            ranked.append(chosen)
        return ranked

    def prove(self, gray, counter, cut):
        netlist = self.netlist
        state = list(gray) + [f for f in (counter or []) if f not in gray]
        order, free = self.cone(state, cut)
        leaves = [f.out_bit for f in (counter if counter else gray)] + free
        if len(leaves) > GRAY_MAX_INPUTS:
            return f"Gray check undecided: {len(leaves)} inputs to the next-state logic, at most {GRAY_MAX_INPUTS}"

        size = 1 << len(leaves)
        full = (1 << size) - 1
        values = leaf_patterns(leaves, size, full)
        if counter:
            for position, flop in enumerate(gray):
                above = values[counter[position + 1].out_bit] if position + 1 < len(counter) else 0
                values[flop.out_bit] = values[counter[position].out_bit] ^ above
        evaluate_masks(netlist, order, values, full)

        next_value = lambda flop: next_mask(flop, values, full)

        old = [values[f.out_bit] for f in gray]
        new = [next_value(f) for f in gray]
        if counter:
            start = lambda flops: [1 if param(f.cell, "REGSET", "RESET") == "SET" else 0 for f in flops]
            gray_initial, counter_initial = start(gray), start(counter)
            expected = [counter_initial[i] ^ (counter_initial[i + 1] if i + 1 < len(counter) else 0)
                        for i in range(len(gray))]
            if gray_initial != expected:
                return "Gray register does not start at the encoding of its counter"
            counter_new = [next_value(f) for f in counter]
            for position in range(len(gray)):
                above = counter_new[position + 1] if position + 1 < len(counter) else 0
                broken = new[position] ^ counter_new[position] ^ above
                if broken:
                    return (f"not proven Gray: {gray[position].name} does not follow the encoding of "
                            f"its counter ({case_text(leaves, broken)})")
        changed = [a ^ b for a, b in zip(old, new)]
        zero = full
        for bits in new:
            zero &= ~bits
        two = 0
        for i in range(len(changed)):
            for j in range(i + 1, len(changed)):
                two |= changed[i] & changed[j]
        two &= ~zero & full
        if two:
            case = (two & -two).bit_length() - 1
            before = "".join(str(m >> case & 1) for m in reversed(old))
            after = "".join(str(m >> case & 1) for m in reversed(new))
            count = sum(m >> case & 1 for m in changed)
            return f"not proven Gray: {count} bits change in one step ({before} to {after}) in a case of the free nets"
        return None


def leaf_patterns(leaves, size, full):
    """Every combination of the leaves, one case per bit of a mask."""
    values = {}
    for index, bit in enumerate(leaves):
        pattern, width = ((1 << (1 << index)) - 1) << (1 << index), 2 << index
        while width < size:
            pattern |= pattern << width
            width *= 2
        values[bit] = pattern & full
    return values


def next_mask(flop, values, full):
    """A flop's next state in every case, from its data, enable and set or reset."""
    cell = flop.cell
    current = values[flop.out_bit]
    reset = full if param(cell, "REGSET", "RESET") == "SET" else 0
    data = pin_mask(cell, "DI", values, full)
    if data is None:
        data = pin_mask(cell, "M", values, full) or 0
    cemux = param(cell, "CEMUX", "1")
    enable = full if cemux == "1" else 0 if cemux == "0" else pin_mask(cell, "CE", values, full) or 0
    if cemux == "INV":
        enable ^= full
    loaded = (enable & data) | (~enable & current & full)
    clear = pin_mask(cell, "LSR", values, full) or 0
    if param(cell, "LSRMUX", "LSR") == "INV":
        clear ^= full
    return (clear & reset) | (~clear & loaded & full)


def case_text(leaves, mask):
    case = (mask & -mask).bit_length() - 1
    return f"case {case} of {1 << len(leaves)}"


def pin_mask(cell, port, values, full):
    bits = cell["connections"].get(port)
    if not bits:
        return None
    bit = bits[0]
    if isinstance(bit, int):
        return values.get(bit, 0)
    return full if str(bit) == "1" else 0


def lut_mask(init, inputs, full):
    init = init.rjust(16, "0")
    result = 0
    for index in range(16):
        if init[15 - index] != "1":
            continue
        term = full
        for position, value in enumerate(inputs):
            term &= value if index >> position & 1 else ~value & full
            if not term:
                break
        result |= term
    return result


def evaluate_masks(netlist, order, values, full):
    done = set()

    def get(cell_name, port):
        bits = netlist.cells[cell_name]["connections"].get(port, ["0"])
        bit = bits[0]
        if isinstance(bit, int):
            return values.get(bit, 0)
        return full if str(bit) == "1" else 0

    def put(cell_name, port, value):
        bits = netlist.cells[cell_name]["connections"].get(port, [])
        if bits and isinstance(bits[0], int):
            values[bits[0]] = value

    for bit in order:
        cell_name = netlist.driver[bit][0]
        if cell_name in done:
            continue
        done.add(cell_name)
        cell = netlist.cells[cell_name]
        kind = cell["type"]
        if kind == "LUT4":
            put(cell_name, "Z", lut_mask(param(cell, "INIT"), [get(cell_name, p) for p in "ABCD"], full))
        elif kind == "PFUMX":
            select = get(cell_name, "C0")
            put(cell_name, "Z", (select & get(cell_name, "ALUT")) | (~select & get(cell_name, "BLUT") & full))
        elif kind == "L6MUX21":
            select = get(cell_name, "SD")
            put(cell_name, "Z", (select & get(cell_name, "D1")) | (~select & get(cell_name, "D0") & full))
        else:
            carry = get(cell_name, "CIN")
            for half in (0, 1):
                init = param(cell, f"INIT{half}")
                inject = param(cell, f"INJECT1_{half}", "YES") == "YES"
                inputs = [get(cell_name, f"{p}{half}") for p in "ABCD"]
                lut4 = lut_mask(init, inputs, full)
                lut2 = lut_mask(init, inputs[:2] + [0, 0], full)
                put(cell_name, f"S{half}", lut4 ^ (0 if inject else carry))
                carry = (~lut4 & (0 if inject else lut2) & full) | (lut4 & carry)
            put(cell_name, "COUT", carry)


def lut(init, a, b, c, d):
    init = init.rjust(16, "0")
    return int(init[15 - (a | b << 1 | c << 2 | d << 3)] == "1")


# DOCUMENTED BOUNDS
CLOCK_PHRASES = {
    "camera word clock": {"cam0_word_clk", "cam1_word_clk"},
    "pins": {"pins"},
    "pll lock": {"pll_lock"},
    "every pll domain": {"sys_clk", "engine_clk", "ctrl_clk", "sdram_pad_clk"},
    "each fifo side": {"*"},
    "the other": {"*"},
}


def clock_set(phrase, known):
    result = set()
    for part in [p.strip() for p in phrase.split(",") if p.strip()]:
        key = part.lower()
        if key in CLOCK_PHRASES:
            result |= CLOCK_PHRASES[key]
        elif part in known:
            result.add(part)
        else:
            raise InputError(f"clock table: cannot read clock '{part}'")
    return result


def read_clock_doc(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")

    def tables_in(section):
        try:
            start = next(i for i, line in enumerate(lines) if line.strip() == section
                         and i + 1 < len(lines) and set(lines[i + 1].strip()) == {"-"})
        except StopIteration:
            raise InputError(f"{path}: no '{section}' section")
        end = next((i for i in range(start + 2, len(lines)) if i + 1 < len(lines)
                    and lines[i + 1].strip() and set(lines[i + 1].strip()) == {"-"}
                    and len(lines[i + 1].strip()) == len(lines[i].strip())), len(lines))
        return lines[start:end]

    def parse_table(block):
        rules = [i for i, line in enumerate(block) if re.match(r"^=+( +=+)+\s*$", line)]
        if len(rules) < 3:
            raise InputError(f"{path}: table without three rule lines")
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", block[rules[0]])]
        rows = []
        for line in block[rules[1] + 1:rules[2]]:
            if not line.strip():
                continue
            cells = [line[a:b if k + 1 < len(spans) else None].strip() if a < len(line) else ""
                     for k, (a, b) in enumerate(spans)]
            if line[:spans[0][1]].strip() == "" and rows:
                rows[-1] = [" ".join(x for x in (old, new) if x) for old, new in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        return rows

    clock_rows = parse_table(tables_in("Clocks"))
    known = set()
    periods = {}
    period = None
    follows = False                     # a name list ending in a comma goes on in the next row
    for row in clock_rows:
        names = {name.strip() for name in row[0].split(",") if name.strip()}
        known |= names
        match = re.match(r"^([0-9.]+) MHz\b", row[1]) if len(row) > 1 else None
        if match:
            period = 1000.0 / float(match.group(1))
        elif not (follows and len(row) > 1 and not row[1]):
            raise InputError(f"{path}: cannot read the frequency '{row[1] if len(row) > 1 else ''}' of {row[0]}")
        for clock in names:
            periods[clock] = period
        follows = row[0].rstrip().endswith(",")
    crossing_rows = parse_table(tables_in("Crossings"))
    if not crossing_rows:
        raise InputError(f"{path}: empty crossing table")
    rows = []
    for crossing, what, synchronizer, bound in crossing_rows:
        if " to " not in crossing:
            raise InputError(f"{path}: cannot read crossing '{crossing}'")
        source, destination = crossing.split(" to ", 1)
        match = re.match(r"^(skew and delay|skew|settle) < ([0-9.]+) ns$", bound)
        if match:
            limit = (match.group(1), float(match.group(2)))
        elif bound.startswith("none"):
            limit = None
        else:
            raise InputError(f"{path}: cannot read bound '{bound}'")
        row = {"source": clock_set(source, known), "destination": clock_set(destination, known),
               "what": what, "synchronizer": synchronizer, "limit": limit, "text": crossing}
        # A Gray bus steps once per source cycle and is sampled once per
        # destination cycle, so its bound is the shorter of the two periods.
        if limit and any(word in synchronizer.lower() for word in ROW_KINDS["gray"]):
            ends = {c for c in row["source"] | row["destination"] if c != "*"}
            if "*" in row["source"] | row["destination"]:
                ends |= known
            shortest = min(periods.get(c, float("inf")) for c in ends)
            if limit[1] > shortest + 1e-9:
                raise InputError(f"{path}: bound {limit[1]:.1f} ns of '{crossing}' ({what}) is longer than "
                                 f"the shorter clock period, {shortest:.3f} ns")
        rows.append(row)
    return rows, known


ROW_KINDS = {
    "gray": ("gray", "async_fifo"),
    "fifo_memory": ("async_fifo", "gray"),
    "handshake": ("handshake", "held data"),
    "held": ("held",),
}


def matching_rows(rows, source, destination):
    return [row for row in rows
            if (source in row["source"] or "*" in row["source"])
            and (destination in row["destination"] or "*" in row["destination"])]


# ROUTED DELAYS
# Inputs of a packed cell that are written on a clock edge, not passed through.
CLOCKED_INPUTS = re.compile(r"^(CLK|LSR|CE|WCK|WRE|WD\d*|WAD\d*|CLK[AB]|CE[AB]|OCE[AB]|WE[AB]|RST[AB]|CS[AB]\d*|DI[AB]\d*|AD[AB]\d*)$")
COMB_OUTPUTS = re.compile(r"^(F\d?|OFX\d?|FCO)$")
TRACED_PORTS = {"data": ("DI", "M", "CE"), "reset": ("LSR",)}


def clock_of_event(event):
    return event.split()[-1].replace("$glbnet$", "") if event.startswith("posedge") else None


OPAQUE = "through logic"


class RoutedReport:
    """Routed nets, their delays and the cell arcs that nextpnr reported."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f"{path}: cannot read report ({error})")
        for section in ("detailed_net_timings", "critical_paths"):
            if not report.get(section):
                raise InputError(f"{path}: no '{section}' section (run nextpnr with --report and --detailed-timing-report)")
        self.inputs = defaultdict(list)    # sink cell -> [(port, driver cell, driver port, delay)]
        for net in report["detailed_net_timings"]:
            try:
                driver, driver_port = net["driver"], net["port"]
                for endpoint in net["endpoints"]:
                    delay = endpoint["delay"]
                    delay = delay if isinstance(delay, list) else [delay]
                    self.inputs[endpoint["cell"]].append((endpoint["port"], driver, driver_port,
                                                          float(min(delay)), float(max(delay))))
            except (KeyError, TypeError, ValueError) as error:
                raise InputError(f"{path}: cannot read net entry {str(net)[:80]} ({error})")
        # Cell delays come from the steps of the reported paths. An arc that no
        # path shows takes the largest delay seen into the same output.
        self.arcs, self.clock_to_out, self.setup, self.into = {}, {}, {}, defaultdict(float)
        self.pairs = []
        for entry in report["critical_paths"]:
            total = 0.0
            try:
                for step in entry["path"]:
                    delay = float(step["delay"])
                    total += delay
                    source, sink = step["from"]["port"], step["to"]["port"]
                    if step["type"] == "logic":
                        self.arcs[(source, sink)] = max(delay, self.arcs.get((source, sink), 0.0))
                        self.into[sink] = max(delay, self.into[sink])
                    elif step["type"] == "clk-to-q":
                        self.clock_to_out[source] = max(delay, self.clock_to_out.get(source, 0.0))
                    elif step["type"] == "setup":
                        self.setup[sink] = max(delay, self.setup.get(sink, 0.0))
                last = entry["path"][-1]["to"]["cell"]
            except (KeyError, TypeError, ValueError, IndexError) as error:
                raise InputError(f"{path}: cannot read critical path {entry.get('from')} -> {entry.get('to')} ({error})")
            self.pairs.append((clock_of_event(entry.get("from", "")), clock_of_event(entry.get("to", "")), last, total))
        if not self.clock_to_out:
            raise InputError(f"{path}: the critical paths give no clock-to-out delay")

    def pair_worst(self, domains, source, destination):
        """Delay of the worst path that nextpnr reports between two clocks, or None."""
        wanted = lambda clock, domain: clock is not None and clock.split("$")[0] in domains.report_names(domain)
        found = [total for start, end, _, total in self.pairs if wanted(start, source) and wanted(end, destination)]
        return max(found) if found else None

    def arc(self, source_port, sink_port):
        if (source_port, sink_port) in self.arcs:
            return self.arcs[(source_port, sink_port)]
        if sink_port in self.into:
            return self.into[sink_port]
        return None

    def arrival(self, cell, port, sources, memo, stack=()):
        """Earliest and latest arrival at a cell output from the source cells, or None.

        The earliest arrival takes the shorter routing delay of each net but the
        reported cell delays, which nextpnr gives only as a maximum.
        """
        key = (cell, port)
        if key in memo:
            return memo[key]
        if cell in sources:
            launch = self.clock_to_out.get(port, max(self.clock_to_out.values()))
            memo[key] = (launch, launch)
            return memo[key]
        if not COMB_OUTPUTS.match(port) or key in stack or len(stack) > 64:
            memo[key] = None
            return None
        if cell not in self.inputs:
            # The detailed report lists no net into a LUT input, so a path
            # through logic is bounded by its clock pair instead.
            memo[key] = OPAQUE
            return OPAQUE
        result = None
        for input_port, driver, driver_port, shortest, longest in self.inputs.get(cell, []):
            if CLOCKED_INPUTS.match(input_port):
                continue
            before = self.arrival(driver, driver_port, sources, memo, stack + (key,))
            if before is None:
                continue
            if before is OPAQUE:
                memo[key] = OPAQUE
                return OPAQUE
            cell_delay = self.arc(input_port, port)
            if cell_delay is None:
                raise InputError(f"report: no delay known for {cell} {input_port} -> {port}")
            here = (before[0] + shortest + cell_delay, before[1] + longest + cell_delay)
            result = here if result is None else (min(result[0], here[0]), max(result[1], here[1]))
        memo[key] = result
        return result

    def arrivals(self, destination, ports):
        """Latest routed arrival, setup included, at each traced input of a register, whatever its source."""
        found = []
        for port, _, _, _, longest in self.inputs.get(destination, []):
            if port in ports:
                found.append(longest + self.setup.get(port, max(self.setup.values(), default=0.0)))
        return found

    def path_delays(self, destination, ports, sources):
        """Earliest and latest routed arrival, setup included, at each traced input of the destination."""
        memo = {}
        found = []
        for port, driver, driver_port, shortest, longest in self.inputs.get(destination, []):
            if port not in ports:
                continue
            before = self.arrival(driver, driver_port, sources, memo)
            if before is OPAQUE:
                return OPAQUE
            if before is not None:
                setup = self.setup.get(port, max(self.setup.values(), default=0.0))
                found.append((before[0] + shortest + setup, before[1] + longest + setup))
        return found


def check_routed(design, crossings, rows, report_path):
    report = RoutedReport(report_path)
    failures = []
    name = design.domains.name
    buses = defaultdict(list)
    worst_at = defaultdict(float)
    for crossing in crossings:
        destination = crossing.destination
        label = split_index(destination.name)[0]
        if destination.kind != "ff":
            crossing.routed = "by its pointer"
            continue
        timed = [s for s in crossing.sources if s.kind not in ("lock", "pin")]
        if not timed:
            crossing.routed = "not timed (no flop source)"
            continue
        if crossing.kind == "memory":
            # nextpnr times a distributed RAM from its read address only and
            # never from its write clock. A FIFO is bounded by its pointer. A
            # held memory with a numeric bound is bounded by the latest routed
            # arrival at its read register, which runs through the RAM output
            # and every net behind it, and a bound of none leaves it untimed.
            if not crossing.waiver:
                crossing.routed = "by its pointer"
                continue
            source_domain, destination_domain = name(timed[0].domain), name(destination.domain)
            limit = bound_for(rows, crossing, source_domain, destination_domain)
            if limit is None:
                if any(row["limit"] is None for row in held_rows(rows, source_domain, destination_domain)):
                    crossing.routed = "not timed (distributed RAM, held)"
                else:
                    failures.append(f"{label}: no bound for the held memory read {source_domain} -> "
                                    f"{destination_domain} in the clock table")
                    crossing.routed = "NOT TIMED"
                continue
            arrivals = report.arrivals(destination.cell_name, TRACED_PORTS["data"])
            if not arrivals:
                failures.append(f"{destination.name}: no routed net into the held memory's read register "
                                f"{destination.cell_name} in the report")
                crossing.routed = "MISSING"
                continue
            crossing.delay = max(arrivals)
            crossing.routed = f"{crossing.delay:.3f} ns"
            if crossing.delay >= limit:
                failures.append(f"{label}: routed arrival at the held memory's read register is "
                                f"{crossing.delay:.3f} ns, bound {limit:.1f} ns")
            continue
        sources = {s.cell_name for s in timed}
        delays = report.path_delays(destination.cell_name, TRACED_PORTS[crossing.kind], sources)
        if delays is OPAQUE:
            worst = report.pair_worst(design.domains, timed[0].domain, destination.domain)
            if worst is None:
                failures.append(f"{destination.name}: path through logic and no clock-to-clock path "
                                f"{name(timed[0].domain)} -> {name(destination.domain)} in the report")
                crossing.routed = "MISSING"
                continue
            delays = [(0.0, worst)]
            crossing.opaque = True
        if not delays:
            failures.append(f"{destination.name}: no routed path from {bus_label(sorted(s.name for s in timed))} "
                            "in the report")
            crossing.routed = "MISSING"
            continue
        crossing.delay = max(d[1] for d in delays)
        crossing.routed = f"{crossing.delay:.3f} ns" + (" (clock pair worst)" if crossing.opaque else "")
        worst_at[destination.cell_name] = max(worst_at[destination.cell_name], crossing.delay)
        if crossing.opaque and crossing.category == "gray":
            failures.append(f"{destination.name}: a Gray bus bit passes through logic")
        source_domain = name(timed[0].domain)
        if crossing.category == "gray":
            buses[(destination.domain, crossing.group)].append((crossing, min(d[0] for d in delays), crossing.delay))
        elif crossing.category in ("handshake", "unsync"):
            if crossing.category == "unsync" and not crossing.waiver:
                continue
            limit = bound_for(rows, crossing, source_domain, name(destination.domain))
            if limit is None:
                failures.append(f"{label}: no settle bound for {source_domain} -> {name(destination.domain)} "
                                "in the clock table")
            elif crossing.delay >= limit:
                failures.append(f"{label}: routed path {source_domain} -> {name(destination.domain)} "
                                f"is {crossing.delay:.3f} ns, bound {limit:.1f} ns")
    # A Gray bus must keep both the skew between its bits and each bit's
    # delay under the bound, or the destination can see two steps at once.
    for (domain, group), entries in buses.items():
        source_domain = name(entries[0][0].sources[0].domain)
        skew = max(e[2] for e in entries) - min(e[1] for e in entries)
        longest = max(e[2] for e in entries)
        limit = bound_for(rows, entries[0][0], source_domain, name(domain), whole=True)
        for crossing, _, _ in entries:
            crossing.routed = f"skew {skew:.3f} ns, longest {longest:.3f} ns"
        if limit is None:
            failures.append(f"{group}: no skew bound for {source_domain} -> {name(domain)} in the clock table")
        elif skew >= limit[1] or (limit[0] == "skew and delay" and longest >= limit[1]):
            failures.append(f"{group}: skew {skew:.3f} ns, longest {longest:.3f} ns, bound {limit[0]} < {limit[1]:.1f} ns")
    # Every clock-to-clock path that nextpnr reports must end at a crossing
    # found here, no later than the delay found for it.
    for source, destination, cell, total in report.pairs:
        if source is None or destination is None or source == destination:
            continue
        if cell not in worst_at:
            failures.append(f"report path {source} -> {destination} ends at {cell}, which is no timed crossing here")
        elif total > worst_at[cell] + 0.001:
            failures.append(f"report path {source} -> {destination} to {cell} is {total:.3f} ns, "
                            f"more than the {worst_at[cell]:.3f} ns found here")
    return failures


def held_rows(rows, source, destination):
    return [row for row in matching_rows(rows, source, destination) if "held" in row["synchronizer"].lower()]


def bound_for(rows, crossing, source, destination, whole=False):
    words = ROW_KINDS.get(crossing.category if not crossing.waiver else "held", ())
    limits = [row["limit"] for row in matching_rows(rows, source, destination)
              if row["limit"] and any(w in row["synchronizer"].lower() for w in words)]
    if not limits:
        return None
    tightest = min(limits, key=lambda limit: limit[1])
    return tightest if whole else tightest[1]


# WAIVERS
def read_waivers(path):
    waivers = []
    if path is None:
        return waivers
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        if len(parts) < 2 or len(parts[1].split()) < 4:
            raise InputError(f"{path}:{number}: a waiver needs a destination pattern and a written reason")
        waivers.append({"pattern": parts[0], "reason": parts[1], "used": False, "line": number})
    return waivers


def waiver_match(name, pattern):
    """Shell-style match in which only * and ? are wildcards, so bus indices stay literal."""
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    return re.fullmatch(expression, name) is not None


def apply_waivers(crossings, waivers):
    for crossing in crossings:
        if crossing.category != "unsync":
            continue
        for waiver in waivers:
            if waiver_match(crossing.destination.name, waiver["pattern"]):
                crossing.waiver = waiver
                waiver["used"] = True
                break


# REPORT
CATEGORY_TEXT = {
    "sync2": "two-flop synchronizer",
    "reset_sync": "reset synchronizer",
    "gray": "Gray bus, two flops",
    "handshake": "held data, handshake",
    "fifo_memory": "FIFO memory",
    "unsync": "UNSYNCHRONIZED",
}


def bus_label(names):
    bases = defaultdict(list)
    for name in names:
        base, index = split_index(name)
        bases[base].append(index)
    labels = []
    for base, indices in sorted(bases.items()):
        if None in indices or len(indices) == 1:
            labels += [base if i is None else f"{base}[{i}]" for i in indices]
        else:
            labels.append(f"{base}[{max(indices)}:{min(indices)}]")
    return ", ".join(labels)


def summarize(design, crossings):
    name = design.domains.name
    groups = defaultdict(list)
    for crossing in crossings:
        destination = crossing.destination
        base = split_index(destination.name)[0]
        source_domains = ", ".join(sorted({name(s.domain) for s in crossing.sources}))
        status = "waived" if crossing.waiver else ""
        key = (source_domains, name(destination.domain), base, crossing.category, crossing.reason, crossing.control,
               status, crossing.kind)
        groups[key].append(crossing)
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
        source_domains, destination_domain, base, category, reason, control, status, kind = key
        text = CATEGORY_TEXT[category]
        if category == "unsync" and status:
            text = "UNSYNCHRONIZED, waived"
        detail = control if control else reason
        if status:
            detail = members[0].waiver["reason"]
        routed = sorted({m.routed for m in members if m.routed})
        if len(routed) > 1 and all(r.endswith(" ns") and r[0].isdigit() for r in routed):
            values = [float(r.split()[0]) for r in routed]
            routed = [f"{min(values):.3f} to {max(values):.3f} ns"]
        rows.append({
            "from": source_domains, "to": destination_domain,
            "destination": bus_label([m.destination.name for m in members]),
            "source": bus_label(sorted({s.name for m in members for s in m.sources}))[:120],
            "class": text, "detail": detail, "bits": len(members),
            "routed": ", ".join(routed) if routed else "",
        })
    return rows


def print_table(rows, stream):
    headers = ["from", "to", "class", "bits", "destination", "source", "detail", "routed"]
    widths = {h: max([len(h)] + [len(str(r[h])) for r in rows]) for h in headers}
    widths["source"] = min(widths["source"], 60)
    widths["detail"] = min(widths["detail"], 60)
    stream.write("  ".join(h.ljust(widths[h]) for h in headers).rstrip() + "\n")
    for row in rows:
        stream.write("  ".join(str(row[h])[:widths[h]].ljust(widths[h]) for h in headers).rstrip() + "\n")


def write_rst(rows, path, command, netlist_path, report_path, note):
    headers = [("From", "from"), ("To", "to"), ("Destination", "destination"), ("Bits", "bits"),
               ("Class", "class"), ("Source", "source"), ("Control or reason", "detail")]
    if report_path:
        headers.append(("Routed", "routed"))
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for title, key in headers]
    rule = "  ".join("=" * w for w in widths)
    lines = [
        "..",
        "   Generated by scripts/check_cdc.py. Do not edit; run the command below again.",
        "",
        "Clock-domain crossings found in the netlist",
        "============================================",
        "",
        "This table is generated from the synthesized netlist by",
        "",
        f"``{command}``",
        "",
        f"The netlist was ``{netlist_path}``" + (f" and the routed report ``{report_path}``." if report_path
                                                  else ", and no routed report was read."),
    ] + ([note, ""] if note else []) + [
        "Every row is one destination register, bus or memory port that samples a",
        "flop of another clock domain. The classes and bounds are those of the",
        "crossing table in the clocks and resets note (section Crossings).",
        "",
        rule,
        "  ".join(title.ljust(w) for (title, _), w in zip(headers, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append("  ".join(str(row[key]).ljust(w) for (_, key), w in zip(headers, widths)).rstrip())
    lines += [rule, ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description="List and check the clock-domain crossings of an ECP5 netlist.")
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("--report", help="nextpnr report JSON written with --detailed-timing-report")
    parser.add_argument("--clocks", default="doc/clocks.rst", help="clock note with the crossing table")
    parser.add_argument("--waivers", help="waiver file, one destination pattern and reason a line")
    parser.add_argument("--clock-name", action="append", default=[], metavar="NET=NAME",
                        help="name a clock net as the clock table does")
    parser.add_argument("--async-input", action="append", default=[], metavar="PORT",
                        help="top-level input treated as an asynchronous source")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    parser.add_argument("--note", help="sentence added under the command in the generated table")
    args = parser.parse_args(argv)

    try:
        aliases = {}
        for item in args.clock_name:
            if "=" not in item:
                raise InputError(f"--clock-name {item}: expected NET=NAME")
            net, label = item.split("=", 1)
            aliases[net] = label
        rows, _ = read_clock_doc(args.clocks)
        waivers = read_waivers(args.waivers)
        netlist = Netlist(args.netlist, args.async_input)
        design = Design(netlist, aliases)
        cones = Cones(design)
        crossings = find_crossings(design, cones)
        classify(design, cones, crossings)
        group_buses(design, crossings, GrayProof(design).check)
    except InputError as error:
        print(f"check_cdc: {error}", file=sys.stderr)
        return 2

    errors = []
    name = design.domains.name
    for crossing in crossings:
        for source in crossing.sources:
            if not matching_rows(rows, name(source.domain), name(crossing.destination.domain)):
                errors.append(f"{split_index(crossing.destination.name)[0]}: crossing {name(source.domain)} -> "
                              f"{name(crossing.destination.domain)} is not in the clock table")
    apply_waivers(crossings, waivers)
    if args.report:
        try:
            errors += check_routed(design, crossings, rows, args.report)
        except InputError as error:
            print(f"check_cdc: {error}", file=sys.stderr)
            return 2

    table = summarize(design, crossings)
    for row in table:
        if row["class"] == "UNSYNCHRONIZED":
            errors.append(f"{row['destination']}: UNSYNCHRONIZED from {row['source']}: {row['detail']}")
    print_table(table, sys.stdout)
    for warning in sorted(set(design.domains.warnings)):
        print(f"warning: {warning}")
    for waiver in waivers:
        if not waiver["used"]:
            print(f"warning: waiver on line {waiver['line']} ({waiver['pattern']}) matches nothing")
    if args.rst:
        command = "python3 scripts/check_cdc.py " + shlex.join(argv if argv is not None else sys.argv[1:])
        write_rst(table, args.rst, command, args.netlist, args.report, args.note)
    counts = defaultdict(int)
    for crossing in crossings:
        counts[crossing.category] += 1
    print("crossing bits: " + ", ".join(f"{CATEGORY_TEXT[k]} {v}" for k, v in sorted(counts.items())))
    if errors:
        seen = set()
        for error in errors:
            if error not in seen:
                print(f"error: {error}")
                seen.add(error)
        print(f"check_cdc: FAIL, {len(seen)} errors")
        return 1
    print("check_cdc: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
