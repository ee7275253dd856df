# Release 2.4

Release 2.4 is the upgrade image of commit 6ca84bc (VERSION 0x00030204,
boot address 0, seed 2). It keeps every pin, bank, I/O standard, PLL
setting and clock rate of release 1.0, the curvature term and rules of 2.0
to 2.3, and mends the fault listed under *What changed*. The golden image
in every board's flash stays release 1.0, commit f7bffcd, seed 3. It is a
new layout: no ECO or patch was made to an earlier routing, and no ECO
script or patch is kept in the tree. Every result below comes from one run
of

    git clone <repository> rel-2.4 && cd rel-2.4            # build/ empty
    make release                 # RELEASE_SEEDS 2 1 4 5, RELEASE_JOBS 12

on this machine (15 cores), started at 20:01 UTC on 2026-12-24 and ended
at 23:49 with status 1 (228 min 39 s wall), with no allow-fail or
allow-unconstrained option on any nextpnr run. Three parts failed: `pnr-seed5` misses engine_clk, `pnr-seed4` was stopped by hand in the router at 23:47 after 12,635 s with 8 arcs left, and `timing-report` therefore found no finished log of seed 4 and failed, as it must. No figure here
comes from hardware.

## Runs before this one

- Seeds 3, 1, 2 and 4 of 51faf49 (the builder mend and the LINE LENGTH
  assertion, before the SDRAM change below) met every clock with no hold
  violation: sys_clk 129.25, 138.89, 138.50 and 130.94 MHz, engine_clk
  123.69, 123.61, 113.93 and 122.93 MHz.
- An early `make pnr SEED=3` of 18d31f6 was stopped by hand in the
  router, about 227,000 arcs left after about 50 minutes.
- `make release` of 71f6bcd failed its `ooc` part: the builder on its
  SDRAM channel reached 163.80 MHz on seed 2 against 167 (seeds 1 and 3
  178.32 and 167.76). Its worst path ran from the burst's word flag
  through four LUTs to the SDRAM controller's write take and one more LUT
  to a write stage's clock enable, 6.11 ns with 4.63 ns of routing, through
  no logic of the builder. The run was stopped; ccea502 is the mend below.
- `make release` of ccea502 (seeds 3, 1, 2 and 4) passed packages, inputs,
  `ooc`, `top-coverage`, `top-netlist`, `netlist-prims`, `accuracy` and
  `model`, and seeds 1 and 2 met every clock (the figures of this run).
  Seed 3 placed and then routed for 2,641 s, the arcs left flat at about
  131,000 of 244,680 from iteration 170,000 to 187,000. Seed 4 reached
  iteration 377,000 with 93 arcs left after 5,420 s of routing and then
  ran more than 37 minutes without another thousand iterations. Both were
  stopped by hand, with the rest of that run. 6ca84bc commits seed 2,
  which had the larger margins of the two seeds that had met, and puts
  seed 5 in seed 3's place among the reported seeds. Seed 5's result was
  not known when that commit was made; a run of seed 5 and seed 6 on the
  same netlist beside it ended after the commit (seed 5 as below, seed 6
  stopped in the router with 193 arcs left after 1,690 s of routing).

## Summary

| Part | Result | Wall time |
|---|---|---|
| packages | pass | 0 min 05 s |
| inputs | pass | 15 min 13 s |
| top-full | pass | 198 min 43 s |
| top-rates-curved | pass | 140 min 02 s |
| top-rates | pass | 136 min 03 s |
| top-coverage | pass | 44 min 17 s |
| top-full-curved | pass | 94 min 51 s |
| pnr-seed2 | pass | 63 min 36 s |
| pnr-seed1 | pass | 52 min 20 s |
| pnr-seed4 | fail (status 2) | 210 min 35 s |
| pnr-seed5 | fail (status 2) | 56 min 37 s |
| golden | pass | 90 min 48 s |
| test | pass | 81 min 45 s |
| ooc | pass | 21 min 42 s |
| top-netlist | pass | 28 min 46 s |
| netlist-prims | pass | 4 min 15 s |
| netlist-faults | pass | 8 min 31 s |
| accuracy | pass | 4 min 53 s |
| model | pass | 4 min 55 s |
| top-phy-power-up | pass | 21 min 26 s |
| timing-report | fail (status 2) | 0 min 03 s |
| cdc-check | pass | 0 min 28 s |
| io-check | pass | 0 min 05 s |
| path-profile | pass | 2 min 00 s |
| floorplan-check | pass | 0 min 06 s |
| unchanged-check | pass | 0 min 04 s |

    3 of 26 parts failed or did not finish

