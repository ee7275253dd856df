# Release 2.3

Release 2.3 is the upgrade image of commit 9944ba3 (VERSION 0x00030203,
boot address 0, seed 3). It keeps every pin, bank, I/O standard, PLL
setting and clock rate of release 1.0, the curvature term and rules of 2.0
to 2.2, and mends the faults listed under *What changed*. The golden image
in every board's flash stays release 1.0, commit f7bffcd, seed 3. It is a
new layout: no ECO or patch was made to an earlier routing, and no ECO
script or patch is kept in the tree. Every result below comes from one run
of

    git clone <repository> rel-2.3 && cd rel-2.3            # build/ empty
    make release                 # RELEASE_SEEDS 3 1 2 4, RELEASE_JOBS 12

on this machine (15 cores), started at 08:03 UTC on 2026-12-24 and ended
at 09:55 with status 0 (111 min 38 s wall), with no allow-fail or
allow-unconstrained option on any nextpnr run. Before the run, seeds 3, 1
and 4 of e451ae0 (the first mends, before the builder's size-change
mends) met every clock (sys_clk 135.91, 135.43 and 132.33, engine_clk
115.34, 118.32 and 126.98 MHz). No figure here comes from hardware.

## Summary

| Part | Result | Wall time |
|---|---|---|
| packages | pass | 0 min 03 s |
| inputs | pass | 7 min 21 s |
| top-full | pass | 103 min 12 s |
| top-rates-curved | pass | 69 min 10 s |
| top-rates | pass | 69 min 01 s |
| top-coverage | pass | 21 min 39 s |
| top-full-curved | pass | 46 min 33 s |
| pnr-seed3 | pass | 23 min 08 s |
| pnr-seed1 | pass | 31 min 46 s |
| pnr-seed2 | pass | 25 min 55 s |
| pnr-seed4 | pass | 22 min 58 s |
| golden | pass | 48 min 42 s |
| test | pass | 35 min 57 s |
| ooc | pass | 9 min 44 s |
| top-netlist | pass | 13 min 30 s |
| netlist-prims | pass | 1 min 39 s |
| netlist-faults | pass | 3 min 42 s |
| accuracy | pass | 2 min 00 s |
| model | pass | 3 min 15 s |
| top-phy-power-up | pass | 10 min 14 s |
| timing-report | pass | 0 min 02 s |
| cdc-check | pass | 0 min 10 s |
| io-check | pass | 0 min 02 s |
| path-profile | pass | 0 min 43 s |
| floorplan-check | pass | 0 min 02 s |
| unchanged-check | pass | 0 min 02 s |

    0 of 26 parts failed or did not finish

The table is the one `scripts/release_summary.py` printed at the end of
the run. A clean-clone CI run (`.ci/run`) of a959ec9 ran beside it from
08:47 to 09:06 and passed.

## What changed

| Fault of 2.2 | Mend | Test that failed before and passes after |
|---|---|---|
| a bad line whose line field reads H - 1 ends its frame wherever it comes, and the frame's later good lines are lost | a bad line ends the frame only as its H-th line counting bad ones | `top_bad_line_number`, pyramid-test `bad_number`, model tests |
| a good line at or above the frame height, first in its frame, opens the frame at that number and loses it (also in 1.0) | a good header opens a frame only below the height that frame takes; one of another frame that opens none is dropped | `top_line_above_height`, pyramid-test `past_height` |
| the same check against the open frame's height, and the close's mark in `header_line`, fail when the height changes between frames | the new frame's first line is judged by the height it takes, and the close keeps its own flag | pyramid-test `size_change`, `size_grow` |
| idle bytes after a line dropped for its width or for room count toward a sync loss (also in 1.0) | the hunt counts only bytes other than idle; the discard state goes | `top_idle_after_width_drop`, camera-test `width_drop_idle`, `room_drop_idle` |
| HELD BITMAP stops legal runs since the completion follows the marks | it times the last write into the bitmap RAM, at least two sys_clk cycles before the start, and any write while the scheduler runs | `top_held_bitmap_late_half` |

The failing lines are in the commit messages and in the test plan's
section *Release 2.3*. The size-change faults were found by the pyramid
bench after the first mend, so `size_change` failed on 605d57d and
`size_grow` on da643f1. Each check of the reworked HELD BITMAP was seen
failing on a planted clear (clock note, section *Held fields*).

## Sign-off

