# Release 2.1

Release 2.1 is the upgrade image of commit 16d8640 (VERSION 0x00030201,
boot address 0): the curvature term of 2.0 with the rules of the
specification's sections *Sheet records*, *Frame size*, *Job tables of a
live sheet* and *Issue to the engines*, the timing work of 2.1 and the
upgrade image's own boot and install tested at the top level. The golden
image in every board's flash stays release 1.0, commit f7bffcd, seed 3.
Every result below comes from one run of

    git clone <repository> rel-2.1 && cd rel-2.1            # build/ empty
    make release                 # RELEASE_SEEDS 1 3 2 4, RELEASE_JOBS 12

on this machine (15 cores), started at 02:50 UTC on 2026-12-23, with no
allow-fail or allow-unconstrained option on any nextpnr run. The committed
seed was set to 1 before the run (Makefile, flow/flow.mk), because seed 1
was the only seed that met every clock in both routings of the 2.1 RTL
before it (section *Timing of the whole image*). The run had not ended when this record was written (section *Summary*). No figure here
comes from hardware.

## Summary

| Part | Result | Wall time |
|---|---|---|
| packages | pass | 0 min 02 s |
| inputs | pass | 41 min 47 s |
| top-full | not finished when this record was written | |
| top-rates-curved | pass | 68 min 28 s |
| top-rates | pass | 67 min 31 s |
| top-coverage | not finished when this record was written | |
| top-full-curved | pass | 47 min 18 s |
| pnr-seed1 | fail (status 2) | 31 min 23 s |
| pnr-seed3 | pass | 28 min 37 s |
| pnr-seed2 | fail (status 2) | 31 min 19 s |
| pnr-seed4 | pass | 35 min 48 s |
| golden | pass | 56 min 21 s |
| test | pass | 46 min 04 s |
| ooc | pass | 10 min 51 s |
| top-netlist | fail (status 2) | 0 min 31 s |
| netlist-prims | pass | 2 min 11 s |
| netlist-faults | pass | 4 min 42 s |
| accuracy | pass | 2 min 32 s |
| model | pass | 3 min 53 s |
| top-phy-power-up | pass | 10 min 07 s |
| timing-report | not finished when this record was written | |
| cdc-check | not finished when this record was written | |
| io-check | not finished when this record was written | |
| path-profile | not finished when this record was written | |
| floorplan-check | not finished when this record was written | |
| unchanged-check | not finished when this record was written | |

The record was written while the run went on, and the run was not
continued past it. Parts marked "not finished" had not
ended then, and the checks on the routed committed seed run only after
every part, so the release target's own checks did not run; the same
checks run by hand on the release build are in the section *Checks on the
routed committed seed*. A part that failed:

- `pnr-seed1` (the committed seed) misses engine_clk at 105.98 MHz and
  `pnr-seed2` at 112.37 MHz against 112.51, so neither writes a
  bitstream. Seeds 3 and 4 meet every clock and hold. The rule of the
  committed seed and one other is not met.
- `top-netlist` failed to build (section *Accuracy, coverage, models and
  netlist*); fixed in 61be2ba, after the run.

## Sign-off

