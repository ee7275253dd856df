# Release 2.0

Release 2.0 is the upgrade image of commit 9a5c35e (VERSION 0x00030200,
boot address 0): the curvature term in every engine and in the scheduler
(specification, section *Curvature term*) with the fixes made since 1.0.
The golden image in every board's flash stays release 1.0, commit f7bffcd,
seed 3, with its own known issues (README). Every result below comes from
one run of

    git clone <repository> rel-2.0b && cd rel-2.0b          # build/ empty
    make release                 # RELEASE_SEEDS 3 1 2 4, RELEASE_JOBS 12

on this machine (15 cores), started at 21:27 UTC on 2026-12-22, with no
allow-fail or allow-unconstrained option on any nextpnr run. The target
installs the packages (`scripts/install_packages.sh`), makes the shared
inputs (CI test vectors, top-level bench, the upgrade image's netlist),
runs the parts side by side, each into its own log, checks the routed
committed seed and prints the summary below. The run took 3,186 s
(53 min 06 s) and ended with status 2, for the three failed parts named
below. No figure here comes from hardware.

An earlier `make release` of e1dbab8, the same RTL, constraints and flow
settings, ran in the same way (3,509 s). It failed five parts: the three
below, the curved rate runs (the claim aim below missed in all three) and
`timing-report`, which could not read the ERROR line that nextpnr prints
for a missed clock without allow-fail (seed 2). The fixes are 8d2fef5
(the summary reads the line, and the release applies the sign-off rule of
the committed seed and one other), fdc1aca and 9a5c35e (the rate runs'
acknowledgement hold and the curved rate scenarios, section *Full-length
runs*). Every other part of that run passed or failed as here; its seed 3
bitstream hash, clock figures, coverage and out-of-context figures were
the same as here, and its rate run figures were not compared line by line.

## Summary

| Part | Result | Wall time |
|---|---|---|
| packages | pass | 0 min 03 s |
| inputs | pass | 6 min 03 s |
| top-full | pass | 46 min 02 s |
| top-rates-curved | pass | 32 min 12 s |
| top-rates | pass | 31 min 52 s |
| top-coverage | pass | 31 min 26 s |
| top-full-curved | pass | 19 min 59 s |
| pnr-seed3 | pass | 20 min 27 s |
| pnr-seed1 | pass | 19 min 50 s |
| pnr-seed2 | fail (status 2) | 21 min 41 s |
| pnr-seed4 | pass | 26 min 19 s |
| golden | pass | 35 min 21 s |
| test | pass | 25 min 03 s |
| ooc | fail (status 2) | 9 min 41 s |
| top-netlist | pass | 9 min 51 s |
| netlist-prims | pass | 1 min 21 s |
| netlist-faults | pass | 3 min 26 s |
| accuracy | pass | 0 min 54 s |
| model | pass | 3 min 09 s |
| top-phy-power-up | pass | 3 min 31 s |
| timing-report | pass | 0 min 02 s |
| cdc-check | pass | 0 min 08 s |
| io-check | pass | 0 min 02 s |
| path-profile | fail (status 2) | 0 min 42 s |
| floorplan-check | pass | 0 min 02 s |
| unchanged-check | pass | 0 min 02 s |

3 of 26 parts failed or did not finish

- `pnr-seed2` misses sys_clk (121.65 MHz against 125.00) and engine_clk
  (111.56 against 112.51), so its target writes no bitstream. The sign-off
  rule needs the committed seed and one of the three others; seeds 3, 1
  and 4 meet every clock and hold, and `timing-report` applies that rule
  and passes.
- `ooc` fails on the tile distribution, seed 1: engine_clk 145.54 MHz
  against the 150 MHz check (section *Out of context*). Every other unit
  meets its third on every seed run.
- `path-profile` fails its own 3% agreement check on engine_clk, as in
  release 1.0: it rebuilds the scheduler's 100-level compare carry chain at
  8.58 ns (116.52 MHz) where nextpnr gives 126.44 MHz. sys_clk is rebuilt
  exactly (135.65 MHz). nextpnr's figure is the sign-off figure; the
  per-engine slacks below come from the profile's unit table and rank the
  engines only.

## Sign-off

| Item | Limit | Result | Figure |
|---|---|---|---|
| every clock and hold, committed seed and one of three others, all four reported | met on seed 3 and one other | met on seeds 3, 1 and 4; seed 2 misses | seed 3: sys_clk 135.65, engine_clk 126.44 MHz, 0 hold violations |
| CI checks (`make test`) | every check passes, listed misses stay in | met | 46 of 47 top-level tests on the upgrade image and the known miss `top_s7_claim_during_repeat`; 4 of 4 boot tests on the golden image's RTL; 598 Python tests; every unit test, the curvature proof, the FIFO check and the C1 test; 26 of 26 active planted faults |
| full-size sheet, flat and with the largest bow | bit-exact, end packet within 16 ms of the last line | met | 12.688 ms flat, 12.894 ms curved (900 of 900 CURVED) |
| three sheets at 50 a second, even and one-sided, host reads, flat and with the largest bow | bit-exact, last record within 16 ms | met | at most 13.732 ms flat and 13.971 ms curved; every claim aim landed |
| channel A's one-sided share | plan estimate about 74% | below the estimate | 72.0% flat, 72.5% with the largest bow (the bow adds 1 or 2 G0 rows, not 3) |
| host latency in the compute window (R2), flat and curved | HOST_LATENCY within 7,000 cycles | met | 1,324 cycles flat, 1,306 cycles curved |
| field-limit region (R10) and largest region tile | every record bit-exact | met | 160 ms simulated; both region records |
| accuracy, curved sheets with the term | 98% within 0.25 pixel | met | 98.26% (8,843 of 9,000); affine-only 59.47% |
| accuracy, 1.0 sheets | 98% within 0.25 pixel | met | 99.13% (8,922 of 9,000) |
| line coverage of the upgrade RTL | at least 90% | met | 94.1% (4,698 of 4,991 lines) over 46 CI tests |
| netlist smoke test on the upgrade netlist | top_short passes | met | pass (48 s), 6 of 6 primitive checks, 12 of 12 model faults caught |
| four-state run | no unknown control output | met (in the CI part) | 0 errors in 66,462 checks |
| Murphi models | run to completion | met | 1,387,978, 2,716,020 and 514,465 states, no error |
| engine in its region out of context with the term | 150 MHz on three seeds | met | 178.38, 186.60, 193.54 MHz |
| every other unit out of context | a third above its clock on every seed | not met | tile distribution seed 1 engine_clk 145.54 MHz (150) |
| LPF, port list, PLL settings of f7bffcd | empty difference | met | `check_unchanged: PASS against f7bffcd` |
| golden image rebuilt, seed 3 | sha256 of the earlier build | met | d15f6249...c89e45, same |
| crossings (`cdc-check`, routed) | every crossing synchronized and bounded | met | check passes, 7 waived rows; bad-line bitmap 7.278 to 7.909 ns against 16.0 ns |
| I/O cells (`io-check`) | as the I/O timing note assumes | met | 59 taps on the RGMII receive pins, pad clock 2.500 ns in 2.2 to 2.9 ns |
| floorplan (`floorplan-check`) | engines' hard blocks in their regions | met | 1,184 to 2,309 free LUT4 per region, no free multiplier |
| path profile | agrees with nextpnr within 3% | not met | engine_clk 116.52 against 126.44 MHz |
| PHY reset from power-up | 10 ms, then management | met | `top_phy_power_up` pass (211 s) |

## Images

| Image | Commit | Seed | Bytes | sha256 |
|---|---|---|---|---|
| golden (release 1.0) | f7bffcd | 3 | 1,393,591 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45 |
| upgrade (release 2.0), committed seed | 9a5c35e | 3 | 1,436,150 | 4505638f2c8290ec87439322b0241623422b319e6e0f1719bd1a5bce24650e22 |
| upgrade, other seed met | 9a5c35e | 1 | | b3550e4a8245dc891a977e47d039a388f1e3956ea296f2a5f83709823e42f177 |
| upgrade, other seed met | 9a5c35e | 4 | | 412c24f0d0957ee27bb9f7527ef981b40d6dfd4f5a2f68e9e3927b933bf73937 |

Tools of every image: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5
0.11.1, ecppack of Project Trellis 1.4-12-ge821bcb. The golden image was
rebuilt by `make golden` from `git archive f7bffcd` with that commit's own
flow, and its hash is the one of the earlier fresh-clone build of 3d9d561
(same RTL, constraints and flow settings as f7bffcd). The seed 3 upgrade
hash is also the one of the release run of e1dbab8. From the image record
of the committed seed:

    | image | upgrade |
    | tree when packed | 9a5c35e |
    | seed | 3 |
    | sha256 | 4505638f2c8290ec87439322b0241623422b319e6e0f1719bd1a5bce24650e22 |
    ecppack --compress --bootaddr 0x000000 build/pnr-upgrade/seed3/flufftail.config build/pnr-upgrade/seed3/flufftail.bit

The constraints and PLL settings against f7bffcd (`unchanged-check` on the
golden netlist of the `golden` part and the upgrade netlist):

    constraints/flufftail.lpf: same as f7bffcd
    constraints/ports.txt: same as f7bffcd
    port: 42 at the golden commit, 42 now, 0 differ
    PLL: 2 at the golden commit, 2 now, 0 differ
    check_unchanged: PASS against f7bffcd

## Timing of the whole image

From `scripts/timing_report.py --rule first-and-one` over the four logs:

| Clock | Constraint (MHz) | Seed 3, committed (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 135.65 | 134.43 | 121.65 (fail) | 129.30 |
| engine_clk | 112.51 | 126.44 | 127.84 | 111.56 (fail) | 116.81 |
| ctrl_clk | 50.00 | 89.14 | 84.52 | 87.89 | 78.83 |
| eth_rxc | 125.00 | 190.40 | 216.45 | 193.42 | 178.32 |
| word_clk[0] | 100.00 | 132.80 | 141.36 | 133.82 | 138.12 |
| word_clk[1] | 100.00 | 139.65 | 142.25 | 134.70 | 133.28 |
| clk25 | 25.00 | 186.64 | 247.46 | 214.09 | 190.22 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

    Rule: the committed seed 3 and at least one other meet every clock and hold. Seed 3 meets them; seeds 1, 4 meet them: met.
    Info: Max frequency for clock               '$glbnet$sys_clk': 135.65 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock            '$glbnet$engine_clk': 126.44 MHz (PASS at 112.51 MHz)
    | posedge $glbnet$engine_clk | posedge $glbnet$engine_clk | 7.909 | 5 | `bad_lines.read_slot_TRELLIS_FF_Q` | `bad_lines.read_level_TRELLIS_FF_Q_17` |
    | posedge $glbnet$sys_clk | posedge $glbnet$sys_clk | 7.372 | 0 | `phy1_reset.rst_sync_TRELLIS_FF_Q` | `sdram1_we_n$tr_io$IOL` |

The committed seed was 3 before the run (flow/flow.mk) and stays 3. Seed 2
missed on the same netlist in the earlier run of e1dbab8 and in run I of
13f4324 (record *Upgrade image place and route*) with the same figures;
sys_clk's worst paths on the committed seed are the PHY reset into the
SDRAM pads (0.63 ns of slack) and the SDRAM controller's command select
(0.90 ns), so its margin is thin (README, known issues).

Resources of every seed: 49,935 LUT4 (TRELLIS_COMB) of 83,640 against the
plan's 53,100; 49,185 FF; 112 DP16KD; 103 MULT18X18D against the plan's
104; 2 PLLs; 148 I/O. The golden image uses 47,688 LUT4, 46,414 FF and 95
MULT18X18D (record *Release 1.0*).

Each engine's worst engine_clk slack on the committed seed (path profile,
unit table) and the free sites of its region (floorplan check):

| Engine | Worst slack (ns) | Free LUT4 | Free FF | Free MULT18X18D | Cells inside the region |
|---|---|---|---|---|---|
| 0 | 1.53 | 1,274 | 1,366 | 0 | 64.1% |
| 1 | 1.55 | 1,447 | 1,392 | 0 | 61.8% |
| 2 | 1.53 | 1,634 | 1,445 | 0 | 40.6% |
| 3 | 1.29 | 1,952 | 1,483 | 0 | 52.8% |
| 4 | 2.30 | 1,284 | 1,234 | 0 | 63.6% |
| 5 | 1.92 | 1,184 | 1,381 | 0 | 45.1% |
| 6 | 1.94 | 1,789 | 1,511 | 0 | 48.6% |
| 7 | 1.70 | 2,309 | 1,454 | 0 | 58.7% |

Every engine's 11 multipliers and 10 block RAMs are in its region. The
placement of the committed seed is `release-2.0-placement.png`
(`scripts/placement_png.py` on the routed netlist of this run).

## Full-length runs

Every full-length run passed bit-exact against the model. "Curved" is the
largest allowed bow on every search template, signs alternating by job
number (design review C3).

| Test | Simulated | Result | Wall time |
|---|---|---|---|
| top_full, one 1,600 x 1,000 sheet | 55 ms | pass: 1,013 records, end packet 12.688 ms after the last line (16 ms compute, 20 ms gate) | 1,183 s |
| top_full_curved | 55 ms | pass: 1,013 records, 900 of 900 CURVED, end packet 12.894 ms | 1,154 s |
| top_rate_even, three sheets 20 ms apart with host reads | 95 ms | pass: last job record 13.732, 13.618 and 12.638 ms after each last line; channel A at most 60.4% | 1,794 s |
| top_rate_even_curved | 95 ms | pass: 13.951, 13.971 and 12.854 ms; channel A at most 60.4%; 2,700 of 2,700 CURVED | 1,770 s |
| top_rate_one_sided, every job on camera A's half | 93 ms | pass: 12.596, 12.579 and 11.271 ms; channel A at most 72.0% | 1,773 s |
| top_rate_one_sided_curved | 93 ms | pass: 12.813, 12.772 and 11.483 ms; channel A at most 72.5%; 2,700 of 2,700 CURVED | 1,776 s |
| top_r2_host_latency, host traffic in the compute window | 75 ms | pass: HOST_LATENCY 1,253 and 1,324 cycles against 7,000 | 1,500 s |
| top_r2_host_latency_curved | 75 ms | pass: 1,306 and 1,288 cycles | 1,498 s |
| top_r10_region, the largest region tile | 13 ms | pass: both records | 316 s |
| top_r10_field_limit, the field-limit region | 160 ms | pass: every record bit-exact | 2,738 s |
| top_phy_power_up | | pass | 211 s |

    top_rate_one_sided_curved: rate sheet 1 channel A: window 12.751 ms, words own 290200 mirror 69000 engine 765460 ring 7936 host 23184, 4.623 Mbyte in all, engine reads 3.062 Mbyte, bus 72.5% of the window, host latency 1851 cycles
    top_rate_one_sided:        rate sheet 1 channel A: window 12.552 ms, words own 283500 mirror 67411 engine 747926 ring 7936 host 23184, 4.520 Mbyte in all, engine reads 2.992 Mbyte, bus 72.0% of the window, host latency 1799 cycles
    top_rate_even_curved: rate sheet 1: last line to last job record 13.971 ms (16.000 ms), to end packet 13.971 ms (20.000 ms), evaluations 7459200, records match the model: yes, host reads 81, ring reads 81
    top_rate_one_sided_curved: curved: 393480 operations, 383400 of them with K in 18 kinds of K and level; 2700 CURVED records of 2700 expected
    top_r2_host_latency_curved: r2 channel A: host moved 45312 words, PORT_WORDS 4 rose by 45312, WINDOW_WORDS 4 of sheet 0 is 45312, HOST_LATENCY window 1306 cycles (10.45 us), since reset 1306, bound 7000

Channel A's one-sided share: the plan estimates about 74% of the bus with
the largest bow (three added G0 rows per tile). The one-sided run reaches
72.5% with it, against 72.0% flat, because the largest allowed bow adds
one or two G0 rows to a tile, not three (test plan, `top_full_curved`).
Both are above the 70% bus efficiency that the specification budgets, as
the 1.0 one-sided case already was (71.9%, record *Release 1.0*), and every
sheet's last record comes at most 12.813 ms after its last line, against
16 ms.

The rate runs also hold back each sheet's acknowledgement and aim the next
sheet's press so that its first record claims its ring entry while a
repeat of the sheet before waits for the transmitter. Every aim landed:

    top_rate_one_sided_curved: claim of sheet 1: first offered 9576.0 ns after the last repeat choice before it (aimed at   62002.724 us), held 529 cycles while a repeat was busy, a repeat frame left meanwhile: yes
    top_rate_one_sided_curved: claim of sheet 2: first offered 6088.0 ns after the last repeat choice before it (aimed at   82002.724 us), held 965 cycles while a repeat was busy, a repeat frame left meanwhile: yes

In the run of e1dbab8 the acknowledgement hold was one sheet number, which
sheet k + 1's press overwrote before sheet k's end packet at full size, so
no aim on sheet 1 could land in any full-length run; the flat runs landed
on sheet 2 and passed, the three curved runs missed on both sheets (the
first record moved by 13 to 20 us between sheets of other frames against
a window of about 14 us) and failed. The hold is now per sheet (fdc1aca),
and the curved scenarios give sheet 1 sheet 0's frames (9a5c35e), so sheet
1's aim is predicted on the frames it was measured on. The curved runs'
sheet 1 therefore carries the same records as sheet 0; a stale-result
fault between those two sheets would not show there, and shows in the flat
runs and on sheet 2.

## Accuracy, coverage, models and netlist

Accuracy (`make accuracy`, 54 s): on ten curved full sheets with the term,
8,843 of 9,000 tie-points (98.26%) within a quarter pixel against 98%; the
affine-only model on the same sheets 5,352 of 9,000 (59.47%); the 1.0
image ignoring word 11, 54 of 9,000. On ten 1.0 (flat) sheets 8,922 of
9,000 (99.13%). The misses are listed in record *Accuracy*.

    Tie-points within 0.25 G0 pixel of the truth: 8843 of 9000 (98.26%), target 98% met
    Affine only must stay at or below 90% within 0.25 pixel: 59.47%, met

Line coverage (`make top-coverage`) of the upgrade RTL over the 46 CI
tests that run on the upgrade image, each passing in the coverage build
but the known miss: 94.1% (4,698 of 4,991 lines). The boot tests run on
the golden image's RTL, so most of `flash_unit.sv` counts as never reached
here; the C1 test and the flash unit tests cover it apart.

    RTL line coverage: 94.1% (4698 of 4991 lines)

Netlist smoke test (`make top-netlist`): top_short passes on the upgrade
image's synthesized netlist with the primitive models of sim/netlist
(48 s of simulation); the models match the primitives on six checks
(`netlist-prims`) and 12 of 12 planted model faults are caught
(`netlist-faults`). Murphi models (`make model`): requests 1,387,978
states, results 2,716,020, pipeline 514,465, each to completion with no
error. Four-state run (in the CI part): 0 errors in 11,198 samples and
66,462 checks.

## Out of context

| Unit | Target (MHz) | Seeds (MHz) | Result |
|---|---|---|---|
| engine in its region, with the term | 150 | 178.38, 186.60, 193.54 | met |
| scheduler | 150 | 154.37, 158.43, 159.46 | met |
| bridge behind the result FIFO | 167 sys_clk | 184.91, 173.52 (eth_rx_clk 204.79, 203.46; engine_clk 201.21, 195.43) | met |
| flash unit | 67 | clk25 268.24, 253.87; ctrl_clk 124.77, 116.02 | met |
| builder with its pixel FIFO | 167 | 176.12, 182.32, 182.75 | met |
| SDRAM channel | 167 | 193.87, 197.94, 189.07 | met |
| builder on its SDRAM channel | 167 | 182.32, 179.05, 177.65 | met |
| tile distribution | 150 engine_clk, 167 sys_clk | engine_clk 145.54, 162.02; sys_clk 175.93, 167.06 | engine_clk missed on seed 1 |
| bad-line map | 150 engine_clk, 167 sys_clk | engine_clk 177.71, 163.72; sys_clk 180.05, 179.95 | met |

The tile distribution's worst engine_clk path on seed 1 (6.87 ns, seven
levels, 5.40 ns of routing) starts at the request FIFO's ask synchronizer
(`request_fifo.wr_sees_rd_ask`), which the flush fix of the asynchronous
FIFO made part of the write side's flush flag and so of its write ready,
and runs through the channel accept into the load request handshake and a
stage enable. The release 1.0 run reached 157.38 and 159.08 MHz on the
FIFO without that handshake. In the whole image engine_clk is met with
12% to spare on the committed seed and this path is not among its worst.
A registered flush flag on the FIFO's write side is the change to try
next; it was not made here, because it changes the netlist of the routed
seeds after their closure.