| Item | Limit | Result | Figure |
|---|---|---|---|
| every clock and hold on all four seeds, committed seed 3 | every clock and hold met | met | sys_clk 131.80 / 127.52 / 128.80 / 135.89 MHz and engine_clk 124.44 / 115.00 / 124.12 / 120.79 MHz on seeds 3 / 1 / 2 / 4; 0 hold violations on each |
| CI checks (`make test`) | every check passes | met | 73 of 75 top-level tests and the two listed misses, 4 of 4 golden boot tests, boot chain 3 and 4 of 4, 635 Python tests, every unit test, 35 of 35 active planted faults, four-state run 0 errors in 66,462 checks |
| full-size sheet, flat and with the largest bow | bit-exact, end packet within 16 ms of the last line | met | 12.870 ms flat, 12.998 ms curved (900 of 900 CURVED) |
| abort to end at full size | 1.5 ms (specification) | met | 516.7 us to the end packet |
| field-limit region (R10) | bit-exact | met | every record bit-exact over 160 ms (6,159 s) |
| host latency in the compute window (R2), flat and curved | within 7,000 cycles | met | 1,928 and 1,351 cycles flat, at most 1,288 curved |
| three sheets at 50 a second, even and one-sided, flat and with the largest bow | bit-exact, last record within 16 ms | met | at most 13.928 ms flat and 14.010 ms curved |
| accuracy | 98% within 0.25 pixel | met | 99.13% flat, 99.11% curved |
| line coverage of the upgrade RTL | at least 90%, flash_unit reached | met | 97.4%, flash_unit.sv 91.0% |
| netlist smoke test | top_short passes | met | pass; 12 of 12 model faults |
| Murphi models | to completion | met | 1,387,978, 2,716,020 and 514,465 states |
| every unit out of context | a third above its clock on every seed run | met | lowest the tile distribution 156.62 MHz (150) |
| golden image rebuilt, seed 3 | sha256 of the earlier build | met | d15f6249...c89e45, same |
| PHY reset from power-up | 10 ms, then management | met | pass (614 s) |
| path profile, committed seed | agrees with nextpnr within 3% | met | 131.80 and 124.44 MHz, equal to nextpnr's; 48 cell arcs checked, 0 differ |
| crossings, I/O, floorplan on the committed seed | pass | met | see *Checks on the routed committed seed* |
| LPF, port list, PLL settings of f7bffcd | empty difference | met | `check_unchanged: PASS against f7bffcd`, 42 ports and 2 PLLs equal |

## Timing of the whole image