| Item | Limit | Result | Figure |
|---|---|---|---|
| every clock and hold, committed seed and one other, all four reported | met on seed 1 and one other | not met | seed 1 engine_clk 105.98 MHz (fail); seeds 3 and 4 meet every clock and hold; sys_clk met on all four; 0 hold violations |
| CI checks (`make test`) | every check passes | met | 62 of 62 top-level tests on the upgrade image and 4 of 4 boot tests on the golden image's RTL, the boot chain 3 and 4 of 4, 603 Python tests, every unit test, 35 of 35 active planted faults, four-state run 0 errors in 66,462 checks, `check_unchanged` PASS |
| full-size sheet, flat and with the largest bow | bit-exact, end packet within 16 ms of the last line | met | 12.870 ms flat, 13.010 ms curved (900 of 900 CURVED) |
| abort to end at full size | 1.5 ms (specification) | met | 592.8 us to the end packet, 579.8 us (65,224 engine_clk cycles) to done |
| largest region tile (R10) | bit-exact | met | pass |
| host latency in the compute window (R2), flat and curved | HOST_LATENCY within 7,000 cycles | met | 1,233 and 1,275 cycles flat, 2,327 and 1,277 curved (channels A and B) |
| three sheets at 50 a second, even and one-sided, host reads, flat and with the largest bow | bit-exact, last record within 16 ms | met | at most 13.841 ms flat and 13.913 ms curved |
| channel A's one-sided share | plan estimate about 74% | below the estimate | 72.2% flat, 72.3% with the largest bow |
| R10 field limit | bit-exact | not finished | |
| accuracy | 98% within 0.25 pixel | met | 99.11% curved, 98.26% fixed-bend view, 99.13% flat; affine-only 57.26% |
| line coverage of the upgrade RTL | at least 90%, flash_unit reached | not finished | |
| netlist smoke test | top_short passes | failed in the run, met on 61be2ba | build error in the run; 6 of 6 primitive checks, 12 of 12 model faults |
| Murphi models | to completion | met | 1,387,978, 2,716,020 and 514,465 states |
| every unit out of context | a third above its clock on every seed run | met | tile distribution 156.62 to 160.80 MHz engine_clk (150) |
| golden image rebuilt, seed 3 | sha256 of the earlier build | met | d15f6249...c89e45, same |
| PHY reset from power-up | 10 ms, then management | met | `top_phy_power_up` pass (607 s) |
| path profile, committed seed | agrees with nextpnr within 3% | met (run by hand) | sys_clk 128.49 and engine_clk 105.98 MHz, equal to nextpnr's; 49 cell arcs checked, 0 differ |
| crossings, I/O, floorplan on the committed seed | pass | met (run by hand) | see *Checks on the routed committed seed* |
| LPF, port list, PLL settings of f7bffcd | empty difference | met (CI part and by hand) | `check_unchanged: PASS against f7bffcd`, 42 ports and 2 PLLs equal |

## Timing of the whole image

| Clock | Constraint (MHz) | Seed 1, committed (MHz) | Seed 3 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 128.49 | 133.21 | 130.12 | 127.37 |
| engine_clk | 112.51 | 105.98 (fail) | 117.29 | 112.37 (fail) | 121.39 |
| ctrl_clk | 50.00 | 85.59 | 71.13 | 77.59 | 81.75 |
| eth_rxc | 125.00 | 171.94 | 163.32 | 161.03 | 157.16 |
| word_clk[0] | 100.00 | 125.79 | 142.17 | 135.85 | 151.03 |
| word_clk[1] | 100.00 | 132.82 | 136.63 | 145.84 | 135.41 |
| clk25 | 25.00 | 211.95 | 234.96 | 229.04 | 230.36 |

sys_clk is met on all four seeds, which no routing of the 2.1 RTL before
this run achieved. engine_clk is met on seeds 3 and 4 and missed on the
committed seed 1 and on seed 2 (by 0.14 MHz). The sign-off rule, the
committed seed and one other, is therefore not met, although two seeds
meet every clock; the committed seed was fixed before the run and is not
changed after it.