The table is the one `scripts/release_summary.py` printed at the end of
the run. Every simulation, model and check part passed. `timing-report` applies
the sign-off rule only when every listed seed has a finished log; run by
hand after the release on the logs of seeds 2, 1 and 5 of this run, the
same script (rule first-and-one) printed "Seed 2 meets them; seeds 1 meet
them: met". That hand run is outside the release. A clean-clone CI run
(`.ci/run`) of ccea502 (the RTL of this release) passed from 18:33 to
19:17 beside the first release attempt.

## What changed

| Fault of 2.3 | Mend | Test that failed before and passes after |
|---|---|---|
| a good line of a new frame numbered at or above the height, dropped, is read by the width of the frame open before it, so after a change of width the builder takes too many words (the next lines' headers and pixels) or too few | the last word of the line in hand is loaded when the line is decided: the open frame's for a line placed or dropped in it, the width in use for a line of another frame or with no frame open | `top_drop_after_size_change`, pyramid-test `width_shrink_open`, `width_shrink_done`, `width_grow` and their slow runs |

The failing lines are in the commit messages and in the test plan's
section *Release 2.4*: before the mend `top_drop_after_size_change`
counted 24 bad lines on half B and set DAMAGED on jobs 8 to 10 and 12 to
15; `width_grow` failed only through the builder's new LINE LENGTH
assertion (simulation only), which stops a run when a header is taken as a
pixel word or a pixel word is found between lines. The assertion fired in
no top-level test of the mended tree.

The SDRAM controller's write take is now a kept AND of its controller
flops (`write_ready`) with the burst's word flag in the last LUT, where it
was `issue_data && cur_write`. The logic is the same: Yosys `equiv_make`,
`equiv_simple -seq 2` and `equiv_induct` of the old and new `sdram_ctrl`
proved 518 of 518 equivalence cells, and with the word flag left out of
the take the same script left one unproven. That proof was run by hand and
is not part of the tree or of this run. sdram-test passes (24 of 24 in
the CI part below).

## Sign-off

| Item | Limit | Result | Figure |
|---|---|---|---|
| every clock and hold on the committed seed and one of three others, all four reported | met on seed 2 and one other | met on seeds 2 and 1; seed 5 misses; seed 4 not routed, so not all four have a timing report | seed 2: sys_clk 134.17, engine_clk 120.19 MHz; seed 1: 129.42, 114.48 MHz; 0 hold violations |
| every clock on all four seeds (the plan's aim) | all four | not met | seed 5 engine_clk 108.08 MHz; seed 4 not routed |
| CI checks (`make test`) | every check passes | met | 74 of 76 top-level tests and the two listed misses, 4 of 4 golden boot tests, boot chain 3 and 4 of 4, 635 Python tests, every unit test, 35 of 35 active planted faults, four-state run 0 errors in 66,462 checks |
| full-size sheet, flat and with the largest bow | bit-exact, end packet within 16 ms of the last line | met | 12.870 ms flat, 12.998 ms curved (900 of 900 CURVED) |
| abort to end at full size | 1.5 ms (specification) | met | 516.7 us to the end packet |
| field-limit region (R10) | bit-exact | met | every record bit-exact over 160 ms (11,793 s) |
| host latency in the compute window (R2), flat and curved | within 7,000 cycles | met | 1,928 and 1,351 cycles flat, at most 1,288 curved |
| three sheets at 50 a second, even and one-sided, flat and with the largest bow | bit-exact, last record within 16 ms | met | at most 13.928 ms flat and 14.010 ms curved |
| accuracy | 98% within 0.25 pixel | met | 99.13% flat, 99.11% curved |
| line coverage of the upgrade RTL | at least 90%, flash_unit reached | met | 97.4%, flash_unit.sv 91.0% |
| netlist smoke test | top_short passes | met | pass; 12 of 12 model faults |
| Murphi models | to completion | met | 1,387,978, 2,716,020 and 514,465 states |
| every unit out of context | a third above its clock on every seed run | met | lowest the tile distribution 156.62 MHz (150) |
| golden image rebuilt, seed 3 | sha256 of the earlier build | met | d15f6249...c89e45, same |
| PHY reset from power-up | 10 ms, then management | met | pass (1,286 s) |
| path profile, committed seed | agrees with nextpnr within 3% | met | 134.17 and 120.19 MHz, equal to nextpnr's; 54 cell arcs checked, 0 differ |
| crossings, I/O, floorplan on the committed seed | pass | met | see *Checks on the routed committed seed* |
| LPF, port list, PLL settings of f7bffcd | empty difference | met | `check_unchanged: PASS against f7bffcd`, 42 ports and 2 PLLs equal |

## Timing of the whole image

| Clock | Constraint (MHz) | Seed 2, committed (MHz) | Seed 1 (MHz) | Seed 4 (MHz) | Seed 5 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 134.17 | 129.42 | not routed | 137.97 |
| engine_clk | 112.51 | 120.19 | 114.48 | not routed | 108.08 (miss) |
| ctrl_clk | 50.00 | 92.38 | 97.46 | not routed | 91.65 |
| eth_rxc | 125.00 | 156.49 | 176.99 | not routed | 176.93 |
| word_clk[0] | 100.00 | 145.60 | 125.99 | not routed | 138.48 |
| word_clk[1] | 100.00 | 135.32 | 143.97 | not routed | 140.81 |
| clk25 | 25.00 | 208.46 | 167.31 | not routed | 272.55 |

Seeds 2 and 1 meet every clock with 0 hold violations in the timing
analysis of each routed design; seed 5 misses engine_clk with 0 hold
violations. Seed 4 routed 379,000 iterations with 8 of 244,701 arcs left after
10,216 s of routing, the last thousand iterations taking 3,556 s, and was
stopped by hand when every other part had ended; it has no timing report.

Resources of seed 2: 50,531 LUT4 (TRELLIS_COMB) of 83,640, 49,803 FF,
112 DP16KD, 103 MULT18X18D (release 2.3: 50,511 LUT4, 49,783 FF).

Worst paths from nextpnr's report of each routed seed:

    seed 2 engine_clk 8.32 ns, rst_sched -> scheduler.cur_damaged (clock enable)
    seed 2 sys_clk    7.45 ns, 8 levels: bridge.core.protocol.head -> address_good
    seed 1 engine_clk 8.74 ns, 6 levels: tiles.head -> a tile stage's clock enable
    seed 1 sys_clk    7.73 ns, 5 levels: camera A's pixel FIFO flop -> the builder's
                      pixel take -> the FIFO's drain -> its spare_data clock enable
    seed 5 engine_clk 9.25 ns, 3 levels: g_engine[3].engine.rst -> op_valid ->
                      accept -> in_busy, 8.32 ns of routing; engine 3's accept LUT
                      was placed at (100,59), 70 columns from the engine at (30,75)
    seed 5 sys_clk    7.25 ns, channel 0 arbiter held_valid -> held_valid

The thinnest margins of the committed seed are engine_clk 120.19 MHz
(6.8%) and sys_clk 134.17 MHz (7.3%). Seed 1's engine_clk (114.48 MHz,
1.75%) is thinner than release 2.3's thinnest (115.00 on its seed 1), and
seed 1's worst sys_clk path runs through the builder's pixel take into
the pixel FIFO's read side, logic next to the mend. Seed 5's miss is the
placement of one engine's accept LUT far from its engine.

## Images

| Image | Commit | Seed | Bytes | sha256 |
|---|---|---|---|---|
| upgrade (release 2.4), committed | 6ca84bc | 2 | 1,451,026 | 80cd60f4e959146ad5ac086e81dacc042ae6e84b88c2f08c023ae1e0f50f57d3 |
| upgrade | 6ca84bc | 1 | 1,450,857 | f41cf5eb3d4621309a9ad793c7d5aaa186f6829e2bc18c71597f09a8ebdca56b |
| upgrade | 6ca84bc | 5 | none: engine_clk missed, so no bitstream | |
| upgrade | 6ca84bc | 4 | none: not routed | |
| golden (release 1.0) | f7bffcd | 3 | 1,393,591 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45, the earlier builds' hash |

Tools of both images: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5
0.11.1, ecppack of Project Trellis 1.4-12-ge821bcb. The golden part
rebuilt f7bffcd, seed 3, from `git archive` with its own flow and got the
hash of the earlier builds.

The placement of the committed seed is `release-2.4-placement.png`
(`scripts/placement_png.py` on the routed netlist of seed 2 of this run).

## Full-length runs

| Run | Result | Wall time |
|---|---|---|
| top_full | pass: 1,013 records bit-exact, end packet 12.870 ms after the last line | 5,597 s |
| top_full_curved | pass: end packet 12.998 ms, 900 of 900 CURVED | 5,589 s |
| top_seq_abort_bound_full | pass: end packet 516.7 us after the abort (bound 1.5 ms), scheduler done 455.2 us | 4,350 s |
| top_r10_region | pass | 1,364 s |
| top_r10_field_limit | pass: 3 sheets of field-limit regions, every record bit-exact over 160 ms | 11,793 s |
| top_rate_even | pass: last end packet 13.928 ms after its last line | 7,804 s |
| top_rate_one_sided | pass: 12.638, 12.761 and 11.239 ms; channel A at most 76.6% of its window | 7,811 s |
| top_r2_host_latency | pass: HOST_LATENCY 1,928 and 1,351 cycles (channels A and B) against 7,000 | 6,890 s |
| top_rate_even_curved | pass: at most 14.010 ms | 7,907 s |
| top_rate_one_sided_curved | pass: at most 12.829 ms; channel A at most 72.4% | 7,976 s |
| top_r2_host_latency_curved | pass: worst HOST_LATENCY 1,288 cycles | 6,943 s |

Every figure of these runs equals release 2.3's; the wall times are
longer because the parts ran beside each other and, until 21:22, beside
up to three nextpnr runs outside the release. Their frames have no
stray line and no change of width, so the mend does not act in them.

## Accuracy, coverage, models and netlist

- Accuracy: 8,922 of 9,000 flat (99.13%), 8,920 of 9,000 curved (99.11%),
  8,843 with the bend at each label's nominal column (98.26%), affine only
  57.26%.
- Line coverage of the CI top-level tests on the upgrade RTL: 97.4% (5,110
  of 5,244 lines), flash_unit.sv 91.0%, pyramid_builder.sv 100% (422
  lines), bad_line_map.sv 99.1%, cam_link_rx.sv 92.7%.
- Murphi models: requests 1,387,978 states, results 2,716,020, pipeline
  514,465, each to completion without error.
- Netlist: top_short passes on the synthesized netlist (155 s); the
  primitive models pass their checks and 12 of 12 planted model faults are
  caught.
- CI part (`make test`): 74 of 76 top-level tests pass on the upgrade
  image and the two listed camera first-cycle tests fail as listed; 4 of 4
  boot tests on the golden image's RTL, the boot chain 3 and 4 of 4, 635
  Python tests, every unit test (pyramid-test 20, camera-test 23,
  sdram-test 24), 35 of 35 active planted faults caught, the four-state
  run 0 errors in 66,462 checks. Wall time 4,905 s beside the other parts.
- `top_phy_power_up`: pass (1,286 s).

## Out of context

Every unit meets a third above its clock on every seed run. The lowest is
the tile distribution at 156.62 MHz on engine_clk (150) on seed 2. The
builder with its SDRAM channel reaches 176.49, 182.12 and 173.10 MHz on
seeds 1, 2 and 3 (167), the SDRAM channel alone 183.59, 183.22 and 200.56
MHz.

## Checks on the routed committed seed

- `make cdc-check` with the routed report of seed 2: `check_cdc: PASS`.
  `doc/cdc.rst` was regenerated after the run with `make cdc-doc` from
  this run's netlist and seed 2's routed report, and holds the routed
  figures; they are not copied here.
- `make io-check`: read capture 32 ns after the command launch (READ_DELAY
  7), pad clock window 2.2 to 2.9 ns, sdram_pad_clk +2.500 ns against
  sys_clk, every I/O cell and the pad clock phase as the I/O timing note
  assumes.
- `make path-profile`: 134.17 and 120.19 MHz, equal to nextpnr's report;
  54 logic arcs checked against the timing database, 0 differ.
- `make floorplan-check`: every engine's RAMs and multipliers in its
  region, the middle units' hard blocks in the middle box; each engine
  region keeps at least 1,243 TRELLIS_COMB free.
- `make unchanged-check`: 42 ports and 2 PLLs equal to f7bffcd, LPF equal.

## Not run or not shown

- No figure comes from hardware.
- Seed 4 has no timing figures: it did not finish routing (above).
  nextpnr's router has no time limit in the flow, so `make pnr` of such a
  seed does not end by itself. Why the router does not converge on seeds
  3 and 4 of this netlist was not found; the router's log at `-q` does not
  name the congested wires, and no run with more output was made.
- The new test was not run on the golden image's bench, which builds the
  boot tests only; the golden image opens a frame with such a line, which
  its known issues list.
- The larger width is run at the unit level only (`width_grow`), where the
  pyramid bench's comparison does not see a line read short and only LINE
  LENGTH does.
- The first cycle of the camera port after a camera domain reset is not
  checked (the two listed tests).
- The camera receiver has no out-of-context run in `make ooc`; its word
  clocks meet 100 MHz inside the image at 125.99 MHz and above.
