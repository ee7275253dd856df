import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_lpf.py"
LPF = ROOT / "constraints" / "flufftail.lpf"
PORTS = ROOT / "constraints" / "ports.txt"
CASES = ROOT / "tests" / "cases" / "lpf"
SMALL_PORTS = CASES / "ports_small.txt"
PINOUT = ROOT / "doc" / "pinout.rst"

sys.path.insert(0, str(ROOT / "scripts"))
import check_lpf  # noqa: E402


def run_check(*args, env=None):
    return subprocess.run(
        [sys.executable, str(SCRIPT), *map(str, args)],
        capture_output=True, text=True, env=env, timeout=60,
    )


# COMMITTED CONSTRAINTS
def test_committed_lpf_passes():
    result = run_check(LPF, "--ports", PORTS)
    assert result.returncode == 0, result.stderr
    assert "check_lpf: PASS, 148 ports on 154 balls" in result.stdout
    for bank in (0, 1, 2, 3, 6, 7, 8):
        assert re.search(rf"^\s+{bank} \w+\s+\d\.\d V\s+\d+\s+\d+$", result.stdout, re.M), result.stdout


def test_small_control_case_passes():
    result = run_check(CASES / "good_small.lpf", "--ports", SMALL_PORTS)
    assert result.returncode == 0, result.stderr


# PLANTED FAULTS
BAD_CASES = {
    "bad_wrong_bank": "sdram1_dqm[3] on A14 in bank 1, the plan puts it in bank 0",
    "bad_lvds_b_site": "cam0_d[0] on J5 (PIO B) is not the true side of an A/B pair",
    "bad_clock_off_pclk": "clock cam0_clk on K4",
    "bad_missing_port": "cam0_d[1]: no LOCATE",
    "bad_duplicate_ball": "ball K16 used by sdram1_dqm[0], sdram1_dqm[1]",
    "bad_unknown_ball": "flash_cs_n on ball A1, which CABGA381 does not bond out",
    "bad_complement_ball": "ball F1 used by cam0_clk (complement), sdram1_dqm[0]",
    "bad_mixed_vccio": "bank 2 mixes VCCIO levels",
    "bad_unknown_port": "LOCATE for unknown port sdram1_dqm[4]",
    "bad_flash_on_sn": "flash_cs_n on T2 (SN/CSN), it needs the CSSPIN ball",
    "bad_unparsed": "unparsed statement 'LOCATE COMP eth_rxc SITE D11'",
    "bad_drive_on_lvds": "cam0_d[1] DRIVE=8 not allowed with LVDS",
    "bad_frequency": "cam0_clk is 100.0 MHz, the plan says 200.0",
}


@pytest.mark.parametrize("case", sorted(BAD_CASES))
def test_bad_case_fails(case):
    result = run_check(CASES / f"{case}.lpf", "--ports", SMALL_PORTS)
    assert result.returncode == 1, result.stdout + result.stderr
    assert BAD_CASES[case] in result.stderr, result.stderr


def test_every_bad_case_is_listed():
    on_disk = {path.stem for path in CASES.glob("bad_*.lpf")}
    assert on_disk == set(BAD_CASES)


def test_missing_database_fails(tmp_path):
    env = dict(os.environ, TRELLIS_DB=str(tmp_path / "none"))
    result = run_check(LPF, "--ports", PORTS, env=env)
    assert result.returncode == 2
    assert "Trellis database not found" in result.stderr


def test_missing_lpf_fails(tmp_path):
    result = run_check(tmp_path / "none.lpf", "--ports", PORTS)
    assert result.returncode == 2


def test_unterminated_statement_fails(tmp_path):
    lpf = tmp_path / "cut.lpf"
    lpf.write_text((CASES / "good_small.lpf").read_text().rstrip().rstrip(";"))
    result = run_check(lpf, "--ports", SMALL_PORTS)
    assert result.returncode == 1
    assert "statement without a closing ';'" in result.stderr


# PIN DOCUMENT
def test_pinout_tables_match_lpf():
    result = run_check(LPF, "--ports", PORTS, "--list")
    assert result.returncode == 0, result.stderr
    document = PINOUT.read_text()
    listing = result.stdout.split("bank side")[0].strip()
    tables = re.split(r"\n\n(?=[^\n]+\n~+\n)", listing)
    assert len(tables) == 8, listing
    for table in tables:
        assert table.strip() in document, table.splitlines()[0]