The engine_clk misses of seeds 1 and 2 are the same path: the scheduler's
job table buffer bit (`sched_sheet[0]`, the bad-line map's `read_slot`)
from its flop near the scheduler into the bad-line map's read select, then
four LUT levels to the map's read register. On seed 1 the first net runs
from (91,36) to (47,86), 4.35 ns of the 9.44 ns path (1.29 ns logic, 8.14
ns routing).

    Info:   clk-to-q  0.40  0.40 Source bad_lines.read_slot_TRELLIS_FF_Q.Q
    Info:    routing  4.35  4.74 Net sched_buffer (91,36) -> (47,86)
    Info: 1.29 ns logic, 8.14 ns routing

`read_slot` is held through a sheet, so a registered copy inside the map,
placed by its RAMs, takes that net off the path; the copy's one-cycle lag
needs the scheduler to read no bitmap word in the first cycle after its
start. That is the fix to try next. It was not made here, because it
changes the netlist after the run.

The worst sys_clk paths of the four seeds, all met, are mostly routing:
the pixel FIFO's fetch on camera B (seed 1, 7.78 ns), the reset of channel
A's arbiter (seed 2, 7.68 ns), the result packer and channel A's arbiter
(seed 3, 7.50 ns) and the reset of channel B's arbiter (seed 4, 7.85 ns).

Three routings of the 2.1 RTL came before the run, each read and followed
by fixes:

| Routing | Tree | sys_clk seeds 1 / 2 / 3 / 4 (MHz) | engine_clk seeds 1 / 2 / 3 / 4 (MHz) | Worst paths and the fix that followed |
|---|---|---|---|---|
| I | 58883a9 | 122.38 / 118.78 / 119.42 / 116.81 | 121.89 / 114.18 / 118.79 / 116.33 | channel A's command select through the arbiter's stage select, the data decision and the write take; the compute window's edges into 200 counter flops (seed 4). Fixes: the arbiter's burst word flag and window edges registered, the controller's data decision terms held in one flop |
| II | b22136f | 116.44 / 120.29 / 138.03 / 125.06 | 113.26 / 115.50 / 122.93 / 120.55 | seven to eight LUT levels of channel A's data decision into its burst counters and timers |
| III | 2f9423f | 128.27 / 122.35 / 126.01 / 133.39 | 119.62 / 121.97 / 118.08 / 118.72 | seed 2: the write take into port 3's stage flags by the ring writer, seven levels, 6.52 ns routing |
| IV | 09d714e (with the sequencer and TABLE_LIVE) | 121.09 / 119.82 / 115.37 / 125.00 | 125.63 / 117.43 / 128.17 / 125.03 | seeds 3 and 4: the bridge reset and the synchronized live flag into the protocol's next state; seed 1: channel A's `burst_kept` loop through the controller's write take; seed 2: the result FIFO's word into the packer's seal. Fix: the live flag taken into the decode flop (6966039) |
| V | 6966039 | 134.50 / routing stopped / 121.02 / 125.99 | 123.52 / not routed / 117.55 / 111.32 | seed 3: the one bridge reset flop's net to the protocol, 3.55 ns; seed 4 engine_clk: the bad-line map's read select. Fix: the protocol's own reset copy (240452c) |

All of these meet hold on every seed that was routed. Resources of every
seed of the release: 50,380 LUT4 (TRELLIS_COMB) of 83,640, 49,673 FF, 112
DP16KD, 103 MULT18X18D; release 2.0 had 49,935 LUT4 and 49,185 FF.

## Before and after release 2.0

| Item | 2.0 (9a5c35e) | 2.1 (16d8640) |
|---|---|---|
| committed seed | 3 | 1 |
| sys_clk seeds 1 / 2 / 3 / 4 (MHz) | 134.43 / 121.65 (fail) / 135.65 / 129.30 | 128.49 / 130.12 / 133.21 / 127.37 |
| engine_clk seeds 1 / 2 / 3 / 4 (MHz) | 127.84 / 111.56 (fail) / 126.44 / 116.81 | 105.98 (fail) / 112.37 (fail) / 117.29 / 121.39 |
| seeds meeting every clock and hold | 1, 3, 4 | 3, 4 |
| worst sys_clk path, seed 3 | PHY reset into the SDRAM pads, 0.63 ns slack | packer and channel A's arbiter, 0.49 ns slack |
| LUT4 / FF | 49,935 / 49,185 | 50,380 / 49,673 |
| tile distribution out of context, engine_clk | 145.54 (fail), 162.02 MHz | 160.80, 156.62, 159.08 MHz |
| scheduler out of context | 154.37, 158.43, 159.46 MHz | 166.25, 164.66, 159.34 MHz |
| path profile against nextpnr, engine_clk | 116.52 against 126.44 MHz (fail) | 105.98 against 105.98 MHz on seed 1 (agrees) |

## Images

| Image | Commit | Seed | Bytes | sha256 |
|---|---|---|---|---|
| upgrade (release 2.1), committed seed | 16d8640 | 1 | none, engine_clk missed | |
| upgrade, seed met | 16d8640 | 3 | 1,450,180 | 2765adb1a770e213f8e69ee6468311e937234cd7232747d6be784f018a7c75ba |
| upgrade, seed met | 16d8640 | 4 | | abcd2f80f3a574e74b2b2153999af3c6554a2ea6a324101bdbc5cc33e23ff606 |
| golden (release 1.0) | f7bffcd | 3 | 1,393,591 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45, the earlier build's hash |

Tools: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5 0.11.1, ecppack of
Project Trellis 1.4-12-ge821bcb (image record of seed 3). The golden
part rebuilt f7bffcd, seed 3, from `git archive` with its own flow and
got the hash of the earlier builds. During the run a constraint check started by hand on the release build
(`make unchanged-check`, which needs the golden netlist) began a second
golden place and route in the same folder at 04:15 and was stopped after
600 s; the run's own golden nextpnr went on, and its log file was reopened
by the stopped one, so that log is not a clean record.

## Full-length runs

| Test | Result | Wall time |
|---|---|---|
| top_full, one 1,600 x 1,000 sheet | pass: end packet 12.870 ms after the last line (16 ms compute, 20 ms gate) | 2,758 s |
| top_full_curved | pass: end packet 13.010 ms, 900 of 900 CURVED | 2,804 s |
| top_seq_abort_bound_full, one-sided sheet aborted 1 ms into its compute | pass: end packet 592.8 us after the abort (1.5 ms), four and five loads pending, nine contexts busy | 2,223 s |
| top_r10_region, the largest region tile | pass | 576 s |
| top_phy_power_up | pass | 607 s |
| top_r2_host_latency, host traffic in the compute window | pass: HOST_LATENCY 1,233 and 1,275 cycles against 7,000 | 3,289 s |
| top_r2_host_latency_curved | pass: 2,327 and 1,277 cycles | 3,250 s |
| top_rate_even, three sheets 20 ms apart with host reads | pass: last job record 13.841, 13.786 and 12.819 ms after each last line; channel A at most 60.1% | 3,911 s |
| top_rate_even_curved | pass: 13.887, 13.913 and 12.986 ms; channel A at most 60.6% | 3,934 s |
| top_rate_one_sided, every job on camera A's half | pass: 12.553, 12.561 and 11.232 ms; channel A at most 72.2% | 3,876 s |
| top_rate_one_sided_curved | pass: 12.765, 12.844 and 11.451 ms; channel A at most 72.3% | 3,873 s |
| top_r10_field_limit | not finished when this record was written | |

    sheet 0: from the last line, first result packet 450.6 us, end packet 12869.6 us (compute 16000.0 us, gate 20000.0 us)
    curved: 131160 operations, 127800 of them with K in 12 kinds of K and level; 900 CURVED records of 900 expected
    abort to end: scheduler done 579.769 us (65224 engine_clk cycles), end packet on the host's pins 592.760 us, bound 1500.000 us

Every rate run's sheets match the model. The claim behind a repeat landed
on both aimed sheets of the flat runs and of the curved one-sided run. In
`top_rate_even_curved` sheet 2's first record came 1.996 ms after the last
repeat choice and was held 0 cycles, so that aim missed; the run passes
on sheet 1's aim, as its checks allow.

    claim of sheet 2: first offered 1995504.0 ns after the last repeat choice before it (aimed at   82002.724 us), held 0 cycles while a repeat was busy

The field-limit run of 2.0 passed in its release run (record *Release
2.0*); on 16d8640 it had not ended.

## Accuracy, coverage, models and netlist

Accuracy (`make accuracy`, 152 s): on ten curved full sheets with the
term, the labels bending with their own translation (model note, section
*Curved accuracy by cause*), 8,920 of 9,000 tie-points (99.11%) within a
quarter pixel against 98%; the 2.0 sheets with the bend fixed at each
label's nominal column, kept as a view that must meet 98% too, 8,843 of
9,000 (98.26%); the affine-only model 57.26%; flat sheets 8,922 of 9,000
(99.13%).

    Tie-points within 0.25 G0 pixel of the truth: 8920 of 9000 (99.11%), target 98% met
    With the bend fixed at each label's nominal column: 8843 of 9000 (98.26%), target 98% met
    Affine only must stay at or below 90% within 0.25 pixel: 57.26%, met

Line coverage (`make top-coverage`): the coverage bench was still being
built when this record was written (its largest generated file at -O1,
the build-time fault fixed for the other benches in 34f0c04 after the
run), so no coverage figure of 16d8640 exists. The upgrade boot tests
are part of the coverage run; on the 2.0 RTL with those tests added
(`make top-coverage` on 5733bf5) flash_unit.sv was 91.0% and
boot_watchdog.sv 100% covered, 97.1% of the RTL in all.

Netlist smoke test: the `top-netlist` part failed to build, because the
new upgrade boot tests force a net inside the flash unit, which the
netlist has no hierarchy for (six unknown-scope errors). 61be2ba keeps
those tests out of the netlist bench as the other probing groups are, and
`make top-netlist` on 61be2ba, outside this run, passes top_short on the
netlist (1 passed, 0 failed). The primitive models match on every check
(`netlist-prims`: prim_mult 40,000, tb_mult18x18d 240,000 and tb_dp16kd
240,000 comparisons, 0 mismatches) and 12 of 12 planted model faults are
caught (`netlist-faults`). Murphi models (`make model`): requests
1,387,978 states, results 2,716,020, pipeline 514,465, each to completion
with no error.

## Out of context

Every unit meets a third above its clock on every seed the part runs
(`ooc`, 651 s):

| Unit | Target (MHz) | Seeds (MHz) |
|---|---|---|
| engine in its region, with the term | 150 | 178.38, 186.60, 193.54 |
| scheduler | 150 | 166.25, 164.66, 159.34 |
| bridge behind the result FIFO | 167 sys_clk | 179.21, 169.84 (eth_rx_clk 210.17, 208.99; engine_clk 202.47, 224.77) |
| flash unit | 67 | clk25 288.10, 288.10; ctrl_clk 133.00, 129.89 |
| builder with its pixel FIFO | 167 | 180.44, 178.48, 180.86 |
| SDRAM channel | 167 | 197.51, 196.70, 201.25 |
| builder on its SDRAM channel | 167 | 175.47, 184.03, 178.64 |
| tile distribution | 150 engine_clk, 167 sys_clk | engine_clk 160.80, 156.62, 159.08; sys_clk 185.46, 175.35, 174.83 |
| bad-line map | 150 engine_clk, 167 sys_clk | engine_clk 177.71, 163.72; sys_clk 180.05, 179.95 |

The bridge, the flash unit and the bad-line map run on seeds 1 and 2 only,
as their make fragments set; the others on three seeds.

## Checks on the routed committed seed

The release target's checks did not run (section *Summary*). They were
run by hand on the release build with the release's variables (committed
seed 1, its routed report):

