# flufftail-geo print-registration image

FPGA image of the print-registration board: an LFE5U-85F (grade 8, CABGA381)
with two LVDS cameras, two 32-bit SDR SDRAM channels, eight warp-correlation
engines with a search scheduler, gigabit Ethernet with a UDP host protocol and
a QSPI golden/upgrade flash, at 50 sheets a second.

The golden image in every board's flash is release 1.0 (commit f7bffcd,
seed 3), built once and never changed. The tree builds the upgrade image,
which adds the curvature term of release 2.0 to every engine on the same
pins, banks, PLL settings and clock rates, and the rules of release 2.1
(one end-of-sheet record for every sheet, frame size at the next sheet,
job table writes into a live buffer refused, round-robin issue, the
upgrade's own boot and install tested) and the mends of releases 2.2
to 2.4. The figures of the current state are those of release 2.4 below,
from commit 6ca84bc.

## Test command

CI runs `.ci/run`, which installs what it needs through
`scripts/install_packages.sh` (Debian's make, python3, numpy, pytest and
rumur; Debian's FPGA tools only where the machine lacks them; sby and yices
must be installed) and then runs:

    $ make -k -j8 -O test

`make test` lints the whole RTL with Verilator, runs the Python unit tests
(model with the curvature term and its 1.0 identity, host protocol, LPF,
crossing, timing-summary, I/O, path-profile, release-summary, image-record
and unchanged-constraint checks), every unit testbench with the curvature
proof of the engine and the bounded check of the asynchronous FIFO, the
top-level tests on short frames on the upgrade image (ten at a time) and
the boot tests on a second bench built from the golden image's RTL of
f7bffcd (two at a time), a Verilator lint of the top-level bench's own
files, the four-state run in Icarus on the upgrade image, synthesizes the
upgrade image with Yosys (read_slang, synth_ecp5), packs it with
`nextpnr-ecp5 --pack-only` on the LPF, compares the LPF and port list with
f7bffcd, and runs the planted-fault table (tests/mutants.tsv, four at a
time). The golden bench, the C1 boot test and the model's identity test
take f7bffcd from git, so a clone without that commit in its history fails
them. Debian's own Yosys has no read_slang, so a machine without the
installed Yosys cannot run synthesis. The parts run side by side, and `-k`
lets every part finish after one has failed, so the run shows each failure
and fails at the end.

Outside CI:

| Target | What it does |
|---|---|
| `make release` | the packages, then every result below again from committed files, parts side by side |
| `make golden` | the release 1.0 golden image rebuilt from f7bffcd with its own flow, seed 3, and its sha256 compared with an earlier build |
| `make accuracy` | bit-exact model on ten flat and ten curved full synthetic sheets, 900 searches each, and the affine-only result on the curved ones |
| `make model` | both Murphi models of the host protocol (Debian's rumur) |
| `make pnr SEED=n` | place and route of the upgrade image; no bitstream unless every clock and hold is met; sha256 and tool versions beside the bitstream |
| `make timing-report` | timing, hold and resource summary of the seeds' logs |
| `make io-check` | I/O cells, their clocks and delays and the SDRAM pad clock phase of a routed image |
| `make path-profile` | every endpoint of a routed image within 1 ns of failing, grouped by launching and capturing unit, and each unit's worst slack |
| `make floorplan-check` | every engine's block RAMs and multipliers in its region, and the room left in each |
| `make cdc-check` | clock-crossing check of the netlist, with `CDC_REPORT=` also of the routed delays, the bad-line bitmap included |
| `make unchanged-check` | LPF, port list, top-level ports and PLL settings of the upgrade against the golden netlist |
| `make top-full`, `make top-full-curved` | one full-size sheet, the field-limit region and the largest region tile; the full sheet with the largest allowed bow |
| `make top-rates`, `make top-rates-curved` | three full sheets at 50 a second (even and one-sided, a claim behind a repeat) and the host latency run, flat and with the largest allowed bow |
| `make top-coverage` | line coverage of the RTL over the CI top-level tests |
| `make top-netlist` | top_short on the synthesized netlist with the primitive models of sim/netlist |
| `make top-phy-power-up` | the 10 ms PHY reset from power-up (432 s) |
| `make fifo-formal`, `make tiles-formal` | bounded checks of the asynchronous FIFO alone and of the tile epoch step |
| `make <unit>-ooc`, `make ooc` | out-of-context timing of one unit (or all) at its clock plus a third |

`build/` holds every result and is rebuilt from committed files;
`flow/stage.py` repeats a synthesis or place-and-route stage only when the
content of its inputs changes.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, formats, host protocol, ports and registers, clocks and resets, I/O budgets, pin plan, crossings, design review, test plan |
| rtl/ | SystemVerilog sources (rtl/files.f lists the synthesized ones) |
| sim/ | simulation models (ECP5 primitives, cameras, SDRAM, RGMII host, QSPI flash) |
| model/ | bit-exact Python model, synthetic sheets, host protocol model, Murphi models |
| constraints/ | pin and bank plan (LPF), port list, crossing waivers |
| flow/ | synthesis, place-and-route and stage scripts |
| scripts/ | LPF check, crossing check, I/O check, timing summary, path profile, placement picture, planted faults |
| tests/ | unit and top-level testbenches, Python tests, test cases |
| runs/ | run records with report excerpts |

## Release 2.4 (upgrade image)

Release 2.4 is the upgrade image of commit 6ca84bc, seed 2 (VERSION
0x00030204, boot address 0): release 2.3 with one mend and its test
(specification, section *Release 2.4*; test plan, section *Release 2.4*).
A dropped good line of a frame other than the open one is now read by the
width in use, with which the camera receiver committed it, and no longer
by the open frame's width, so a line numbered at or above the height after
a change of width costs nothing else. The builder's simulation-only LINE
LENGTH assertion stops a run when a header is taken as a pixel word or a
pixel word is found between lines. The SDRAM controller's write take is
rebuilt from a kept AND of its controller flops and the burst's word flag
(the same logic, one LUT level less before the write stages' clock
enables), after the builder on its channel missed its out-of-context
check on one seed. It is a new layout; no ECO was made, and no ECO script
or patch is kept. The committed seed is 2, not 3: seed 3's placement of
this netlist does not finish routing. The golden image stays release 1.0.
Every figure in the table comes from one `make release` of 6ca84bc in a
fresh clone with an empty build folder and no allow-fail option
(record *Release 2.4*, runs/release-2.4.md), except the CI figure. That
run took 228 min 39 s and ended with status 1: seed 5 misses engine_clk,
seed 4 was stopped by hand in the router with 8 arcs left after 10,216 s
of routing, and the timing report, which needs every seed's finished log,
failed for it. Every other part passed. The commits after 6ca84bc change
documents only.

Met: every clock and hold on the committed seed 2 and on seed 1, every
unit a third above its clock out of context, the path profile's agreement
with nextpnr, the full sheet and the rate runs at full size flat and with the largest allowed
bow, the abort bound, R2, R10, line coverage with flash_unit reached, the
netlist smoke test, the four-state run, accuracy flat and curved, the
Murphi models, the crossing, I/O, floorplan and unchanged-constraint
checks on the committed seed, the golden image's hash, and the mend with
its test. Open: seed 5 misses engine_clk (108.08 MHz against 112.51) and
seed 4 did not finish routing, so the plan's aim of every clock on all
four seeds is not met and the four seeds are not all reported with timing;
the two camera first-cycle tests listed as known misses; and the items
under *Known issues*.

The CI figure: `.ci/run` on a clean clone of ccea502 (the RTL of this
release; 6ca84bc changes only the release seeds) with `CI=true` and an
empty HOME passed in 43 min 17 s (the test command 2,570 s) beside the
first release attempt: 74 of 76 top-level tests on the upgrade image and
the two listed misses, 4 of 4 boot tests on the golden image's RTL, the
boot chain 3 and 4 of 4, 635 Python tests, every unit test (pyramid-test
20, camera-test 23) and 35 of 35 active planted faults.

| Target | State | Record |
|---|---|---|
| every clock and hold on the committed seed and one of three others, all four reported | met on the committed seed 2 and on seed 1: sys_clk 134.17 / 129.42 MHz and engine_clk 120.19 / 114.48 MHz against 125 and 112.51, no hold violation; seed 5 misses engine_clk (108.08 MHz), seed 4 did not finish routing and has no timing report; 50,531 LUT4, 49,803 FF, 112 DP16KD, 103 MULT18X18D | runs/release-2.4.md |
| every clock and hold on all four seeds (the plan's aim) | not met: seeds 4 and 5 above | runs/release-2.4.md |
| every unit a third above its clock out of context | met on every seed run; lowest the tile distribution 156.62 MHz engine_clk (150); the builder on its SDRAM channel at least 173.10 MHz (167) | runs/release-2.4.md |
| pins, banks, I/O standards, PLL settings and clock rates of 1.0 | met: LPF and port list equal to f7bffcd, 42 ports and 2 PLLs equal to f7bffcd's netlist | runs/release-2.4.md |
| golden image unchanged | met: rebuilt from f7bffcd, seed 3, sha256 d15f6249...c89e45, the earlier builds' hash; upgrade seed 2 sha256 80cd60f4...0f50f57d3 | runs/release-2.4.md |
| 98% of tie-points within a quarter pixel | met: flat 99.13%, curved 99.11%, the 2.0 fixed-bend sheets 98.26%; affine-only 57.26% | runs/release-2.4.md |
| the mend | met in CI: `top_drop_after_size_change` and pyramid-test's width runs pass and failed before the mend | doc/test_plan.rst |
| full-size sheet, flat and with the largest bow | met: end packet 12.870 and 12.998 ms after the last line (16 ms), 900 of 900 CURVED | runs/release-2.4.md |
| abort to end of sheet within the specification's bound | met: 516.7 us on a full one-sided sheet against 1.5 ms | runs/release-2.4.md |
| 50 sheets a second at full size, flat and with the largest bow | met: bit-exact, last end packet at most 14.010 ms after the last line; channel A one-sided at most 76.6% flat and 72.4% curved of its window | runs/release-2.4.md |
| host latency (R2), flat and curved | met: worst 1,928 cycles against 7,000 | runs/release-2.4.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms (11,793 s) | runs/release-2.4.md |
| 90% line coverage of the upgrade RTL, flash_unit reached | met: 97.4% (5,110 of 5,244 lines), flash_unit.sv 91.0% | runs/release-2.4.md |
| smoke test on the upgrade netlist | met: top_short passes; 12 of 12 model faults caught | runs/release-2.4.md |
| no unknown control output after reset (Icarus) | met: 0 errors in 66,462 checks | runs/release-2.4.md |
| host protocol model-checked | met: requests 1.39 M states, results 2.72 M, pipeline 0.51 M | runs/release-2.4.md |
| crossings, I/O cells, floorplan on the committed seed | met on seed 2: routed crossing check PASS (figures in doc/cdc.rst, regenerated from this run's netlist and seed 2), read capture at 32 ns with the pad clock window 2.2 to 2.9 ns, 2.500 ns pad clock, every engine's hard blocks in its region with at least 1,243 LUT4 sites free | runs/release-2.4.md |
| a planted fault caught in every unit | met: 35 of 35 active rows in the release's CI part; row 7 missed | runs/release-2.4.md |

## Release 2.3 (upgrade image)

Release 2.3 is the upgrade image of commit 9944ba3, seed 3 (VERSION
0x00030203, boot address 0): release 2.2 with four mends, each with a test
that failed before it (specification, section *Release 2.3*; test plan,
section *Release 2.3*). A bad line ends its frame only as the frame's H-th
line, whatever its line field reads. A good line at or above the frame
height never opens a frame, and a new frame's first line is judged by the
height that frame takes. Idle bytes after a line dropped for its width or
for room no longer count toward a sync loss. The simulation-only HELD
BITMAP assertion times the last write into the bitmap against the start.
It is a new layout; no ECO was made, and no ECO script or patch is kept.
The golden image stays release 1.0. Every figure in the table comes from
one `make release` of 9944ba3 in a fresh clone with an empty build folder
and no allow-fail option, 111 min 38 s, all 26 parts passed (record
*Release 2.3*, runs/release-2.3.md), except the CI figure. The commits
after 9944ba3 change documents only.

Met: every clock and hold on all four seeds, every unit a third above its
clock out of context, the path profile's agreement with nextpnr, the full
sheet and the rate runs at full size flat and with the largest allowed
bow, the abort bound, R2, R10, line coverage with flash_unit reached, the
netlist smoke test, the four-state run, accuracy flat and curved, the
Murphi models, the crossing, I/O, floorplan and unchanged-constraint
checks on the committed seed, the golden image's hash, and each mend with
its test. Open: the two camera first-cycle tests listed as known misses
and the items under *Known issues*.

The CI figure: `.ci/run` on a clean clone of a959ec9 (9944ba3 and
document changes) with `CI=true` and an empty HOME passed in 18 min 51 s
(the test command 1,129 s) while the release run's long simulations ran
beside it: 73 of 75 top-level tests on the upgrade image and the two
listed misses, 4 of 4 boot tests on the golden image's RTL, the boot chain
3 and 4 of 4, 635 Python tests, every unit test and 35 of 35 active
planted faults.

| Target | State | Record |
|---|---|---|
| every clock and hold on all four seeds, committed seed 3 | met: sys_clk 131.80 / 127.52 / 128.80 / 135.89 MHz and engine_clk 124.44 / 115.00 / 124.12 / 120.79 MHz on seeds 3 / 1 / 2 / 4 against 125 and 112.51; no hold violation; 50,511 LUT4, 49,783 FF, 112 DP16KD, 103 MULT18X18D | runs/release-2.3.md |
| every unit a third above its clock out of context | met on every seed run; lowest the tile distribution 156.62 MHz engine_clk (150) | runs/release-2.3.md |
| pins, banks, I/O standards, PLL settings and clock rates of 1.0 | met: LPF and port list equal to f7bffcd, 42 ports and 2 PLLs equal to f7bffcd's netlist | runs/release-2.3.md |
| golden image unchanged | met: rebuilt from f7bffcd, seed 3, sha256 d15f6249...c89e45, the earlier builds' hash; upgrade seed 3 sha256 c54ff453...d88b98700 | runs/release-2.3.md |
| 98% of tie-points within a quarter pixel | met: flat 99.13%, curved 99.11%, the 2.0 fixed-bend sheets 98.26%; affine-only 57.26% | runs/release-2.3.md |
| the four mends | met in CI: each test of the test plan's section *Release 2.3* passes and failed before its mend | doc/test_plan.rst |
| full-size sheet, flat and with the largest bow | met: end packet 12.870 and 12.998 ms after the last line (16 ms), 900 of 900 CURVED | runs/release-2.3.md |
| abort to end of sheet within the specification's bound | met: 516.7 us on a full one-sided sheet against 1.5 ms | runs/release-2.3.md |
| 50 sheets a second at full size, flat and with the largest bow | met: bit-exact, last end packet at most 14.010 ms after the last line; channel A one-sided at most 76.6% flat and 72.4% curved of its window | runs/release-2.3.md |
| host latency (R2), flat and curved | met: worst 1,928 cycles against 7,000 | runs/release-2.3.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms (6,159 s) | runs/release-2.3.md |
| 90% line coverage of the upgrade RTL, flash_unit reached | met: 97.4% (5,094 of 5,228 lines), flash_unit.sv 91.0% | runs/release-2.3.md |
| smoke test on the upgrade netlist | met: top_short passes; 12 of 12 model faults caught | runs/release-2.3.md |
| no unknown control output after reset (Icarus) | met: 0 errors in 66,462 checks | runs/release-2.3.md |
| host protocol model-checked | met: requests 1.39 M states, results 2.72 M, pipeline 0.51 M | runs/release-2.3.md |
| crossings, I/O cells, floorplan on the committed seed | met: routed crossing check (worst Gray skew 0.654 ns against 10, held bitmap 6.817 to 7.558 ns against 16.0), read capture at 32 ns with the pad clock window 2.2 to 2.9 ns, 59 taps, 2.500 ns pad clock, every engine's hard blocks in its region | runs/release-2.3.md |
| a planted fault caught in every unit | met: 35 of 35 active rows in the release's CI part; row 7 missed | runs/release-2.3.md |

## Release 2.2 (upgrade image)

Release 2.2 is the upgrade image of commit e0d3037, seed 3 (VERSION
0x00030202, boot address 0): release 2.1 with the result packer's drop of
a cut record and eight mends, each with a test that failed before it
(specification, section *Release 2.2*; test plan, section *Release 2.2*).
SDRAM read data is captured at the I/O timing note's 32 ns edge, a camera
link retrains after every camera domain reset, a frame whose last line is
bad completes, HALF_DEADLINE defaults to 831,500 cycles with room for the
builder's lag, ICMP echo is answered up to the frame limit, the bad-line
count handed off is that of the whole frame and survives a sys_clk reset,
and the camera status copies take the global reset. The crossing check
bounds every Gray bus by the shorter period of its two clocks. It is a new
layout; no ECO was made. The golden image stays release 1.0. Every figure
in the table comes from one `make release` of e0d3037 in a fresh clone
with an empty build folder and no allow-fail option, 113 min 36 s, all 26
parts passed (record *Release 2.2*, runs/release-2.2.md), except the CI
figure.

Met: every clock and hold on all four seeds, every unit a third above its
clock out of context, the path profile's agreement with nextpnr, the full
sheet and the rate runs at full size flat and with the largest allowed
bow, the abort bound, R2, R10, line coverage with flash_unit reached, the
netlist smoke test, the four-state run, accuracy flat and curved, the
Murphi models, the crossing (with the tighter Gray bounds), I/O, floorplan
and unchanged-constraint checks on the committed seed, the golden image's
hash, and each mend with its test. Open: the two camera first-cycle tests
listed as known misses (their stimulus comes before the sweep that a
camera reset now starts) and the items under *Known issues*.

The CI figure: `.ci/run` on a clean clone of ca41c04 (the release commit
e0d3037 and a README change) with `CI=true` and an empty HOME passed in 12 min 49 s (the test command 765 s) while the
release run's field-limit simulation ran beside it: 69 of 71 top-level
tests on the upgrade image and the two listed misses, 4 of 4 boot tests on
the golden image's RTL, the boot chain 3 and 4 of 4, 612 Python tests,
every unit test (the bridge's 37 of 37) and 35 of 35 active planted
faults. The release run's CI part on e0d3037 passed in 38 min 34 s beside
eleven other parts.

| Target | State | Record |
|---|---|---|
| every clock and hold on all four seeds, committed seed 3 | met: sys_clk 130.45 / 125.53 / 129.45 / 132.47 MHz and engine_clk 128.52 / 119.40 / 123.69 / 113.52 MHz on seeds 3 / 1 / 2 / 4 against 125 and 112.51; no hold violation; 50,566 LUT4, 49,783 FF, 112 DP16KD, 103 MULT18X18D | runs/release-2.2.md |
| every unit a third above its clock out of context | met on every seed run; lowest the tile distribution 156.62 MHz engine_clk (150) | runs/release-2.2.md |
| pins, banks, I/O standards, PLL settings and clock rates of 1.0 | met: LPF and port list equal to f7bffcd, 42 ports and 2 PLLs equal to f7bffcd's netlist | runs/release-2.2.md |
| golden image unchanged | met: rebuilt from f7bffcd, seed 3, sha256 d15f6249...c89e45, the earlier builds' hash; upgrade seed 3 sha256 205418c1...3094016f | runs/release-2.2.md |
| 98% of tie-points within a quarter pixel | met: flat 99.13%, curved 99.11%, the 2.0 fixed-bend sheets 98.26%; affine-only 57.26% | runs/release-2.2.md |
| the eight mends and the Gray bound | met in CI: each test of the test plan's section *Release 2.2* passes and failed before its mend | doc/test_plan.rst |
| full-size sheet, flat and with the largest bow | met: end packet 12.870 and 12.998 ms after the last line (16 ms), 900 of 900 CURVED | runs/release-2.2.md |
| abort to end of sheet within the specification's bound | met: 516.7 us on a full one-sided sheet against 1.5 ms | runs/release-2.2.md |
| 50 sheets a second at full size, flat and with the largest bow | met: bit-exact, last end packet at most 14.010 ms after the last line; channel A one-sided at most 76.6% flat and 72.4% curved of its window | runs/release-2.2.md |
| host latency (R2), flat and curved | met: worst 1,928 cycles against 7,000 | runs/release-2.2.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms (6,188 s) | runs/release-2.2.md |
| 90% line coverage of the upgrade RTL, flash_unit reached | met: 97.4% (5,090 of 5,224 lines), flash_unit.sv 91.0% | runs/release-2.2.md |
| smoke test on the upgrade netlist | met: top_short passes; 12 of 12 model faults caught | runs/release-2.2.md |
| no unknown control output after reset (Icarus) | met: 0 errors in 66,462 checks | runs/release-2.2.md |
| host protocol model-checked | met: requests 1.39 M states, results 2.72 M, pipeline 0.51 M | runs/release-2.2.md |
| crossings, I/O cells, floorplan on the committed seed | met: routed crossing check (worst Gray skew 1.099 ns against 10, held bitmap 6.392 to 7.254 ns against 16.0), read capture at 32 ns with the pad clock window 2.2 to 2.9 ns, 59 taps, 2.500 ns pad clock, every engine's hard blocks in its region | runs/release-2.2.md |
| a planted fault caught in every unit | met: 35 of 35 active rows in the release's CI part, row 14 on READ_DELAY 8; row 7 missed | runs/release-2.2.md |

## Release 2.1 (upgrade image)

Release 2.1 is the upgrade image of commit 23c626a, seed 3 (VERSION
0x00030201, boot address 0): the curvature term of 2.0 with one
end-of-sheet record for every trigger that opens acquisition, frame size in
shadow registers carried with the sheet (FRAME_SIZE), job table writes into
a live buffer refused (TABLE_LIVE, TABLE_REFUSALS), round-robin issue to
the engines with a turn bit per engine, and the upgrade image's own boot
and install at the top level (specification, sections *Sheet records* to
*Release 2.1*; design review M1 to M3). The golden image stays release 1.0.
Every figure in the table comes from one `make release` of 23c626a in a
fresh clone with an empty build folder and no allow-fail option, 133 min
04 s, all 26 parts passed (record *Release 2.1*, runs/release-2.1.md),
except where a row names another run.

Met: every clock and hold on all four seeds, every unit a third above its
clock out of context, the path profile's agreement with nextpnr, the full
sheet and the rate runs at full size flat and with the largest allowed
bow, the abort bound at full size, R2, R10, line coverage with flash_unit
reached, the netlist smoke test, the four-state run, accuracy flat and
curved, the Murphi models, the crossing, I/O, floorplan and
unchanged-constraint checks on the committed seed, the golden image's
hash, and M1 to M3 each with its tests. Open: the items under *Known
issues*, and the record fault of an engine_clk reset inside a record and
the eight faults that release 2.2 mends.

After 23c626a the tree changed the image: 9514ff2 drops a partly taken
record when the result FIFO flushes (found by
`top_seq_engine_reset_mid_record` while the release run went on). Its
release run never finished (record *Release 2.1*, section *After the
release*); release 2.2 includes it.

The CI figure: `.ci/run` on a clean clone of 00e27d8 (the tree after
the release, with the packer's drop, and this record's first version)
with `CI=true` and an empty HOME passed in 10 min 45 s (the test command
643 s) while one place and route ran beside it: 63 of 63 top-level tests
on the upgrade image, 4 of 4 boot tests on the golden image's RTL, the
boot chain 3 and 4 of 4, 603 Python tests, every unit test (the bridge's
37 of 37) and 35 of 35 active planted faults. The release run's CI part
on 23c626a passed in 39 min 11 s beside eleven other parts.

| Target | State | Record |
|---|---|---|
| every clock and hold on all four seeds, committed seed 3 | met: sys_clk 135.30 / 139.98 / 135.23 / 133.37 MHz and engine_clk 129.48 / 120.71 / 120.99 / 115.87 MHz on seeds 3 / 1 / 2 / 4 against 125 and 112.51; no hold violation; 50,369 LUT4, 49,676 FF, 112 DP16KD, 103 MULT18X18D | runs/release-2.1.md |
| every unit a third above its clock out of context | met on every seed run; lowest the tile distribution 156.62 MHz engine_clk (150) and the bridge 169.84 MHz sys_clk (167) | runs/release-2.1.md |
| path profile agrees with nextpnr | met: 135.30 and 129.48 MHz on seed 3, equal to nextpnr; 46 cell arcs checked, 0 differ | runs/release-2.1.md |
| pins, banks, I/O standards, PLL settings and clock rates of 1.0 | met: LPF and port list equal to f7bffcd, 42 ports and 2 PLLs equal to f7bffcd's netlist | runs/release-2.1.md |
| golden image unchanged | met: rebuilt from f7bffcd, seed 3, sha256 d15f6249...c89e45, the earlier builds' hash; upgrade seed 3 sha256 8eb55f1d...0e3693 | runs/release-2.1.md |
| 98% of tie-points within a quarter pixel | met: curved sheets 99.11% (labels bending with their translation), the 2.0 fixed-bend sheets 98.26%, flat 99.13%; affine-only 57.26% | runs/release-2.1.md, model/README.rst |
| every sheet ends with one record; frame size at the next sheet (M1); live job tables refused (M2); round-robin issue (M3) | met in CI: the sheet, size, table and fairness tests of the test plan pass and fail on 9a5c35e (where they can) | doc/test_plan.rst, doc/design_review.rst |
| full-size sheet, flat and with the largest bow | met: end packet 12.870 and 13.010 ms after the last line (16 ms), 900 of 900 CURVED | runs/release-2.1.md |
| abort to end of sheet within the specification's bound | met: 592.8 us on a full one-sided sheet against 1.5 ms | runs/release-2.1.md |
| 50 sheets a second at full size, flat and with the largest bow | met: even and one-sided bit-exact, last record at most 13.913 ms after the last line; channel A one-sided 72.2% flat, 72.3% curved against the plan's estimate of about 74%; one of four curved claim aims missed (the test passes on the other) | runs/release-2.1.md |
| host latency (R2), flat and curved | met: worst 2,327 cycles against 7,000 | runs/release-2.1.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms (7,389 s) | runs/release-2.1.md |
| 90% line coverage of the upgrade RTL, flash_unit reached | met: 97.3% (5,000 of 5,138 lines), flash_unit.sv 91.0% | runs/release-2.1.md |
| smoke test on the upgrade netlist | met: top_short passes; 6 of 6 primitive checks, 12 of 12 model faults caught | runs/release-2.1.md |
| no unknown control output after reset (Icarus) | met: 0 errors in 66,462 checks | runs/release-2.1.md |
| host protocol model-checked | met: requests 1.39 M states, results 2.72 M, pipeline 0.51 M | runs/release-2.1.md |
| crossings, I/O cells, floorplan on the committed seed | met: routed crossing check (held bitmap 6.202 to 7.150 ns against 16.0), 59 taps, 2.500 ns pad clock, every engine's hard blocks in its region | runs/release-2.1.md |
| the upgrade image's own boot and install, power cycles into the golden image | met in CI: 3 upgrade-bench tests and 4 golden-bench tests on the saved flash | doc/test_plan.rst |
| a planted fault caught in every new line group | met: rows 31 to 39 caught (31, 34 and 39 by lint only), 35 of 35 active rows in the release's CI part; row 7 missed | runs/mutants.md |
| an engine_clk reset inside a record | not met by release 2.1 (records shift at the host); met on 9514ff2 and later (`top_seq_engine_reset_mid_record`, the bridge's cut-record test) | runs/release-2.1.md |

## Release 2.0 (upgrade image)

Release 2.0 is the upgrade image of commit 9a5c35e, seed 3 (VERSION
0x00030200, boot address 0): the curvature term in every engine and in the
scheduler, descriptor word 11 and the CURVED status bit (specification,
section *Curvature term*), with the fixes of 1.0's open items listed below.
The golden image stays release 1.0 (next section), with its own known
issues. Every figure in the table comes from one `make release` of 9a5c35e
in a fresh clone with an empty build folder and no allow-fail option,
53 min 06 s (record *Release 2.0*, runs/release-2.0.md), except the CI
figure. Commits after 9a5c35e change documents only.

Met: every clock and hold on the committed seed and two of the three
others, the full sheet and the rate runs at full size flat and with the
largest allowed bow, R2, R10, accuracy on curved and flat sheets, line
coverage, the netlist smoke test, the four-state run, the Murphi models,
the crossing, I/O, floorplan and unchanged-constraint checks, the golden
image's hash, the engine out of context, and C1 to C5 of the curvature
review each with a passing test or run. Open: seed 2 misses sys_clk and
engine_clk, the tile distribution misses its out-of-context check on one
seed of two, the path profile disagrees with nextpnr on engine_clk, and
the items under *Known issues*.

The CI figure: `.ci/run` on a clean clone of 82c9d77 (the release commit
and this record) with `CI=true` and an empty HOME passed in 9 min 10 s
(the test command 548 s): 46 of 47 top-level tests on the upgrade image
and the known miss, 4 of 4 boot tests on the golden image's RTL, 598
Python tests, every unit test, and 26 of 26 active planted faults. The
release run's CI part on 9a5c35e passed in 25 min 03 s beside eleven other
parts.

Open items of 1.0 fixed in the upgrade image, each with its test in the
test plan: the asynchronous FIFO's flush after a second reset
(`make fifo-formal`, `make tiles-formal`), the abort at trigger N + 2 and an
abort in or before the start cycle (`seq_slot_reuse_abort`,
`abort_start`, `top_guard_abort_trigger_n2`, `top_guard_abort_at_start`),
trigger overruns and waiting sheets in the sequencer, frame size writes
refused while acquisition is open (SIZE_REFUSALS), the camera status
fields, WIDTH_ERRORS and SDRAM_STATUS bit 2, end-packet repeats sent oldest
first, ARP and ICMP echo at the top level (`top_host_arp_icmp`) with the ARP
branches no longer counted without a frame, the camera's training time
(planted fault row 15 caught), a make target for top_phy_power_up, a routed
bound for the bad-line bitmap in the crossing check, the scheduler and the
builder on its channel out of context, a package step shared by the CI and
the release, and the bench's probe cost.

| Target | State | Record |
|---|---|---|
| every clock and hold met on the committed seed and one other, four reported | met: seed 3 (committed) sys_clk 135.65, engine_clk 126.44 MHz; seed 1 134.43, 127.84; seed 4 129.30, 116.81; seed 2 misses (121.65, 111.56); no hold violation on any seed; 49,935 LUT4, 49,185 FF, 112 DP16KD, 103 MULT18X18D | runs/release-2.0.md |
| each engine's worst engine_clk slack, committed seed | 1.29 to 2.30 ns (path profile, ranking only) | runs/release-2.0.md |
| pins, banks, I/O standards, PLL settings and clock rates of 1.0 | met: LPF and port list equal to f7bffcd, 42 ports and 2 PLLs equal to f7bffcd's netlist | runs/release-2.0.md |
| golden image unchanged | met: rebuilt from f7bffcd, seed 3, sha256 d15f6249...c89e45, the earlier build's hash; upgrade seed 3 sha256 4505638f...650e22, both with Yosys 0.69 and nextpnr-ecp5 0.11.1 | runs/release-2.0.md |
| 98% of tie-points within a quarter pixel | met: curved sheets with the term 98.26% (8,843 of 9,000), affine-only 59.47%; flat sheets 99.13% | runs/release-2.0.md, runs/accuracy.md |
| K = 0 gives the 1.0 records | met: every 1.0 CI top-level test passes on the upgrade image but the known miss `top_s7_claim_during_repeat`, whose 32 records all match the model (its aim fails); the 1.0 model of f7bffcd and the present one agree on every scene tested (`test_release_identity.py`) | runs/release-2.0.md, runs/accuracy.md |
| full-size sheet, flat and with the largest bow | met: end packet 12.688 and 12.894 ms after the last line (16 ms), every record bit-exact, 900 of 900 CURVED | runs/release-2.0.md |
| 50 sheets a second at full size, flat and with the largest bow | met: even and one-sided cases bit-exact, last record at most 13.971 ms after the last line; every claim-behind-a-repeat aim landed | runs/release-2.0.md |
| channel A's one-sided share | 72.5% with the largest bow (72.0% flat) against the plan's estimate of about 74%, because the bow adds 1 or 2 G0 rows, not 3 | runs/release-2.0.md |
| host latency (R2), flat and curved | met: worst 1,324 cycles against 7,000 | runs/release-2.0.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms | runs/release-2.0.md |
| 90% line coverage of the upgrade RTL | met: 94.1% (4,698 of 4,991 lines) | runs/release-2.0.md |
| smoke test on the upgrade netlist | met: top_short passes; 6 of 6 primitive checks, 12 of 12 model faults caught | runs/release-2.0.md |
| no unknown control output after reset (Icarus) | met: 0 errors in 66,462 checks | runs/release-2.0.md |
| host protocol model-checked | met: requests 1.39 M states, results 2.72 M, pipeline 0.51 M | runs/release-2.0.md |
| engine a third above its clock out of context with the term | met: 178.38, 186.60, 193.54 MHz against 150 | runs/release-2.0.md |
| every other unit a third above its clock out of context | not met: the tile distribution reaches 145.54 MHz on engine_clk on seed 1 against 150 (162.02 on seed 2); every other unit meets on every seed | runs/release-2.0.md |
| crossings, I/O cells, floorplan on the committed seed | met: routed crossing check (bad-line bitmap 7.278 to 7.909 ns against 16.0), 59 taps, 2.500 ns pad clock, every engine's hard blocks in its region | runs/release-2.0.md |
| path profile agrees with nextpnr | not met: engine_clk 116.52 against 126.44 MHz (carry chain) | runs/release-2.0.md |
| C1 to C5 of the curvature review | met: each has a passing test or run named in the review table | doc/design_review.rst |
| a planted fault caught in every unit | met: 26 of 26 active rows caught in the release run's CI part, rows 27 to 30 in the term's lines; row 7 missed, rows 4, 11 and 17 equivalent | runs/mutants.md |

## Release 1.0 (golden image)

Release 1.0 is commit f7bffcd: the golden image (VERSION 0x00000100) and the
upgrade image (VERSION 0x00010100). Its golden image, seed 3, is the one in
every board's flash. Every figure in the table below comes
from one `make release` run of that commit in a fresh clone with an empty
build folder and no allow-fail option (record *Release 1.0*), except the CI
figure. The golden image is rebuilt from f7bffcd's own files by `make
golden`, never from the tree.

Met at release: every clock and hold on all four seeds and on the upgrade
image, the stated rates at full size, accuracy, the host protocol models,
line coverage, the netlist smoke test, the crossing, I/O and floorplan
checks, the four-state run, the packed bitstreams and the field-limit
region. Open: the release run's CI part failed on one testbench lint
warning (fixed after it), two units miss their out-of-context target on
one or two seeds of three, the path profile disagrees with nextpnr on
engine_clk, and the items under *Known issues*.

The 1.0 CI figure comes from `.ci/run` on a clean clone of 02e4fb7 with
`CI=true` and an empty HOME: green in 14 min 21 s, with 425 Python tests,
every unit test, 39 top-level tests (ten at a time, the longest
top_r9_late_ack at 358 s), the testbench lint, the four-state run,
synthesis, pack and 22 of 22 active planted faults caught. The machine
was running the last simulation of the release run on one core at the
time. The clean-clone run of 0442c55, before the top-level tests ran ten
at a time and top_r9_late_ack was shortened, took 21 min 29 s.

| Target | State | Record |
|---|---|---|
| 98% of tie-points within a quarter pixel | met: 99.13% (8,922 of 9,000) on ten full sheets, 78 misses listed with causes | runs/release-1.0.md, runs/accuracy.md |
| host protocol model-checked | met: both Murphi models run to completion (requests 1.39 M states, results 2.72 M, pipeline 0.51 M) | runs/release-1.0.md, runs/model-check.md |
| every port with ball and I/O standard | met: LPF check passes and fails on 13 planted faults; io-check finds every port's I/O cell on the committed seed | runs/release-1.0.md, doc/pinout.rst |
| every clock and hold met in the whole image, on the committed seed and one other, four reported | met on all four: sys_clk 131.84 (seed 3, committed), 134.16, 137.97 and 134.50 MHz against 125; engine_clk 120.92, 119.75, 116.33 and 118.25 MHz against 112.51; no hold violation; the upgrade image on seed 3 at 130.74 and 118.40 MHz | runs/release-1.0.md, runs/pnr-sixth.md |
| the bitstream packs | met: golden image on each of the four seeds (boot address 0x800000) and the upgrade image (boot address 0) | runs/release-1.0.md |
| each unit a third above its clock out of context | not met: the scheduler misses 150 MHz on seeds 1 and 3 (143.55, 149.16) and the builder on its SDRAM channel 167 MHz on seed 3 (166.56); every other unit meets on every seed | runs/release-1.0.md, runs/ooc-*.md |
| every crossing synchronized and bounded in the routed delays | met: `make cdc-check` with the routed report of the committed seed | runs/release-1.0.md, doc/cdc.rst |
| I/O cells and pad clock phase as the I/O budgets assume | met: every pin's I/O register and clock, 59 taps on the RGMII receive pins, 2.5 ns pad clock phase | runs/release-1.0.md, doc/io_timing.rst |
| floorplan and upgrade room | met: every engine in its region on all four seeds; on the committed seed each region keeps at least 1,278 LUT4, 1,275 FF and one multiplier | runs/release-1.0.md, doc/floorplan.rst |
| top-level testbench bit-exact against the model | met: 39 of 39 CI tests pass, with every domain reset alone, a transfer in the first cycle after each release and in-reset checks on every boundary port | runs/release-1.0.md, runs/top-resets.md |
| full-size sheet | met: 1,013 records bit-exact, end packet 12.746 ms after the last line (16 ms compute deadline) | runs/release-1.0.md |
| 50 sheets a second at full size | met: three sheets 20 ms apart bit-exact in the even and the one-sided case, last record at most 13.715 ms after the last line (16 ms), channel A busy at most 71.9% of its window | runs/release-1.0.md, runs/top-rates.md |
| host latency in the compute window (R2) | met: worst HOST_LATENCY 1,717 cycles (13.74 us) against 7,000 | runs/release-1.0.md |
| field-limit region (R10) | met: every record bit-exact over 160 ms simulated; the short region test in CI and the largest region tile in top-full pass too | runs/release-1.0.md |
| 90% line coverage by the testbench | met: 96.1% (4,690 of 4,882 lines), every never-reached range named | runs/release-1.0.md, runs/top-coverage.md |
| smoke test on the synthesized netlist | met: top_short passes on the netlist with the primitive models; the models match the RTL on 6 checks and catch 12 of 12 planted model faults | runs/release-1.0.md, runs/top-netlist.md |
| no unknown control output after reset (Icarus) | met: 0 errors, with an SDRAM write on both channels | runs/release-1.0.md, runs/top-xprop.md |
| a planted fault caught in every unit, lines drawn by script | met: 22 active rows caught (rows 15 to 26 drawn by `scripts/mutate.py draw` with recorded seeds); row 15 missed and rows 4, 11 and 17 equivalent, with reasons | runs/mutants.md |

## Known issues

Every item is open, with its reason. The golden image keeps the issues of
release 1.0 as built. The upgrade image's list is that of the tree.

### Upgrade image (release 2.4 tree)

- The upgrade images of releases 2.0 and 2.1 have the eight faults that
  release 2.2 mends, and those of 2.0 to 2.2 the two golden faults that
  release 2.3 mends (the golden image's list below gives all ten). Release
  2.3 reads a dropped good line of a new frame, numbered at or above the
  height, by the width of the frame open before it, so after a change of
  width it takes too many or too few words (mended in 2.4). Release
  2.2 also ends a frame at a bad line whose line field reads H - 1,
  wherever it comes, and its simulation-only HELD BITMAP assertion stops
  legal runs whose last-closing half has a bad line just before its last.
  Release 2.1 also shifts the records at the host when an engine_clk reset
  comes while the result packer holds part of a record (mended in 9514ff2).
  A cut end-of-sheet record is tested in the bridge bench only.
- `top_first_cycle_camera_a` and `top_first_cycle_camera_b` fail and are
  listed in tests/top/known_misses.txt. They place a lock pattern in the
  first word after the release of a RESET_CTRL camera reset, which now
  starts a training sweep first, so the first cycle of the camera port
  after a camera domain reset is not checked (after a sys_clk reset it
  is). Training after power-up or a global reset now starts after the
  clock monitor's 100 us release, so training done comes about 100 us
  later than before.
- The builder's lag of 27.81 us in the half deadline's default is
  arithmetic from the RTL (specification, section *Sheet timeline*); it
  covers one result ring write of 256 words and about one host read of 256
  words, not a second ring write, and no run put a ring write inside it.
  Its burst set-up and receiver latency terms are estimates from reading
  the RTL.
- The relock test gives camera A 1 ns of jitter so that the old taps fail
  (without it the link relocked on taps 0.3 ns off the eye's centre), and
  it asks each tap to move by 25 taps. A sweep that a packet crosses can
  still be accepted off-centre, and taps that still lock with a thin margin
  are never retrained.
- The ctrl_clk copies of sys_clk and engine_clk counters are not cleared
  during their own domain's reset; they refresh within 64 ctrl_clk cycles.
  The configuration copies toward sys_clk and the word clocks have no
  reset.
- The bad-line map's queue is emptied by a sys_clk reset, and the marks
  lost with it take a frame's completion with them, so such a half closes
  with state 3. A completion that finds the queue full is lost like a mark.
  The overflow bit still clears on a sys_clk reset. A completion arriving
  just after the next trigger is ignored by the sequencer, a case that no
  test reaches.
- For an uninspected half the model's end-of-sheet record counts its own
  map's lines (H without a frame) while the image reports 0; the
  scoreboard compares the count for complete halves only, so only the BAD
  COUNT AT HAND-OFF assertion sees the 0. The model also commits a packet
  header cut by a sync word as a width error, where the receiver drops it;
  no test sends one.
- A bad line takes the place after the frame's last good or bad line, so
  a line that a later good line shows missing counts toward the H lines. A
  frame that loses a line after its last good line and whose last line
  arrives bad stays incomplete until its half deadline (state 3,
  specification section *Sheet timeline*). Release 2.2 completed such a
  frame at a bad line numbered H - 1.
- The builder checks a new frame's first line against the height in use
  when the header is taken and copies the height at the frame's begin,
  after the open frame's missing lines are marked. A height change between
  the two is not tested; the size changes only at a trigger, so it needs a
  frame left open across the trigger. pyramid-test changes the size only
  between lines, the height from 32 to 48 and back and the width from 128
  to 64 to 32 and up to 128. The model's builder has
  no frame begin, so only the pyramid bench's reference models that rule.
- `top_drop_after_size_change` makes the width smaller with a frame open.
  A larger width, after an open or a complete frame, is run on the pyramid
  bench only (`width_grow`), where only the LINE LENGTH assertion sees a
  line read short. The test reads the builder's frame and width nets by
  name. The model has no lock-up line, so its records are the same with
  and without the fault, and only the test's check of the open frame
  makes the case reach it.
- No top-level test drops a line for lack of room for its header;
  camera-test `room_drop_idle` and `room_drop_noise` do on the unit bench.
- `top_held_bitmap_late_half` does not measure the time from the last
  bitmap write to the start. HELD BITMAP asks for two sys_clk cycles
  (16 ns), and nextpnr does not time the bitmap RAM from its write clock.
- In the SDRAM unit bench the arbiter's HOST AGE assertion fires on
  back-to-back single-word host reads (a push and a pop meet on a full
  four-entry age queue and the push is lost, which skews HOST_LATENCY),
  and tests/sdram/run_tests.sh does not count RTL `$error` lines, so
  sdram-test passes. The host protocol keeps one command in flight, so the
  image does not issue such reads. The SDRAM model gives every pin the
  same delay and uses tOH as the earliest change; bus contention is
  checked by timing arithmetic only.
- `top_r7_cut_end_record` aims its reset 30 ns later than sheet 0's times
  give, because sheet 1's end-of-sheet record enters the result FIFO about
  65 ns later after its trigger on the 32 ns read capture edge; at the old
  aim the reset met the record's first word and the bridge rebuilt the
  record.
- Release 2.4's timing is thin off the committed seed. Seed 1 meets
  engine_clk at 114.48 MHz against 112.51 (the tile distribution's head
  into a tile stage's clock enable) and sys_clk at 129.42 MHz, its worst
  path running through the builder's pixel take into the pixel FIFO's
  read side. Seed 5 misses engine_clk (108.08 MHz), one engine's accept
  LUT placed 70 columns from its engine. Seed 3 of this netlist does not
  finish routing (about 131,000 arcs left stop falling) and seed 4 still
  had 8 arcs left after 10,216 s of routing, for a cause not found; the
  flow gives nextpnr no time limit. The committed seed 2 has
  134.17 and 120.19 MHz. The plan's aim of every clock on all four seeds
  is not met.
- The testbench's main initial block, with every test group's body task
  inlined, is one generated file of 25 Mbyte (317,343 lines in one
  coroutine); at -O1 it took about 40 minutes to build. 34f0c04 compiles
  that file at -O0 (about 7 minutes), which makes the testbench processes
  in it run 1.5 to 2 times slower; the DUT stays at -O1. Verilator refuses
  no_inline_task on those tasks (IMPURE). The build fails if another file
  becomes the largest.
- A frame's completion reaches the sequencer through the bad-line map's
  queue, 7 sys_clk cycles after the last line and up to about 75 behind a
  clear and a full queue. A sys_clk reset, a camera reset, a clock loss
  or the half deadline in that time closes the half uninspected although
  its frame ended. A trigger in the cycle in which a start frees a queue
  entry is still refused. The trigger refusal is tested in the sequencer
  unit bench only (`seq_trigger_refusal`), and TRIGGER_OVERRUNS 31:16 was
  never seen failing at the top level.
- A packet header with a corrupted frame number (the CRC is known only at
  the end of its line) or a camera link reset makes the receiver take the
  width again, so the rest of an old frame can be counted against a new
  width. `top_size_in_flight` had lines on the link but none in the pixel
  FIFO at the trigger, and covers the half-deadline close only.
- A MEM_WRITE accepted just before its job table buffer turns live keeps
  writing. `top_table_live` writes one job record, writes no request that
  straddles a buffer boundary and does not test the order of BAD_ADDRESS
  before TABLE_LIVE.
- The abort-to-end bound (1.44 ms) takes its SDRAM terms from the channel
  budget, not controller cycle counts. The full-size run had four and five
  loads pending at the abort, not the twelve of the worst case, and the CI
  variant's 1.5 ms limit is loose for short frames (169.6 us measured).
  Which jobs of an aborted running sheet end before the abort is not
  predicted by the model; the bench accepts the model's record or an
  ABORTED record for each job, and the DAMAGED bit of compute-deadline
  aborts is not checked.
- `top_seq_three_handoffs_abort` depends on a tight aim (sheets 2 and 3
  without frames, a 20 us half deadline), and the long engine_clk resets of
  the sheet tests force an internal net besides writing RESET_CTRL.
  `top_seq_engine_reset_mid_record` was run with five aims (the reset cut
  after words 2 to 6) by hand; the CI runs one. The port checks now give a
  far-side reset five edges to reach a FIFO side, two more than before,
  from the FIFO's own flops; a transfer in those edges is counted and
  printed, not failed.
- The fairness tests probe the scheduler's slot state by name and
  encoding. `top_fair_channel_order` passes on 2.0 too (the order was
  already kept) and sees few queued requests on channel A.
  `top_result_stall` forces the packer's stall flop rather than holding
  the link. The sums intake stays fixed priority with no stated bound. A
  context that becomes ready in the very pick cycle can see its engine
  picked once more for the other context, because each turn bit flips on
  every pick of its engine; the bounds hold from the want being seen.
- The upgrade boot tests scale the watchdog by forcing its prescaler, so
  the 25,000-cycle millisecond never runs at the top level; the
  reconfiguration and boot address are not modelled (the upgrade keeps
  running after it pulls reconfig_n); power cuts are snapshots of the
  flash while the writer runs on, and no cut falls in an erase; the
  time-out is checked to the exact edge; the fallback LED is not checked.
- Curved accuracy: the synthetic labels now bend about their own printed
  centre (section *Curved accuracy by cause* of the model note), which
  gives 99.11%; the 2.0 sheets, whose bends stay at the nominal column,
  stay in the run as a view held to 98% (98.26%) and fall with larger
  translations (91.97% with `half_shift=9` on four sheets). The term and
  the shear of an off-centre label add up to 6 G0 rows to a box, not the
  one or two rows of the bow alone.
- Planted fault row 7 (the tile distribution's epoch step) is missed; a
  bounded miter of 37 steps finds the step redundant so far but no proof
  finished, so no replacement was drawn. Rows 19, 25, 27, 31, 34 and 39
  are caught by lint only; rows 4, 11 and 17 are equivalent. The level
  shift, the alignment and the sx delay still have no row.
- The largest allowed bow adds one G0 tile row on most templates and two
  on a few, not the plan's three, so the curved one-sided rate run reaches
  72.3% of channel A's bus in the release run of 23c626a (72.2% flat),
  not the plan's estimate of about 74%.
- `top_curved_engine_reset` lands with curved contexts busy by timing, not
  by construction.
- The asynchronous FIFO's flush handshake, with and without the
  registered flush flag and full compare, is checked by `make fifo-formal`
  to a bound, not proven.
- The claim behind a repeat in the full-length rate runs is aimed within
  about 7 us, and the curved rate scenarios give sheet 1 sheet 0's frames,
  so a stale-result fault between sheets 0 and 1 would not show in them.
  In the release runs of 16d8640 and 23c626a the aim on sheet 2 of
  `top_rate_even_curved` missed (its first record came 1.996 ms after the
  repeat choice); the run passes on sheet 1's aim.
- The curvature proof takes the multiplier primitive's product as given
  and covers sx and sy at the split stage only.
- The scheduler uses about 8,400 TRELLIS_COMB out of context against the
  plan's 4,000, and the bridge about 5,100 against 4,500.
- The CI needs f7bffcd in the clone's history (golden bench, C1 boot test,
  model identity test, boot chain), so a shallow clone fails them.
- eth_tx_ctl and eth_txd with sys_clk stopped mid-frame, the boot tests'
  scaled flash times, the two received frames the bridge holds, the
  wall-clock test limits and the tile return port reached only by a forced
  valid stand as in the golden image's list.

### Golden image (release 1.0, as built)

These are the issues of f7bffcd, unchanged, since the golden image is never
rebuilt from a later tree.

- SDRAM read data is captured at 24 ns after the READ leaves the pins,
  one sys_clk edge before the I/O timing note's window (READ_DELAY 6), so
  on a board built to that budget every SDRAM read returns the word before
  the one asked for. The benches of f7bffcd passed only because their SDRAM
  model drove data with no output delay or board trace. Release 2.2
  captures at 32 ns.
- ICMP echo requests with more than 512 data bytes get no reply.
- A camera link whose clock returns at another phase keeps its old taps
  and never relocks until a global reset, so its half is uninspected on
  every later sheet.
- A frame whose last line arrives bad never completes, so its half closes
  with state 3 at the half deadline and every job of it is UNINSPECTED.
- The half deadline's default (16.6 ms) leaves no room for the builder
  after a frame that starts 0.4 ms after its trigger, so such a half closes
  with state 3.
- The bad-line count handed off can miss the lines marked in the last
  cycles before the completion, and a sys_clk reset before the hand-off
  clears it.
- A camera without its clock keeps its old lane offsets and frame number
  in CAM_STATUS, and after a global reset with the clock still stopped
  CAM_STATUS and CAM_TAPS keep their old values.
- A good line of a new frame number whose line field is at or above the
  frame height opens the frame at that number, so every later line of the
  frame is dropped and its half closes with state 3 at the half deadline.
- After a line dropped for its width, or for lack of room for its header,
  idle bytes count toward a sync loss. A link that then idles for 4,096
  byte times (41 us) counts a sync loss, drops its lock and trains again
  in the idle stretch.

These ten were found by reading f7bffcd's source at the lines that cause
them on the later tree (READ_DELAY, ICMP_MAX_DATA, the training reset by
the global reset only, the builder's frame close after a placed good line,
HALF_DEADLINE's reset value, the count snapshot, the unreset snapshot
copies, the builder's frame begin and the hunt after a dropped line) and
shown by tests on the tree before the mends of releases 2.2 and 2.3. The
tests were not run on the golden image, whose bench builds the boot tests
only.

- The full-length runs use three times the CPU per simulated millisecond
  of earlier trees (top_r10_field_limit 10,456 s against 3,436 s on
  94d40e6). The bench now checks every boundary port in every clock edge,
  and that cost was not measured apart.
- Out of context on the release tree, the scheduler misses 150 MHz on
  seeds 1 and 3 (143.55 and 149.16 MHz; the sequencer's state into the
  multiplier operand reset) and the builder on its SDRAM channel reaches
  166.56 MHz on seed 3 against 167 (record *Release 1.0*). Both meet their
  clocks inside the whole image on all four seeds. Until 7a1d8bc
  `make sched-ooc` did not fail on a miss.
- The scheduler uses 8,236 TRELLIS_COMB out of context against the plan's
  4,000 (split by block in the scheduler's out-of-context record) and the
  bridge about 5,100 against 4,500.
- `make path-profile` rebuilds engine_clk on the release seed at
  114.77 MHz against nextpnr's 120.92 MHz. Its carry-chain delays overstate
  the 94-level exact compare, so the profile fails its own 3% agreement
  check there; nextpnr's figure is the sign-off figure.
- The release run's CI part failed on one `make top-lint` warning in the
  register test (fixed in 742cbc8), and the release target does not rerun
  a part.
- Planted fault row 15 (the camera's settle count) is missed, because no
  run measures training time. Rows 19 and 25 are caught by lint only.
  Rows 4, 11 and 17 are equivalent (record *Planted faults in every
  unit*).
- The asynchronous FIFO's flush handshake can end a second flush at once
  when a side is reset again while the previous flush's acknowledge is
  still high, and stale entries are then read. `make tiles-formal` finds
  it within 40 steps and fails. In the image the domain resets are held
  for 16 ctrl_clk cycles and a host request cannot follow another within
  the handshake's few cycles, but a camera clock loss right after a camera
  reset has not been ruled out.
- The 2 ms end-packet repeats are not always sent oldest first: in the
  first cycle after a repeat tick the drain picks from the previous
  cycle's due set. A claim can wait up to about 18 us behind a repeat,
  which no rate run includes.
- The abort at trigger N + 2 (design review S2) is not built; the deadline
  registers must stay within the bounds of the specification. An abort
  that reaches the scheduler in or before its start cycle is dropped
  (found by reading, unreachable with the default deadlines, no test).
- Interface note fields that the RTL does not build: CAM_STATUS lane bit
  offsets and frame number, CAM_TAPS eye widths, WIDTH_ERRORS (reads 0).
  The camera counters are 16 bits. STATUS bits 0 and 1 read 1 whenever the
  bus answers. SDRAM_STATUS bit 2 misses a line dropped whole for lack of
  room for its header. SCHED_SHEET 31:16 lags 15:0 by a few microseconds.
- The tile return FIFO's first-cycle test reaches the port only by forcing
  the fetch's valid, since the fetch never has a word waiting, and it does
  not catch a write side that opens a cycle late (no figure for that edge
  is specified). The in-reset port checks mostly see power-up.
- eth_tx_ctl and eth_txd are held low through their ODDRX1F data inputs in
  a reset. If sys_clk stops mid-frame, the pins keep their last levels
  until it returns; what the cell's own reset and the PHY do then is not
  known without hardware.
- Frame width and height may only be written while no frame is in flight.
- Some outcomes in the ports and registers note were written without a
  full reading of the RTL behind them (what the SDRAM counters count, the
  order of requests between engines, the host protocol's replay and
  lookup order, whether a full result FIFO stalls the engines); the note
  says which.
- The boot tests simulate the golden image and stand in for the upgrade by
  writing its confirmation in the flash model, which runs at a thousandth
  of the assumed program and erase times. The upgrade image is placed and
  routed, not simulated.
- The bad-line bitmap has no routed bound; its margin is the 72 sys_clk
  cycles that the HELD BITMAP assertion checks.
- The bridge holds two received frames; a third request arriving while
  both are held is dropped and counted in RX_DROPS.
- ARP and ICMP echo have no top-level test, and two ARP branches count as
  covered although no ARP frame is sent or received (record *Line coverage
  of the CI top-level tests*). The host protocol's WAIT_RESET state cannot
  be entered at the present clock rates, so its stall never acts.
- Time limits of the tests are wall-clock, so a heavily loaded machine can
  fail a run.
- top_phy_power_up has no make target and is run by hand.
- Not built yet: the curvature term of the upgrade (after release 1.0).