def test_pinout_bank_counts_match_lpf():
    result = run_check(LPF, "--ports", PORTS)
    counts = {
        int(m.group(1)): (int(m.group(2)), int(m.group(3)))
        for m in re.finditer(r"^\s+(\d) \w+\s+\d\.\d V\s+(\d+)\s+(\d+)$", result.stdout, re.M)
    }
    documented = {
        int(m.group(1)): (int(m.group(3)), int(m.group(2)))
        for m in re.finditer(r"^(\d)\s+\w[\w, ]*?\s+\d\.\d V\s+(\d+)\s+(\d+)\s", PINOUT.read_text(), re.M)
    }
    assert documented == counts


# PLACEMENT BY NEXTPNR
PROBE = """\
module pin_probe (
{ports}
);
  wire       cam0_eclk, cam0_sclk, cam1_eclk, cam1_sclk;
  wire [7:0] cam0_word, cam1_word;
  reg  [63:0] count = 64'd0;
  reg  [3:0]  rx_word = 4'd0;
  reg         mix = 1'b0;
  reg         cam0_bit = 1'b0, cam1_bit = 1'b0;

  always @(posedge clk25) count <= count + 64'd1;

  ECLKSYNCB cam0_sync (.ECLKI(cam0_clk), .STOP(1'b0), .ECLKO(cam0_eclk));
  ECLKSYNCB cam1_sync (.ECLKI(cam1_clk), .STOP(1'b0), .ECLKO(cam1_eclk));
  CLKDIVF #(.DIV("2.0")) cam0_div (.CLKI(cam0_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(cam0_sclk));
  CLKDIVF #(.DIV("2.0")) cam1_div (.CLKI(cam1_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(cam1_sclk));
  genvar lane;
  generate for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
    IDDRX2F cam0_gear (.D(cam0_d[lane]), .ECLK(cam0_eclk), .SCLK(cam0_sclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(cam0_word[4*lane]), .Q1(cam0_word[4*lane+1]), .Q2(cam0_word[4*lane+2]), .Q3(cam0_word[4*lane+3]));
    IDDRX2F cam1_gear (.D(cam1_d[lane]), .ECLK(cam1_eclk), .SCLK(cam1_sclk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(cam1_word[4*lane]), .Q1(cam1_word[4*lane+1]), .Q2(cam1_word[4*lane+2]), .Q3(cam1_word[4*lane+3]));
  end endgenerate
  always @(posedge cam0_sclk) cam0_bit <= ^cam0_word;
  always @(posedge cam1_sclk) cam1_bit <= ^cam1_word;

  ODDRX1F sdram0_clock (.SCLK(clk25), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram0_clk));
  ODDRX1F sdram1_clock (.SCLK(clk25), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram1_clk));
  ODDRX1F eth_clock (.SCLK(clk25), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));
  wire [9:0] rx_pair;
  generate for (lane = 0; lane < 5; lane = lane + 1) begin : rgmii
    IDDRX1F rx_gear (.D(lane == 4 ? eth_rx_ctl : eth_rxd[lane % 4]), .SCLK(eth_rxc), .RST(1'b0),
      .Q0(rx_pair[2*lane]), .Q1(rx_pair[2*lane+1]));
  end endgenerate
  always @(posedge eth_rxc) rx_word <= rx_pair[3:0] ^ rx_pair[7:4] ^ {{2'd0, rx_pair[9:8]}};

  always @(posedge clk25) mix <= ^{{{inputs}, rx_word, cam0_bit, cam1_bit}};
{assigns}
endmodule
"""

SPECIAL = {"clk25", "cam0_clk", "cam1_clk", "cam0_d", "cam1_d", "sdram0_clk", "sdram1_clk",
           "eth_txc", "eth_rxc", "eth_rxd", "eth_rx_ctl"}


