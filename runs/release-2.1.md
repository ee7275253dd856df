# Release 2.1

Release 2.1 is the upgrade image of commit 23c626a (VERSION 0x00030201,
boot address 0, seed 3): the curvature term of 2.0 with the rules of the
specification's sections *Sheet records*, *Frame size*, *Job tables of a
live sheet* and *Issue to the engines*, the timing work of 2.1 and the
upgrade image's own boot and install tested at the top level. The golden
image in every board's flash stays release 1.0, commit f7bffcd, seed 3.
Every result of the sections *Summary* to *Checks on the routed committed
seed* comes from one run of

    git clone <repository> rel-2.1c && cd rel-2.1c          # build/ empty
    make release                 # RELEASE_SEEDS 3 1 2 4, RELEASE_JOBS 12

on this machine (15 cores), started at 05:52 UTC on 2026-12-23 and ended
at 08:05 with status 0 (133 min 04 s wall, 889 min CPU), with no
allow-fail or allow-unconstrained option on any nextpnr run. The committed
seed was set to 3 in 23c626a itself, before the run, from a routing of
778d882 (section *Timing of the whole image*). An engine_clk reset inside
a record was found to shift the records at the host while this run went on;
the fix came after it (9514ff2) and is not in this image (section *After
the release*). No figure here comes from hardware.

## Summary

| Part | Result | Wall time |
|---|---|---|
| packages | pass | 0 min 03 s |
| inputs | pass | 6 min 08 s |
| top-full | pass | 123 min 58 s |
| top-rates-curved | pass | 73 min 51 s |
| top-rates | pass | 72 min 55 s |
| top-coverage | pass | 20 min 06 s |
| top-full-curved | pass | 46 min 18 s |
| pnr-seed3 | pass | 30 min 43 s |
| pnr-seed1 | pass | 53 min 46 s |
| pnr-seed2 | pass | 28 min 23 s |
| pnr-seed4 | pass | 27 min 56 s |
| golden | pass | 57 min 00 s |
| test | pass | 39 min 11 s |
| ooc | pass | 12 min 01 s |
| top-netlist | pass | 13 min 24 s |
| netlist-prims | pass | 1 min 49 s |
| netlist-faults | pass | 5 min 06 s |
| accuracy | pass | 2 min 09 s |
| model | pass | 4 min 23 s |
| top-phy-power-up | pass | 9 min 56 s |
| timing-report | pass | 0 min 03 s |
| cdc-check | pass | 0 min 24 s |
| io-check | pass | 0 min 05 s |
| path-profile | pass | 2 min 13 s |
| floorplan-check | pass | 0 min 05 s |
| unchanged-check | pass | 0 min 05 s |

    0 of 26 parts failed or did not finish
    release rc 0

The table is the one `scripts/release_summary.py` printed at the end of
the run. The parts ran side by side on 15 cores (up to twelve at a time),
beside a second release run from 07:20 (section *After the release*), so
the wall times are those of a loaded machine.

## Sign-off