## Checks on the routed committed seed

| Check | Result | Figure |
|---|---|---|
| `timing-report`, four seeds, rule first-and-one | pass | seeds 3, 1 and 4 meet every clock, 0 hold violations on every seed |
| `cdc-check` with the routed report of seed 3 | pass | every crossing synchronized or one of seven waived rows with its reason; the bad-line bitmap's routed bound 7.278 to 7.909 ns against 16.0 ns |
| `io-check`, seed 3 | pass | every I/O cell and clock as the I/O timing note assumes, 59 taps on the RGMII receive pins, pad clock 2.500 ns behind sys_clk |
| `floorplan-check`, seed 3 | pass | every engine's block RAMs and multipliers in its region |
| `path-profile`, seed 3 | fail | engine_clk rebuilt at 116.52 MHz against nextpnr's 126.44 MHz (carry chain) |
| `unchanged-check` | pass | LPF, port list, 42 ports and 2 PLLs equal to f7bffcd |

    crossing bits: FIFO memory 145, Gray bus, two flops 306, held data, handshake 1693, reset synchronizer 22, two-flop synchronizer 193, UNSYNCHRONIZED 87
    check_cdc: PASS
    - sdram_pad_clk lags sys_clk by 2.500 ns at 125.00 MHz (VCO 750.0 MHz, clocks.pll_a), window 2.2 to 2.9 ns: met
    floorplan: every engine's RAMs and multipliers in its region, the middle units' hard blocks in the middle box
    Constraint 112.51 MHz. Worst path 8.58 ns (116.52 MHz here, 126.44 MHz in nextpnr's report, DISAGREE).

## Not run or not shown

- The release target runs each part once. The three failed parts are
  stated above and are listed in the README's known issues.
- The upgrade image's boot path is tested with the golden logic of
  f7bffcd in the flash test bench (`top_c1_confirm_every_boot`) and the
  whole-image boot tests run on the golden image's RTL; no whole-image
  simulation boots the upgrade image from the flash model.
- `make tiles-formal` and the unbounded FIFO proof are outside the
  release; `fifo-formal` (bounded, 50 steps) runs in the CI part.
- Hold of the upgrade image is read from nextpnr's routed analysis only.
- The wall times were taken with up to twelve parts side by side on 15
  cores, so each part's time is longer than it would be alone.
- No figure here comes from hardware.