def write_probe(path):
    declarations, inputs, assigns = [], [], []
    bit = 0
    for line in PORTS.read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        name, direction, width = fields[0], fields[1], int(fields[2])
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = {"in": "input", "out": "output", "inout": "inout"}[direction]
        declarations.append(f"  {kind} wire {vector}{name}")
        if name in SPECIAL:
            continue
        if direction in ("in", "inout"):
            inputs.append(name)
        if direction in ("out", "inout"):
            value = f"count[{bit + width - 1}:{bit}] ^ {{{width}{{mix}}}}" if width > 1 else f"count[{bit}] ^ mix"
            bit = (bit + width) % 48
            enable = f"count[{48 + len(assigns) % 16}]"
            if direction == "inout":
                value = f"{enable} ? ({value}) : {width}'bz"
            assigns.append(f"  assign {name} = {value};")
    path.write_text(PROBE.format(ports=",\n".join(declarations), inputs=", ".join(inputs), assigns="\n".join(assigns)))


def placement(work, lpf):
    log = work / f"{lpf.stem}.log"
    placed = work / f"{lpf.stem}.json"
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--threads", "3", "--seed", "1",
         "--json", str(work / "probe.json"), "--lpf", str(lpf), "--write", str(placed), "--log", str(log)],
        capture_output=True, text=True, timeout=900,
    )
    return result, log, placed


def placement_errors(placed):
    balls, _ = check_lpf.load_database()
    errors = []
    locate, iobuf, _ = check_lpf.parse_lpf(LPF, errors)
    assert not errors
    module = next(iter(json.loads(placed.read_text())["modules"].values()))
    cells = {name.split("$")[0]: cell for name, cell in module["cells"].items() if cell["type"] == "TRELLIS_IO"}
    for port, (ball, _) in locate.items():
        site = balls[ball]
        wanted = f"X{site['col']}/Y{site['row']}/PIO{site['pio']}"
        cell = cells.get(port)
        if cell is None:
            errors.append(f"{port}: no I/O cell")
            continue
        if cell["attributes"].get("NEXTPNR_BEL") != wanted:
            errors.append(f"{port}: placed at {cell['attributes'].get('NEXTPNR_BEL')}, LPF says {wanted} ({ball})")
        if cell["attributes"].get("IO_TYPE") != iobuf[port][0]["IO_TYPE"]:
            errors.append(f"{port}: IO_TYPE {cell['attributes'].get('IO_TYPE')}")
    if len(cells) != len(locate):
        errors.append(f"{len(cells)} I/O cells for {len(locate)} constrained ports")
    return errors


@pytest.fixture(scope="module")
def probe(tmp_path_factory):
    for tool in ("yosys", "nextpnr-ecp5"):
        if shutil.which(tool) is None:
            pytest.fail(f"{tool} not found, the placement check cannot run")
    work = tmp_path_factory.mktemp("pin_probe")
    write_probe(work / "probe.v")
    result = subprocess.run(
        ["yosys", "-q", "-l", str(work / "yosys.log"), "-p",
         f"read_verilog {work / 'probe.v'}; synth_ecp5 -top pin_probe -json {work / 'probe.json'}"],
        capture_output=True, text=True, timeout=900, env=dict(os.environ, TMPDIR="/tmp"),
    )
    assert result.returncode == 0, result.stdout + result.stderr
    return work


def test_nextpnr_places_every_port(probe):
    result, log, placed = placement(probe, LPF)
    assert result.returncode == 0, log.read_text()[-3000:]
    warnings = [line for line in log.read_text().splitlines() if "Warning" in line]
    assert not warnings, warnings
    assert placement_errors(placed) == []


def test_nextpnr_rejects_misnamed_port(probe):
    # nextpnr-ecp5 drops a LOCATE for an unknown name silently and fails on the port left without one.
    lpf = probe / "misnamed.lpf"
    lpf.write_text(LPF.read_text().replace('COMP "sdram0_clk"', 'COMP "sdram0_clock"'))
    result, log, _ = placement(probe, lpf)
    assert result.returncode != 0
    assert "IO 'sdram0_clk' is unconstrained in LPF" in log.read_text()


def test_placement_compare_catches_swapped_balls(probe):
    lpf = probe / "swapped.lpf"
    text = LPF.read_text()
    text = text.replace('SITE "A7";', 'SITE "@";').replace('SITE "A8";', 'SITE "A7";').replace('SITE "@";', 'SITE "A8";')
    lpf.write_text(text)
    result, log, placed = placement(probe, lpf)
    assert result.returncode == 0, log.read_text()[-3000:]
    errors = placement_errors(placed)
    assert len(errors) == 2, errors
    assert errors[0].startswith("sdram0_a[0]: placed at X18/Y0/PIOB"), errors