| Item | Limit | Result | Figure |
|---|---|---|---|
| every clock and hold on all four seeds, committed seed 3 | every clock and hold met | met | sys_clk 135.30 / 139.98 / 135.23 / 133.37 MHz and engine_clk 129.48 / 120.71 / 120.99 / 115.87 MHz on seeds 3 / 1 / 2 / 4; 0 hold violations on each |
| CI checks (`make test`) | every check passes | met | 62 of 62 top-level tests on the upgrade image and 4 of 4 boot tests on the golden image's RTL, the boot chain 3 and 4 of 4, 603 Python tests, every unit test, 35 of 35 active planted faults, four-state run 0 errors in 66,462 checks, `check_unchanged` PASS |
| full-size sheet, flat and with the largest bow | bit-exact, end packet within 16 ms of the last line | met | 12.870 ms flat, 13.010 ms curved (900 of 900 CURVED) |
| abort to end at full size | 1.5 ms (specification) | met | 592.8 us to the end packet, 579.8 us (65,224 engine_clk cycles) to done |
| field-limit region (R10) | bit-exact | met | every record bit-exact over 160 ms (7,389 s) |
| largest region tile | bit-exact | met | pass |
| host latency in the compute window (R2), flat and curved | HOST_LATENCY within 7,000 cycles | met | 2,327 and 1,277 cycles flat, 1,233 and 1,275 curved (channels A and B) |
| three sheets at 50 a second, even and one-sided, host reads, flat and with the largest bow | bit-exact, last record within 16 ms | met | at most 13.841 ms flat and 13.913 ms curved |
| channel A's one-sided share | plan estimate about 74% | below the estimate | 72.2% flat, 72.3% with the largest bow |
| accuracy | 98% within 0.25 pixel | met | 99.11% curved, 98.26% fixed-bend view, 99.13% flat; affine-only 57.26% |
| line coverage of the upgrade RTL | at least 90%, flash_unit reached | met | 97.3% (5,000 of 5,138 lines), flash_unit.sv 91.0%, boot_watchdog.sv 100% |
| netlist smoke test | top_short passes | met | pass; 6 of 6 primitive checks, 12 of 12 model faults |
| four-state run | no unknown control output | met | 0 errors in 66,462 checks (CI part) |
| Murphi models | to completion | met | 1,387,978, 2,716,020 and 514,465 states |
| every unit out of context | a third above its clock on every seed run | met | lowest: the tile distribution 156.62 MHz engine_clk (150), the bridge 169.84 MHz sys_clk (167) |
| golden image rebuilt, seed 3 | sha256 of the earlier build | met | d15f6249...c89e45, same |
| PHY reset from power-up | 10 ms, then management | met | `top_phy_power_up` pass (595 s) |
| path profile, committed seed | agrees with nextpnr within 3% | met | sys_clk 135.30 and engine_clk 129.48 MHz, equal to nextpnr's; 46 cell arcs checked, 0 differ |
| crossings, I/O, floorplan on the committed seed | pass | met | see *Checks on the routed committed seed* |
| LPF, port list, PLL settings of f7bffcd | empty difference | met | `check_unchanged: PASS against f7bffcd`, 42 ports and 2 PLLs equal |

## Timing of the whole image