| Check | Result | Figure |
|---|---|---|
| `cdc-check` with the routed report of seed 1 | pass | every crossing synchronized or waived |
| `io-check`, seed 1 | pass | every I/O cell and the pad clock phase as the I/O timing note assumes |
| `floorplan-check`, seed 1 | pass | every engine's block RAMs and multipliers in its region |
| path profile, seed 1 | agrees | 105.98 MHz engine_clk and 128.49 MHz sys_clk, as nextpnr; 24 failing endpoints, all from `read_slot` into the bad-line map |
| `unchanged-check`, after the golden part ended | pass | LPF, port list, 42 ports and 2 PLLs equal to f7bffcd |
| `timing-report` | not run | the figures above are read from the four logs |

    crossing bits: FIFO memory 145, Gray bus, two flops 306, held data, handshake 1688, reset synchronizer 22, two-flop synchronizer 196, UNSYNCHRONIZED 108
    check_cdc: PASS
    port: 42 at the golden commit, 42 now, 0 differ
    PLL: 2 at the golden commit, 2 now, 0 differ
    check_unchanged: PASS against f7bffcd
    floorplan: every engine's RAMs and multipliers in its region, the middle units' hard blocks in the middle box
    Constraint 112.51 MHz. Worst path 9.44 ns (105.98 MHz here, 105.98 MHz in nextpnr's report). 24 of 55915 endpoints fail

The placement of the committed seed is `release-2.1-placement.png`
(`scripts/placement_png.py` on the routed netlist of seed 1 of this run).

## Not run or not shown

- The field-limit region, line coverage and the release's own checks had not finished when
  this record was written; they are open for 2.1.
- The release failed its sign-off rule on the committed seed's
  engine_clk. The cause and the fix to try are in *Timing of the whole
  image*; no fourth full routing was made.
- The top-level bench build took 41 min 47 s of the inputs part (one
  generated file of 25 Mbyte at -O1); 34f0c04, after the run, compiles
  that file at -O0.
- Hold of the upgrade image is read from nextpnr's routed analysis only.
- The wall times were taken with up to twelve parts side by side on 15
  cores.
- No figure here comes from hardware.