| Clock | Constraint (MHz) | Seed 3, committed (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 131.80 | 127.52 | 128.80 | 135.89 |
| engine_clk | 112.51 | 124.44 | 115.00 | 124.12 | 120.79 |
| ctrl_clk | 50.00 | 97.25 | 88.95 | 86.33 | 98.05 |
| eth_rxc | 125.00 | 170.85 | 176.87 | 183.52 | 158.18 |
| word_clk[0] | 100.00 | 146.67 | 126.74 | 139.41 | 119.85 |
| word_clk[1] | 100.00 | 140.79 | 140.85 | 143.27 | 135.12 |
| clk25 | 25.00 | 239.01 | 251.57 | 212.86 | 219.49 |

Every clock is met on all four seeds with 0 hold violations in the timing
analysis of each routed design. The seeds routed in 23 to 32 min.

Resources of every seed: 50,511 LUT4 (TRELLIS_COMB) of 83,640, 49,783 FF,
112 DP16KD, 103 MULT18X18D (release 2.2: 50,566 LUT4, 49,783 FF).

Worst paths from nextpnr's report of each seed:

    seed 3 engine_clk 8.04 ns, scheduler.sq -> scheduler.cur_damaged (clock enable)
    seed 3 sys_clk    7.59 ns, 6 levels: bad_lines.g_half[1] queue -> its level 1 word write data
    seed 1 engine_clk 8.70 ns, scheduler.bad_addr -> bad_lines.read_level
    seed 1 sys_clk    7.84 ns, bad_lines.g_half[1] queue -> its level 0 word write data
    seed 2 engine_clk 8.06 ns, tiles.load_word -> g_engine[2].engine.load_q_valid
    seed 2 sys_clk    7.76 ns, bad_lines.g_half[1] queue -> its level 0 word write data
    seed 4 engine_clk 8.28 ns, scheduler.bad_addr -> bad_lines.read_level
    seed 4 sys_clk    7.36 ns, bad_lines.g_half[1] queue -> its level 0 word write data

None of them runs through the builder or the link receiver, the logic
that release 2.3 changed. On every seed the worst sys_clk path is now the
bad-line map's read-modify-write from the queue head into the word's
write data, a path of release 2.2 whose placement moved. The smallest
margins are sys_clk on seed 1 (127.52 MHz, 2.0%) and engine_clk on seed 1
(115.00 MHz, 2.2%), both larger than release 2.2's (125.53 and 113.52).

## Images

| Image | Commit | Seed | Bytes | sha256 |
|---|---|---|---|---|
| upgrade (release 2.3), committed | 9944ba3 | 3 | 1,446,447 | c54ff4537b80cb87d683f323186bf48117e3567b53c92ee2f79a778d88b98700 |
| upgrade | 9944ba3 | 1 | 1,449,046 | 80f3f165de8c287c5a63625433480bda75d627f06e1d00f6399e3d1bdd15ad92 |
| upgrade | 9944ba3 | 2 | 1,446,051 | edc430666b9c462e34d859c1256825ba2c55c70fa5303f31f27a625733707c6f |
| upgrade | 9944ba3 | 4 | 1,448,781 | 8b30c45ea15519f13a41a888c04279f905881c6c8078f2728c82ca021df0c708 |
| golden (release 1.0) | f7bffcd | 3 | 1,393,591 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45, the earlier builds' hash |

Tools of both images: Yosys 0.69+post (git sha1 v0.69), nextpnr-ecp5
0.11.1, ecppack of Project Trellis 1.4-12-ge821bcb. The golden part
rebuilt f7bffcd, seed 3, from `git archive` with its own flow and got the
hash of the earlier builds.

The placement of the committed seed is `release-2.3-placement.png`
(`scripts/placement_png.py` on the routed netlist of seed 3 of this run).

## Full-length runs

| Run | Result | Wall time |
|---|---|---|
| top_full | pass: 1,013 records bit-exact, end packet 12.870 ms after the last line | 2,722 s |
| top_full_curved | pass: end packet 12.998 ms, 900 of 900 CURVED | 2,768 s |
| top_seq_abort_bound_full | pass: end packet 516.7 us after the abort (bound 1.5 ms), scheduler done 455.2 us | 2,162 s |
| top_r10_region | pass | 640 s |
| top_r10_field_limit | pass: 3 sheets of field-limit regions, every record bit-exact over 160 ms | 6,159 s |
| top_rate_even | pass: last end packet 13.928 ms after its last line | 4,044 s |
| top_rate_one_sided | pass: 12.638, 12.761 and 11.239 ms; channel A at most 76.6% of its window | 3,975 s |
| top_r2_host_latency | pass: HOST_LATENCY 1,928 and 1,351 cycles (channels A and B) against 7,000 | 3,434 s |
| top_rate_even_curved | pass: at most 14.010 ms | 4,024 s |
| top_rate_one_sided_curved | pass: at most 12.829 ms; channel A at most 72.4% | 3,998 s |
| top_r2_host_latency_curved | pass: worst HOST_LATENCY 1,288 cycles | 3,448 s |

Every figure of these runs equals release 2.2's. Their frames have no bad
line, no stray line and no width error, so the mends do not act in them.

## Accuracy, coverage, models and netlist

- Accuracy: 8,922 of 9,000 flat (99.13%), 8,920 of 9,000 curved (99.11%),
  8,843 with the bend at each label's nominal column (98.26%), affine only
  57.26%.
- Line coverage of the CI top-level tests on the upgrade RTL: 97.4% (5,094
  of 5,228 lines), flash_unit.sv 91.0%, pyramid_builder.sv 100%,
  bad_line_map.sv 99.1%, cam_link_rx.sv 92.7%.
- Murphi models: requests 1,387,978 states, results 2,716,020, pipeline
  514,465, each to completion without error.
- Netlist: top_short passes on the synthesized netlist; the primitive
  models pass their checks and 12 of 12 planted model faults are caught.
- CI part (`make test`): 73 of 75 top-level tests pass on the upgrade
  image and the two listed camera first-cycle tests fail as listed; 4 of 4
  boot tests on the golden image's RTL, the boot chain 3 and 4 of 4, 635
  Python tests, every unit test (pyramid-test 14, camera-test 23), 35 of 35
  active planted faults caught, the four-state run 0 errors in 66,462
  checks. Wall time 2,157 s.
- `top_phy_power_up`: pass (614 s).

## Out of context

Every unit meets a third above its clock on every seed run; the lowest is
the tile distribution at 156.62 MHz on engine_clk (150) on seed 2, and the
builder with its channel reaches 176.06 MHz at least (167).

## Checks on the routed committed seed

- `make cdc-check` with the routed report of seed 3: PASS. Worst Gray
  skew 0.654 ns and longest Gray bit 1.862 ns against 10 ns; the held
  bitmap 6.817 to 7.558 ns against 16.0; the held bad-line counts 1.869 ns
  against 20. `doc/cdc.rst` is regenerated from this run.
- `make io-check`: read capture 32 ns after the command launch (READ_DELAY
  7), pad clock window 2.2 to 2.9 ns, sdram_pad_clk +2.500 ns against
  sys_clk, 59 taps on the RGMII receive pins, every I/O cell as the I/O
  timing note assumes.
- `make floorplan-check`: every engine's RAMs and multipliers in its
  region, the middle units' hard blocks in the middle box; each engine
  region keeps at least 1,287 TRELLIS_COMB free.
- `make unchanged-check`: 42 ports and 2 PLLs equal to f7bffcd, LPF equal.

## Not run or not shown

- No figure comes from hardware.
- The new tests were not run on the golden image's bench, which builds the
  boot tests only; the two golden faults that release 2.3 mends were found
  by reading f7bffcd's source.
- A height change between a new frame's first header and its begin, and a
  line dropped for room at the top level, are not tested.
- The first cycle of the camera port after a camera domain reset is not
  checked (the two listed tests).
- The camera receiver has no out-of-context run in `make ooc`; its word
  clocks meet 100 MHz inside the image at 119.85 MHz and above.