| Clock | Constraint (MHz) | Seed 3, committed (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 135.30 | 139.98 | 135.23 | 133.37 |
| engine_clk | 112.51 | 129.48 | 120.71 | 120.99 | 115.87 |
| ctrl_clk | 50.00 | 86.63 | 79.88 | 85.68 | 88.07 |
| eth_rxc | 125.00 | 227.69 | 211.06 | 191.20 | 195.43 |
| word_clk[0] | 100.00 | 126.47 | 135.06 | 132.61 | 124.86 |
| word_clk[1] | 100.00 | 143.45 | 133.90 | 144.43 | 142.35 |
| clk25 | 25.00 | 204.00 | 202.88 | 217.77 | 213.77 |

    Rule: the committed seed 3 and at least one other meet every clock and hold. Seed 3 meets them; seeds 1, 2, 4 meet them: met.
    Hold: 0 violations in the timing analysis of the routed design (met).

Every clock and hold is met on all four seeds. The smallest margins are
engine_clk on seed 4 (115.87 MHz, 3.0%) and sys_clk on seed 4 (133.37
MHz, 6.7%). Resources of every seed: 50,369 LUT4 (TRELLIS_COMB) of
83,640, 49,676 FF, 112 DP16KD, 103 MULT18X18D. The four routings are
those of 778d882 before the run, bit for bit in their figures, since the
netlist and the seeds are the same; seed 3 was committed from them
because its smallest margin (sys_clk, 8.2%) was the largest of the four
and it had also met every clock in the release run of 16d8640.

Worst paths of each seed (`scripts/path_profile.py` on the routed image,
every endpoint within 1 ns of failing; the path profile of seed 3 is the
release check, the others were run by hand on this run's routed images):

| Seed | Clock | Worst path (ns) | Endpoint groups within 1 ns, worst slack (ns) |
|---|---|---|---|
| 3 | sys_clk | 7.39 | camera A's accept synchronizer into the bad-line count 0.61 (2 levels, 6.64 ns routing); channel B's arbiter 0.69; the bad-line queue into its level RAM 0.77; the result packer 0.83 |
| 3 | engine_clk | 7.72 | none within 1 ns; nextpnr's worst is the scheduler's issue want into the issue pick, 8 levels |
| 1 | sys_clk | 7.14 | the host protocol 0.86; the bad-line queue 0.87; the result packer 0.88; tile channel 1's request FIFO into its fetch 0.99 |
| 1 | engine_clk | 8.28 | the tile distribution into its stage 0 queue 0.60 (6 levels) |
| 2 | sys_clk | 7.39 | camera A's accept synchronizer into the bad-line count 0.61; channel A's arbiter into its controller 0.62 (20 endpoints) |
| 2 | engine_clk | 8.27 | the tile distribution into engines 2 and 3 0.62 and 0.63 (6 levels) |
| 4 | sys_clk | 7.50 | the bad-line queue into its level RAM 0.50 (6 levels); the host protocol 0.53 (8 levels) |
| 4 | engine_clk | 8.63 | the scheduler's reset copy into its state enables 0.26 (4 levels, 7.52 ns routing); the scheduler's map address into the bad-line map's read select 0.62 |

Seed 3's worst paths from nextpnr's report (release check `timing-report`):

    | posedge $glbnet$engine_clk | posedge $glbnet$engine_clk | 7.723 | 8 | `scheduler.iss_want_TRELLIS_FF_Q_1` | `scheduler.iss_pick_LUT4_D_Z_TRELLIS_FF_DI` |
    | posedge $glbnet$sys_clk | posedge $glbnet$sys_clk | 7.391 | 2 | `g_half[0].accept_sync.level_sync_TRELLIS_FF_Q` | `bad_lines.bad_count_TRELLIS_FF_Q_19` |

The changes since the run of 16d8640 and what each moved, by the reports:

- The bad-line map selects its slot from a flop of its own (4ad7ae9, with
  the READ SLOT assertion). The slot net was the worst engine_clk path on
  all four seeds of 16d8640 (3.1 to 4.4 ns of routing, seed 1 105.98 MHz);
  it is off every seed's list now, and the map's read select appears only
  from the scheduler's address on seed 4 (0.62 ns slack).
- Each SDRAM channel's controller takes a reset copy of its own, and the
  arbiter's burst word flag is formed for both outcomes of the take
  (469a914). The reset copy into the controller (slack 0.32 and 0.15 ns on
  seeds 2 and 4) and the `burst_kept` loop (0.40 to 0.65 ns on every
  seed) are off every seed's list; on seed 2 the write take from channel
  A's stage flags into the controller's burst enables is at 0.62 ns (5
  levels).

## Before and after release 2.0

| Item | 2.0 (9a5c35e) | 2.1 (23c626a) |
|---|---|---|
| committed seed | 3 | 3 |
| sys_clk seeds 1 / 2 / 3 / 4 (MHz) | 134.43 / 121.65 (fail) / 135.65 / 129.30 | 139.98 / 135.23 / 135.30 / 133.37 |
| engine_clk seeds 1 / 2 / 3 / 4 (MHz) | 127.84 / 111.56 (fail) / 126.44 / 116.81 | 120.71 / 120.99 / 129.48 / 115.87 |
| seeds meeting every clock and hold | 1, 3, 4 | 1, 2, 3, 4 |
| worst sys_clk path, committed seed 3 | PHY reset into the SDRAM pads, 0.63 ns slack | camera A's accept synchronizer into the bad-line count, 0.61 ns slack |
| worst engine_clk path, committed seed 3 | | the scheduler's issue want into the issue pick, 7.72 ns (1.17 ns slack) |
| LUT4 / FF | 49,935 / 49,185 | 50,369 / 49,676 |
| DP16KD / MULT18X18D | 112 / 103 | 112 / 103 |
| engine out of context, engine_clk | 178.38, 186.60, 193.54 MHz | 178.38, 186.60, 193.54 MHz |
| tile distribution out of context, engine_clk | 145.54 (fail), 162.02 MHz | 160.80, 156.62, 159.08 MHz |
| scheduler out of context | 154.37, 158.43, 159.46 MHz | 166.25, 164.66, 159.34 MHz |
| bridge out of context, sys_clk | | 179.21, 169.84 MHz |
| path profile against nextpnr, engine_clk, committed seed | 116.52 against 126.44 MHz (fail) | 129.48 against 129.48 MHz (agrees) |
| line coverage of the upgrade RTL | 94.1% | 97.3% |

The 2.0 figures are those of its record (*Release 2.0*); its worst
engine_clk path on seed 3 is not in that table.

## Images

| Image | Commit | Seed | Bytes | sha256 |
|---|---|---|---|---|
| upgrade (release 2.1), committed | 23c626a | 3 | 1,446,563 | 8eb55f1d986b4c7c9d3d14097acff9d5b35d46e8426d597de8e40cd7130e3693 |
| upgrade | 23c626a | 1 | 1,447,437 | 77858329832bd392d10cb2ea7c05b545daee702c6c69ded13202abd0ae94df0f |
| upgrade | 23c626a | 2 | 1,444,756 | ea1d0cd9c2cd5a10996d89138e1be67d171305f36a30e54903270da05b61d64d |
| upgrade | 23c626a | 4 | 1,448,919 | ce68532f44eb5d5cb1c5df920c39e32a6b0640e27c7422eb6e95e33ab0907d09 |
| golden (release 1.0) | f7bffcd | 3 | 1,393,591 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45, the earlier builds' hash |

Tools of both images: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5
0.11.1, ecppack of Project Trellis 1.4-12-ge821bcb (image records beside
each bitstream). The golden part rebuilt f7bffcd, seed 3, from
`git archive` with its own flow and got the hash of the earlier builds.

The placement of the committed seed is `release-2.1-placement.png`
(`scripts/placement_png.py` on the routed netlist of seed 3 of this run).

## Full-length runs

| Test | Result | Wall time |
|---|---|---|
| top_full, one 1,600 x 1,000 sheet | pass: 1,013 records bit-exact, end packet 12.870 ms after the last line (16 ms compute, 20 ms gate) | 2,786 s |
| top_full_curved | pass: end packet 13.010 ms, 900 of 900 CURVED | 2,739 s |
| top_seq_abort_bound_full, one-sided sheet aborted 1 ms into its compute | pass: end packet 592.8 us after the abort (1.5 ms) | 2,111 s |
| top_r10_region, the largest region tile | pass | 704 s |
| top_r10_field_limit, the field-limit region | pass: every record bit-exact over 160 ms simulated | 7,389 s (5,709 s CPU) |
| top_phy_power_up | pass | 595 s |
| top_r2_host_latency, host traffic in the compute window | pass: HOST_LATENCY 2,327 and 1,277 cycles (channels A and B) against 7,000 | 3,451 s |
| top_r2_host_latency_curved | pass: 1,233 and 1,275 cycles | 3,494 s |
| top_rate_even, three sheets 20 ms apart with host reads | pass: last job record 13.841, 13.786 and 12.819 ms after each last line; channel A at most 60.1% | 4,240 s |
| top_rate_even_curved | pass: 13.887, 13.913 and 12.986 ms; channel A at most 60.6% | 4,273 s |
| top_rate_one_sided, every job on camera A's half | pass: 12.553, 12.561 and 11.232 ms; channel A at most 72.2% | 4,181 s |
| top_rate_one_sided_curved | pass: 12.765, 12.844 and 11.451 ms; channel A at most 72.3% | 4,199 s |

    sheet 0: from the last line, first result packet 450.6 us, end packet 12869.6 us (compute 16000.0 us, gate 20000.0 us)
    curved: 131160 operations, 127800 of them with K in 12 kinds of K and level; 900 CURVED records of 900 expected
    abort to end: scheduler done 579.769 us (65224 engine_clk cycles), end packet on the host's pins 592.760 us, bound 1500.000 us
    r2 channel A: host moved 45312 words, PORT_WORDS 4 rose by 45312, WINDOW_WORDS 4 of sheet 0 is 45312, HOST_LATENCY window 2327 cycles (18.62 us), since reset 2327, bound 7000
    - Verilator: $finish at 160ms; walltime 7388.354 s; speed 28.113 us/s

Every figure of these runs equals that of the same runs on 16d8640. Every
rate run's sheets match the model. The claim behind a repeat landed on
both aimed sheets of the flat runs and of the curved one-sided run. In
`top_rate_even_curved` sheet 2's first record came 1.996 ms after the last
repeat choice and was held 0 cycles, so that aim missed; the run passes
on sheet 1's aim, as its checks allow.

    claim of sheet 2: first offered 1995504.0 ns after the last repeat choice before it (aimed at   82002.724 us), held 0 cycles while a repeat was busy, a repeat frame left meanwhile:  no

The field-limit run took 7,389 s against 2,738 s in the release run of
2.0; the bench's largest file has been compiled at -O0 since 34f0c04,
which makes the bench's own processes slower, and the machine was loaded.
The two causes were not measured apart.

## Accuracy, coverage, models and netlist

Accuracy (`make accuracy`, 129 s): on ten curved full sheets with the
term, the labels bending with their own translation (model note, section
*Curved accuracy by cause*), 8,920 of 9,000 tie-points (99.11%) within a
quarter pixel against 98%; the 2.0 sheets with the bend fixed at each
label's nominal column, kept as a view that must meet 98% too, 8,843 of
9,000 (98.26%); the affine-only model 57.26%; flat sheets 8,922 of 9,000
(99.13%).

    Tie-points within 0.25 G0 pixel of the truth: 8920 of 9000 (99.11%), target 98% met
    With the bend fixed at each label's nominal column: 8843 of 9000 (98.26%), target 98% met
    Affine only must stay at or below 90% within 0.25 pixel: 57.26%, met

Line coverage (`make top-coverage`, 1,206 s, 65 of 65 tests pass, six at a
time): 97.3% of the RTL lines (5,000 of 5,138) against 90%, with
flash_unit.sv at 91.0% (324 of 356) and boot_watchdog.sv at 100%. The
lowest file is regbank.sv at 89.5% (77 of 86, lines 85-88, 140-143, 158),
then cam_link_rx.sv at 90.9%; every never-reached range is listed in the
part's log.

    RTL line coverage: 97.3% (5000 of 5138 lines)
      91.0%    324 of   356  rtl/flash/flash_unit.sv

Netlist smoke test (`top-netlist`, 804 s): top_short passes on the
synthesized netlist with the primitive models (117 s). The primitive
models match on every check (`netlist-prims`: prim_mult 40,000,
tb_mult18x18d 240,000 and tb_dp16kd 240,000 comparisons, 0 mismatches) and
12 of 12 planted model faults are caught (`netlist-faults`). Murphi models
(`make model`): requests 1,387,978 states, results 2,716,020, pipeline
514,465, each to completion with no error. The four-state run in Icarus is
part of the CI part: 11,198 samples, 66,462 checks, 0 errors.

## Out of context

Every unit meets a third above its clock on every seed the part runs
(`ooc`, 721 s):

| Unit | Target (MHz) | Seeds (MHz) |
|---|---|---|
| engine in its region, with the term | 150 | 178.38, 186.60, 193.54 |
| scheduler | 150 | 166.25, 164.66, 159.34 |
| bridge behind the result FIFO | 167 sys_clk | 179.21, 169.84 (eth_rx_clk 210.17, 208.99; engine_clk 202.47, 224.77) |
| flash unit | 67 | clk25 268.24, 253.87; ctrl_clk 124.77, 116.02 |
| builder with its pixel FIFO | 167 | 180.44, 178.48, 180.86 |
| SDRAM channel | 167 | 186.43, 185.08, 178.64 |
| builder on its SDRAM channel | 167 | 178.03, 182.32, 184.37 |
| tile distribution | 150 engine_clk, 167 sys_clk | engine_clk 160.80, 156.62, 159.08; sys_clk 185.46, 175.35, 174.83 |
| bad-line map | 150 engine_clk, 167 sys_clk | engine_clk 177.56, 167.22; sys_clk 181.49, 181.69 |

The bridge, the flash unit and the bad-line map run on seeds 1 and 2 only,
as their make fragments set; the others on three seeds. The flash unit's
figures are the routed ones; its part log also prints the placer's
estimates (288.10 and 133.00 MHz on seed 1), which the record of the
16d8640 run gave by mistake. The bad-line map is routed at 167 MHz for both
clocks and each figure is held to its own target.

## Checks on the routed committed seed

The release target ran each check on seed 3 with its routed report:

| Check | Result | Figure |
|---|---|---|
| `timing-report`, rule first-and-one | pass | all four seeds meet every clock and hold |
| `cdc-check` with the routed report of seed 3 | pass | every crossing synchronized or waived and within its bound; the held bitmap 6.202 to 7.150 ns against 16.0; the worst Gray skew 1.008 ns (longest bit 2.245 ns) against 8.0 |
| `io-check`, seed 3 | pass | every pin's I/O cell and clock, 59 taps on the RGMII receive pins, the SDRAM pad clock 2.500 ns behind sys_clk (window 2.2 to 2.9 ns) |
| `path-profile`, seed 3 | pass | 135.30 and 129.48 MHz, equal to nextpnr's; 46 cell arcs checked, 0 differ |
| `floorplan-check`, seed 3 | pass | every engine's RAMs and multipliers in its region; each region keeps at least 1,212 LUT4 and 1,274 FF |
| `unchanged-check` | pass | LPF, port list, 42 ports and 2 PLLs equal to f7bffcd |

    crossing bits: FIFO memory 145, Gray bus, two flops 306, held data, handshake 1688, reset synchronizer 22, two-flop synchronizer 196, UNSYNCHRONIZED 108
    check_cdc: PASS
    Constraint 112.51 MHz. Worst path 7.72 ns (129.48 MHz here, 129.48 MHz in nextpnr's report). 0 of 55916 endpoints fail
    floorplan: every engine's RAMs and multipliers in its region, the middle units' hard blocks in the middle box
    check_unchanged: PASS against f7bffcd

doc/cdc.rst was generated from this run's netlist and seed 3's routed
report after the run (`scripts/check_cdc.py` with the options of `make
cdc-doc`, run in the release clone), and its note says so.

## Earlier release run

### make release of 16d8640

The run before it (`rel-2.1`, started 02:50 UTC the same day) missed
engine_clk on the committed seed 1 (105.98 MHz) and on seed 2 (112.37 MHz
against 112.51): on all four seeds the worst engine_clk path started at
the scheduler's slot flop (`sched_sheet[0]`, named `bad_lines.read_slot`)
and crossed the die into the bad-line map's read select, 3.1 to 4.4 ns of
routing:

    Info:   clk-to-q  0.40  0.40 Source bad_lines.read_slot_TRELLIS_FF_Q.Q
    Info:    routing  4.35  4.74 Net sched_buffer (91,36) -> (47,86)
    Info: 1.29 ns logic, 8.14 ns routing

sys_clk was met on all four seeds (128.49, 130.12, 133.21, 127.37 MHz on
seeds 1 to 4), with its thinnest paths in the reset copy of each SDRAM
channel into its controller (slack 0.32 and 0.15 ns on seeds 2 and 4) and
channel A's burst word flag loop through the controller's write take
(0.40 to 0.65 ns on every seed). Its netlist smoke part failed to build
(fixed in 61be2ba), its coverage bench took 62 minutes at -O1, and the
field limit and coverage had not finished when that run ended. The fixes that
followed (4ad7ae9, 469a914, 778d882) are the map's own slot copy with the
READ SLOT assertion, the controller's reset copy, the burst flag formed for
both outcomes of the take, and the coverage tests side by side.

### Routings of the 2.1 RTL

| Routing | Tree | sys_clk seeds 1 / 2 / 3 / 4 (MHz) | engine_clk seeds 1 / 2 / 3 / 4 (MHz) | Worst paths and the fix that followed |
|---|---|---|---|---|
| I | 58883a9 | 122.38 / 118.78 / 119.42 / 116.81 | 121.89 / 114.18 / 118.79 / 116.33 | channel A's command select through the arbiter's stage select, the data decision and the write take; the compute window's edges into 200 counter flops. Fixes: the arbiter's burst word flag and window edges registered, the controller's data decision terms in one flop |
| II | b22136f | 116.44 / 120.29 / 138.03 / 125.06 | 113.26 / 115.50 / 122.93 / 120.55 | seven to eight LUT levels of channel A's data decision into its burst counters and timers |
| III | 2f9423f | 128.27 / 122.35 / 126.01 / 133.39 | 119.62 / 121.97 / 118.08 / 118.72 | the write take into port 3's stage flags by the ring writer |
| IV | 09d714e | 121.09 / 119.82 / 115.37 / 125.00 | 125.63 / 117.43 / 128.17 / 125.03 | the bridge reset and the live flag into the protocol's next state; channel A's `burst_kept` loop; the result FIFO's word into the packer's seal. Fix 6966039 |
| V | 6966039 | 134.50 / routing stopped / 121.02 / 125.99 | 123.52 / not routed / 117.55 / 111.32 | the one bridge reset flop's net to the protocol; the bad-line map's read select. Fix 240452c |
| VI | 16d8640 (release run) | 128.49 / 130.12 / 133.21 / 127.37 | 105.98 / 112.37 / 117.29 / 121.39 | the map's slot net (above). Fixes 4ad7ae9, 469a914 |
| VII | 778d882 and 23c626a (this release) | 139.98 / 135.23 / 135.30 / 133.37 | 120.71 / 120.99 / 129.48 / 115.87 | every clock met on every seed |
| VIII | 9514ff2 (after the release) | 137.02 / not finished / 130.28 / 131.42 | 122.35 / not finished / 115.30 / 124.64 | seeds 1, 3, 4 met; seed 2 still routing when this record was written |

Every routing met hold on every seed routed.

## After the release

While this run went on, `top_seq_engine_reset_mid_record` (d840339)
aimed an engine_clk reset inside a record. On the RTL of 23c626a, asked
after word 0 of sheet 0's third record, the reset landed after word 2 and
the result FIFO's read side still offered a word 17 ns into the reset (a
port check error, the records matched); asked after words 2, 4 and 6 the
records at the host shifted as well (sheet 0 job 2 carried the next
record's first word, 3 to 5 scoreboard errors). The FIFO flushes on the
engine side's reset while the bridge's result packer holds part of a
record, and the packer kept it. Release 2.1 as built has this fault; it is
listed in the README's known issues.

9514ff2 makes the packer drop a partly taken record when the FIFO's read
side flushes (PARTIAL RECORD in `eth_results`) and lets the bench's port
checks allow five edges for a far-side reset to reach a FIFO side (the
ask flop, two flag flops and the hold flop). 3dd6f4f moves the test's aim
to ask after word 2, so the CI run reaches the drop, and ce560db adds a
bridge unit test with a cut job record and a cut end record. These commits
change the image: the tree now builds an upgrade image that differs from
release 2.1 and still reports VERSION 0x00030201.

`make release` of 9514ff2 in a fresh clone (`rel-2.1d`, started at 07:20
beside the run above):

| Part | Result | Wall time |
|---|---|---|
| inputs | pass | 8 min 42 s |
| top-full | pass | 103 min 36 s |
| top-rates-curved | pass | 71 min 54 s |
| top-rates | pass | 70 min 44 s |
| top-coverage | pass | 23 min 04 s |
| top-full-curved | pass | 49 min 41 s |
| pnr-seed3 | pass | 30 min 53 s |
| pnr-seed1 | pass | 35 min 07 s |
| pnr-seed2 | not finished when this record was written | |
| pnr-seed4 | pass | 31 min 17 s |
| golden | pass | 54 min 27 s |
| test | pass | 42 min 26 s |
| ooc | pass | 13 min 08 s |
| top-netlist | pass | 11 min 36 s |
| netlist-prims | pass | 1 min 59 s |
| netlist-faults | pass | 4 min 30 s |
| accuracy | pass | 2 min 11 s |
| model | pass | 4 min 09 s |
| top-phy-power-up | pass | 10 min 15 s |
| timing-report | not started: the checks follow every part | |
| cdc-check | not started: the checks follow every part | |
| io-check | not started: the checks follow every part | |
| path-profile | not started: the checks follow every part | |
| floorplan-check | not started: the checks follow every part | |
| unchanged-check | not started: the checks follow every part | |

When this record was last updated (10:03 UTC) the run had not ended:
seed 2's router had been between 45 and 181 overused wires for about two
hours (349,000 iterations, the last thousand taking 1,957 s), and the
checks on the routed committed seed run only after every part. Seeds 3, 1 and 4 meet every clock and hold:

| Clock | Constraint (MHz) | Seed 3, committed | Seed 1 | Seed 4 |
|---|---|---|---|---|
| sys_clk | 125.00 | 130.28 | 137.02 | 131.42 |
| engine_clk | 112.51 | 115.30 | 122.35 | 124.64 |

50,437 LUT4 and 49,677 FF (68 LUT4 and one flop more than 23c626a). The
field limit passed (6,169 s), every other simulation figure equals that of
the run of 23c626a, line coverage is 97.2% (5,004 of 5,148 lines), and the
bridge out of context reaches 177.75 and 178.06 MHz sys_clk (167). By hand
on its committed seed 3: `scripts/check_cdc.py` with the routed report
passes (held bitmap 6.511 to 7.193 ns against 16.0), `scripts/check_io.py`
and `flow/floorplan.py` pass, and the path profile agrees with nextpnr
(130.28 and 115.30 MHz, 52 cell arcs, 0 differ). Its committed seed's
thinnest paths are camera B's accept synchronizer into the bad-line count
enables (sys_clk, 0.32 ns slack, 6.92 ns of routing) and the scheduler's
sums intake into engine 6's sums flag (engine_clk, 0.21 ns slack, 8
levels). The upgrade image of seed 3 of this run has sha256
db22651e348d3ae777ae1c7b5f9c0fa5e30646a4db8d3ba6d70a4ece02209383.

## Not run or not shown

- The CI part's figure of this run is 39 min 11 s beside eleven other
  parts. `.ci/run` on a clean clone of 00e27d8 (after the release, with
  the packer's drop) with `CI=true` and an empty HOME passed in 10 min 45 s
  (test command 643 s); no such run was made of 23c626a itself.
- Hold of the upgrade image is read from nextpnr's routed analysis only.
- The wall times were taken with up to twelve parts side by side on 15
  cores, and from 07:20 beside the second release run.
- The paths of seeds 1, 2 and 4 were profiled by hand on this run's routed
  images (`scripts/path_profile.py` with the arc delays of
  `flow/arc_delays.py`); the release target profiles the committed seed
  only.
- No figure here comes from hardware.
