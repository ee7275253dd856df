# Search scheduler, out-of-context timing

We time `search_scheduler` alone, with its `score_compare` and multiplier wrappers, at 150 MHz. The scheduler runs on engine_clk at 112.5 MHz in the device, and the extra third is the margin we keep for routing inside the full image. Every run uses the project's out-of-context script, which synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8, with no I/O placed.

```
# make sched-ooc runs, once per seed 1, 2 and 3:
flow/ooc.sh search_scheduler 150 build/sched/ooc-seed$seed $seed -- \
  rtl/common/fg_pkg.sv rtl/sched/sched_mult.sv rtl/sched/score_compare.sv rtl/sched/search_scheduler.sv
```

## Result

With the curvature term, commit 40a27d4 meets 150 MHz on every seed: 154.37, 158.43 and 159.46 MHz (section *Curvature term and the misses of f7bffcd*). The commits after it leave `rtl/sched/` unchanged, and `make sched-ooc` on the tree of db8b3bf gave the same three figures. Release 1.0 and the earlier trees follow that section.

## Curvature term and the misses of f7bffcd

### Cause

Seed 1 of f7bffcd missed on a synchronous reset. In S_JOB the shared multiplier operands `mul_a` and `mul_b` were loaded only in the region branch, behind the uninspected, abort and job checks. Their high bits are zero in every state that loads them except S_COUNT1, so synthesis made those bits a synchronous reset, and the reset condition is the decoded check chain. The path runs from `sq` through four LUTs to the LSR pin of `mul_b`, which sits by the multiplier far from the state register, and LSR adds 0.29 ns of setup:

    0.40  sq_TRELLIS_FF_Q_2.Q
    3.63  sq_TRELLIS_FF_Q_37_DI_LUT4_D.F
    6.21  mul_a_TRELLIS_FF_Q_LSR_LUT4_Z.F
    6.97  mul_b_TRELLIS_FF_Q.LSR (setup)

The same pattern showed up elsewhere once the placement moved. On 4081f2c, whose scheduler RTL is that of f7bffcd, seed 1 ended at the LSR of `iss_start_last_y` (6.47 ns), which S_REQ_DRAIN loaded under the drain condition. With the curvature term in (20185d2), seed 1 ended at the LSR of `free_slot` (6.38 ns), the encoder behind the `x & -x` carry chain of the walker's free-slot choice. Seed 3 of f7bffcd ended on the tile bound compare (`x_lo` into `over_x_lo`, 6.70 ns), which was not changed.

### Fix

- The operands are loaded in S_JOB whatever the checks decide. They are read only by the region states, which reload them where needed.
- `iss_start_last_x` and `_y` are set in every cycle from `cur_region` and the grid size. Search grids have 3 to 9 positions a side, so only a region can start on its last column or row.
- The free slot and the sums grant are found in plain logic, as the issuer's pick already was.
- The last pixel of each level is computed once at the start, so S_ORIGIN and S_REGION2 pick one of three registers instead of shifting by `cur_level` before a subtract (`cur_level` into `level_w`, 6.37 ns on seed 1 of an intermediate tree).
- Which overflow check applies to an operation (first position or sum, search or region) is settled in I_READ, so only an AND-OR follows the c00 and c10 adders into `iss_tag` (`r_c10` into `iss_tag`, 6.72 ns, the miss on seed 3 of the intermediate tree).

The intermediate tree had the first two changes only, on top of 20185d2. These two alone shifted the placement enough that seed 3 missed on the overflow tag, so we took the other three paths as well. None of the worst paths on 40a27d4 ends at an LSR pin.

### Runs

Each run is `make sched-ooc` with seeds 1 and 2 side by side and seed 3 after them (`SCHED_OOC_SEEDS`), so that no more than two place-and-route runs share the machine. The f7bffcd figures were run again in an export of that commit and match the release run, which also gave 153.73 MHz on seed 2. Seeds 4 and 5 of 40a27d4 were run once as a spot check.

| Tree | Seed 1 | Seed 2 | Seed 3 | Worst path of each seed |
|---|---|---|---|---|
| f7bffcd (release 1.0) | 143.55 | | 149.16 | `sq` to `mul_b` LSR 6.97 ns; `x_lo` to `over_x_lo` 6.70 ns |
| 4081f2c (1.0 scheduler, 2.0 package) | 154.54 | | 154.37 | `req_valid_q` to `iss_start_last_y` LSR 6.47 ns; `sums_can_q` to `sums_slot` 6.48 ns |
| 20185d2 (curvature term) | 156.74 | 159.95 | 155.57 | `free_mask` to `free_slot` LSR 6.38 ns; `cw` to `list_bad_q` 6.25 ns; `split_req` to `piece_q` 6.43 ns |
| intermediate (operands and first-position flags) | 157.06 | 151.68 | 148.90 | `cur_level` to `level_w` 6.37 ns; `free_mask` to `free_slot` LSR 6.59 ns; `r_c10` to `iss_tag` 6.72 ns |
| 40a27d4 | 154.37 | 158.43 | 159.46 | `cw` to `list_bad_q` 6.48 ns; `fifo_count` to `fifo_count` 6.31 and 6.27 ns |

Seeds 4 and 5 of 40a27d4 gave 170.04 and 159.49 MHz. The margin on every seed is still small (0.19 ns at worst), and the worst paths differ from seed to seed, so a later change anywhere in the scheduler can move a seed below 150 MHz again. The job checks (`cw` through a list adder into `list_bad_q`) are the worst path on seed 1 and were not changed.

### Cost of the term

The scheduler reads descriptor word 11 into `cw[19]`, keeps K and the level per context (`t_shape`, 20 bits in distributed RAM), carries them in the operation registers of the eight engines and keeps one CURVED flag per context. From `make sched-size` (synthesis alone, `tests/sched/size_by_block.py`) and nextpnr's packed figure on seed 1:

| | 4081f2c | 20185d2 (term and start-cycle abort) | 40a27d4 (and the timing changes) |
|---|---|---|---|
| LUT4 | 4,811 | 4,870 | 4,868 |
| CCU2C | 994 | 992 | 1,005 |
| TRELLIS_DPR16X4 | 152 | 157 | 157 |
| LUT4 equivalents | 7,711 | 7,796 | 7,820 |
| TRELLIS_FF | 7,756 | 7,987 | 8,024 |
| TRELLIS_COMB after packing | 8,225 | 8,306 | 8,342 |
| MULT18X18D, DP16KD | 15, 2 | 15, 2 | 15, 2 |

The term costs 85 LUT4 equivalents, 81 TRELLIS_COMB and 231 flip-flops. Of the flip-flops, 160 are the 20 new bits of the eight operation registers, 21 are in the issuer (`op_new` and its CURVED flag), 16 are the per-context CURVED flags, 33 are in the sequencer's job words and flags (word 11 and the current slot's flag among them) and one is the start-cycle abort register. The timing changes add 24 LUT4 equivalents and 37 flip-flops, most of them the six level sizes computed at the start. The scheduler stays about twice the plan's 4,000 LUTs, as in 1.0.

`make sched-size` failed on every tree from f7bffcd on with `output port job_total matches no block`, because the port was added without a block in the script. 59734cd adds it with the new signals, and the 4081f2c column above was split with that script.

### Unit tests

`make sched-test` gives 19 passed and 0 failed on 731f802 and later trees. The new cases are `curved`, `curved_uninspected`, `curved_abort`, `abort_start`, `abort_before_start` (scheduler in Verilator) and the sequencer testbench in Verilator and Icarus (`seq_slot_reuse_abort` and `icarus_seq_slot_reuse_abort`, which fail on the sequencer of 4081f2c). The planted faults that each was seen to fail on are listed in the commit messages of 20185d2 and 731f802. Planted fault rows 8 and 21 of `tests/mutants.tsv` are still caught (`scripts/mutate.py run 8 21`, 2 passed).

### Not checked

- The full image was not placed and routed with these changes, so the scheduler's slack inside the image is not known.
- The start-cycle abort is checked in the unit testbench with the abort driven in the start cycle and the cycle before. The crossing timing that makes these the only cases was derived by reading `flufftail_top` and `pulse_sync`, not simulated.

## Release 1.0 and earlier trees

On the release tree f7bffcd, `make ooc` in the release run gave 143.55, 153.73 and 149.16 MHz, so seeds 1 and 3 miss 150 MHz (section *Release run on f7bffcd*). All three seeds met 150 MHz on 185554b (run 35 below) at 169.84, 162.26 and 158.78 MHz, with 8,236 TRELLIS_COMB. The tree these runs started from, aca65eb, missed on every seed (142.15, 147.95 and 139.33 MHz) on the issuer's overflow tag, which 5851fe1 had moved into I_SUM. Runs 31, 33 and 34 missed on one seed each. The figures further down, up to run 30, describe the earlier trees.

All three seeds meet 150 MHz on commit 0b7bddc (run 27 below). Seeds 1 and 3 ran side by side and seed 2 a few minutes later, on the same RTL. The interface changes made for the full image (run 28, 92f5763) still meet it on every seed, at 160.00, 157.70 and 150.72 MHz. Seed 3 of run 28 has only 0.03 ns of slack, on the record word multiplexer (`cur_cov` into `fifo_data_q`, 6.64 ns). The registered port boundaries of run 29 (721c7df) meet it on every seed at 160.80, 162.23 and 164.83 MHz, and the registered bad-line word of run 30 (9b66a6d) at 153.63, 158.35 and 150.42 MHz. Seed 3 of run 30 has 0.02 ns of slack, on the walker's free-slot choice (`free_mask` into the reset of `free_slot`, 6.65 ns).

| Seed | Fmax (MHz) | Result at 150 MHz |
|---|---|---|
| 1 | 161.39 | pass |
| 2 | 164.20 | pass |
| 3 | 162.34 | pass |

Before run 25 (commit 8869453) the seeds reached 150.08, 140.39 and 155.96 MHz, so seed 2 failed.

## Resources

Resources from the runs of commit 0b7bddc (identical for every seed), next to the plan's figures for the scheduler.

| Resource | Plan | Used | Note |
|---|---|---|---|
| TRELLIS_COMB after packing | about 4,000 | 8,481 | over the plan, see below |
| LUT4 before packing | | 5,085 | plus 998 CCU2C carry cells and 148 TRELLIS_DPR16X4 (per-slot state and templates) |
| TRELLIS_FF | | 7,594 | mostly the eight operation registers and the compare pipeline |
| DP16KD | 6 | 2 | job store (16 slots x 32 words), result FIFO (512 x 33) |
| MULT18X18D | 16 | 15 | 3 score terms, 3 squares, 8 partial products, 1 region size and count (output register only) |

The scheduler is about twice the plan's LUT figure. This is still a known miss, and the fixes of runs 25 to 27 left the count where it was. We grouped the mapped cells of the run 23 netlist by the signal names that synthesis gave them (LUT4 plus two per carry or distributed-RAM cell, 7,194 in all, so only a guide):

| Part | About |
|---|---|
| tile and step arithmetic of the sequencer (origins, bounds, clip, damage mask, coefficients, region sizes) | 1,500 |
| per-slot counters, flags and choices for 16 contexts (phase, drained, pending, outstanding, take_ok, events, issue) | 1,040 |
| exact compare | 810 |
| 8-to-1 selection of the engines' sums | 740 |
| record words and result FIFO | 460 |
| score terms | 100 |
| the rest (sequencer and issuer control, walker, load splitter and channel balance, template writes) | 2,540 |

The split by block on aca65eb below replaces this guide. A region result needs 136 bits of each engine's sums (32 of SumT, 40 each of SumTT and SumTP0, 24 of blanked) and a search the low 64 of them, so the selection alone is about five LUTs per bit. Bringing the scheduler to 4,000 would need a sequencer that shares one adder over microcoded steps, and a narrower path for region sums. We have not tried either.

## Size by block on aca65eb

`make sched-size` synthesizes the scheduler alone (read_slang, `synth_ecp5 -nowidelut`, flattened as in the out-of-context runs) and `tests/sched/size_by_block.py` splits the mapped netlist by RTL block. Flip-flops, distributed RAMs, block RAMs and multipliers are assigned by the signal name that synthesis gave them, and the script fails on any cell or output port that matches no block. It did so on its first block list, which left out `is_region` and `region_release` (17 flip-flops). A LUT4 or CCU2C is assigned to the blocks whose flip-flops, RAMs, multipliers or output ports it feeds through other logic, shared equally where it feeds several (282 of 6,088 cells on aca65eb). LUT4 equivalents count a CCU2C as two and a TRELLIS_DPR16X4 as six (four RAM and two RAMW LUTs), which adds up to nextpnr's 7,974 LUT4 before packing. nextpnr then reports 8,486 TRELLIS_COMB, and those 512 extra are not split by block here. The table below comes from the seed-1 netlist of the aca65eb run (`sched-base`). It is identical for every seed.

| Block | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | LUT4 equivalents |
|---|---|---|---|---|---|---|---|
| sequencer tile, step and damage arithmetic | 795 | 341 | 0 | 725 | 0 | 1 | 1,477 |
| sums intake and region hold | 1,016 | 4 | 0 | 337 | 0 | 0 | 1,024 |
| per-slot job state and operation templates | 311 | 44 | 98 | 32 | 0 | 0 | 987 |
| sequencer control, job words and events | 745 | 88 | 0 | 940 | 0 | 0 | 921 |
| best store and per-slot flags | 468 | 64 | 38 | 240 | 0 | 0 | 824 |
| exact compare | 233 | 283 | 0 | 2,447 | 0 | 11 | 799 |
| operation issuer and its per-slot counters | 472 | 54 | 12 | 505 | 0 | 0 | 652 |
| result records and FIFO | 443 | 20 | 0 | 180 | 1 | 0 | 483 |
| load requests and outstanding counts | 271 | 54 | 0 | 232 | 0 | 0 | 379 |
| job table walker and job store | 177 | 29 | 0 | 258 | 1 | 0 | 235 |
| score terms | 116 | 17 | 0 | 230 | 0 | 3 | 150 |
| engine operation registers | 34 | 0 | 0 | 1,544 | 0 | 0 | 34 |
| sheet registers | 10 | 0 | 0 | 62 | 0 | 0 | 10 |
| total | 5,090 | 998 | 148 | 7,732 | 2 | 15 | 7,974 |

The size follows from the plan's structure more than from waste:

- The sequencer works each tile, step and damage check out with its own adder or comparator per state (level origin, tile base, box edges, clipping, rounding, line range, step corner). Sharing one adder over microcoded steps is the way to cut it, and we have not tried it.
- The sums intake picks 146 bits of one engine's sums out of eight. On aca65eb this was an 8-to-1 multiplexer on an encoded index, about seven LUT4 a bit.
- Sixteen contexts each keep their job state and operation template (98 distributed RAMs) and their best score (38), and every per-slot flag and counter is decoded 16 times.
- The exact compare is mostly flip-flops (the candidate carried along its 14 stages) and the adder tree behind the 11 multipliers.
- The engine operation registers are 1,544 flip-flops and almost no logic. Synthesis merges `op_full` into `op_valid_q`, because both are loaded alike, so the netlist holds one set of those eight flags.

We looked for logic that the function does not need. Unused fields are already removed by synthesis, with one exception. The 19 job words `cw` are shifted in, so every bit position that a later word uses is kept in all 19 words (596 flip-flops where about 490 are read). Loading them by index would save flip-flops only, so it was left. The counters are within the specification's limits, except `aborted_count`, which had 16 bits for at most MAX_JOBS jobs.

## Runs 31 to 35, aca65eb to 185554b

Six changes, each through `make sched-test` (12 passed, 0 failed on b1a5821, c406b6e, f25c1b3, a479560, 9569564 and 185554b):

- b1a5821: the taken sums are an AND-OR over the one-hot `take_q`, which replaces the 8-to-1 multiplexer on `take_engine`. The record word is chosen by a one-hot select, `rec_sel`, that is decoded from the next `rec_index`, the record kind and the status check, and registered with `rec_index`. The sequencer steps `rec_index` itself and the kind and status stay still during a record, so the words are unchanged. The path from `rec_index` through seven LUT levels into `fifo_data_q` (the next worst engine_clk path of seed 3 of 5af7325 in the full image, +0.45 ns) now starts at `rec_sel`. `aborted_count` is 11 bits.
- c406b6e (run 31): the issuer keeps position offsets and steps in 1/8 level pixel, so `t_fine` and the shift choice in front of the c00 and c10 adders are gone, and a fresh slot takes its first position after the adders. The carry chains of the overflow tag start at the I_READ flip-flops instead of behind the `r_fine` fan-out. The offsets cannot wrap in either unit (at most 254 x 255 level pixels, 518,160 eighths in 19 bits).
- f25c1b3 (run 32): the overflow is checked on the adders' sums and on the first position apart, and `r_fresh` chooses the flag. On c406b6e synthesis had put the fresh choice between the c00 chain and the nine-bit sign check.
- a479560 (run 33): a region's identity matrix is set in `op_new` in I_SUM, where its 72 flip-flops take it as a synchronous set or reset, instead of being chosen into the template `t_a`.
- 9569564 (run 34): the issuer finds its lowest wanting slot in plain logic. Written as `x & -x` it became a carry chain that the LUT mapper could not fold into the encoder.
- 185554b (run 35): the descriptor, list and region checks of a job are registered one by one and the job kind picks them in S_JOB, one state after the last job word is shifted in. Before, an OR of the four list checks and the kind followed their adders into `job_bad_q`.

| | aca65eb | c406b6e (31) | f25c1b3 (32) | a479560 (33) | 9569564 (34) | 185554b (35) |
|---|---|---|---|---|---|---|
| LUT4 before packing | 5,090 | 4,885 | 4,879 | 4,804 | 4,763 | 4,818 |
| CCU2C | 998 | 1,000 | 1,002 | 1,002 | 994 | 994 |
| TRELLIS_DPR16X4 | 148 | 152 | 152 | 152 | 152 | 152 |
| LUT4 equivalents | 7,974 | 7,797 | 7,795 | 7,720 | 7,663 | 7,718 |
| TRELLIS_COMB after packing | 8,486 | 8,313 | 8,309 | 8,240 | 8,175 | 8,236 |
| TRELLIS_FF | 7,732 | 7,747 | 7,747 | 7,751 | 7,751 | 7,756 |
| seed 1 (MHz) | 142.15 | 161.34 | 156.08 | 157.53 | 163.53 | 169.84 |
| seed 2 | 147.95 | 154.56 | 163.91 | 143.99 | 148.94 | 162.26 |
| seed 3 | 139.33 | 146.13 | 157.31 | 153.42 | 157.43 | 158.78 |

By block, in LUT4 equivalents from aca65eb to 185554b:

| Block | aca65eb | 185554b |
|---|---|---|
| sums intake and region hold | 1,024 | 888 |
| per-slot job state and operation templates | 987 | 891 |
| result records and FIFO | 483 | 436 |
| operation issuer and its per-slot counters | 652 | 648 |
| sequencer control, job words and events | 921 | 917 |
| every other block | 3,907 | 3,938 |
| total | 7,974 | 7,718 |

The other blocks moved by 30 LUT4 equivalents or less between the netlists without a change to their RTL, which is mapping noise. With its control, the sums intake still spends about six LUT4 a selected bit, where an ideal AND-OR of eight needs five. The issuer's offsets are three bits wider, which took back most of what the plain-logic pick saved there. The registered job checks cost 55 LUT4, because the four list checks no longer share their logic. In all, 256 LUT4 equivalents and 250 TRELLIS_COMB were saved, which leaves the scheduler about twice the plan's figure, so the known miss stands.

Every seed of aca65eb ended on the same path, `r_fine` into `iss_tag[15]` (7.03, 6.76 and 7.18 ns). On c406b6e seeds 1 and 2 ended on the same tag with 6.20 and 6.47 ns, and seed 3 missed with 6.84 ns, with four LUT levels after the c00 chain:

```
Info:   clk-to-q  0.40  0.40 Source r_c00_TRELLIS_FF_Q_13.Q
Info:    routing  1.05  1.45 Net r_c00[14] (51,50) -> (48,49)
Info:      logic  0.18  3.51 Source sum_c00_LUT4_Z.F
Info:    routing  1.02  5.07 Net sum_c10_LUT4_Z_D_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_S0_LUT4_D_Z[2] (50,52) -> (50,56)
Info:      setup  0.00  6.84 Source iss_tag_TRELLIS_FF_Q_10.DI
Info: 2.26 ns logic, 4.59 ns routing
```

Runs 33 and 34 each moved a placement and uncovered an older near-critical path on seed 2. Run 33 missed with 6.95 ns on the issuer's pick (`iss_want` through the carry chain of the lowest-bit choice into the pick), and run 34 with 6.71 ns on the job checks (`cw` through a list adder and three LUT levels into `job_bad_q`). Runs 34 and 35 removed those two paths. On 185554b the worst paths are the issuer's pick (5.89 ns, seed 1), the overflow tag (`r_c10` into `iss_tag`, 6.16 ns, seed 2) and the walker's free-slot choice (`free_mask` into `free_slot`, 6.30 ns, seed 3). The record word path is not the worst path on any seed of runs 31 to 35. Its own slack was not read out, because the out-of-context report holds only the worst path, and the full image was not run.

The top-level tests top_short, top_r10_region, top_d_blanked_candidate and top_r7_engine_reset pass on f25c1b3 and again on 185554b (`make top-test` with these four named, TOP_TB_JOBS=4, 4 passed and 0 failed). a5408a4 changes only a comment after 185554b. No other top-level test was run on these trees.

Each run was `make sched-ooc` on the committed tree, into `b/sched-base` (aca65eb) and `b/o2` to `b/o6` (runs 31 to 35) of the working clone. The size figures are `tests/sched/size_by_block.py` on the seed-1 netlist of each. The netlists of the three seeds are identical.

## Worst path

Seed 1 of run 27 (`ooc-seed1/pnr.log` of the run folder), 6.20 ns of the 6.67 ns period:

```
Info:   clk-to-q  0.40  0.40 Source rec_index_TRELLIS_FF_Q_1.Q
Info:    routing  1.08  1.47 Net rec_index[2] (89,48) -> (95,48)
Info:    routing  0.98  5.41 Net rec_word_LUT4_Z_26_D_LUT4_Z_D[3] (97,44) -> (96,49)
Info:      setup  0.00  6.20 Source fifo_data_q_TRELLIS_FF_Q_30.DI
Info: 1.48 ns logic, 4.72 ns routing
```

The record word multiplexer (word index, record kind and status into the registered FIFO word) is the worst path on seed 3 too, with 6.16 ns. Seed 2 ends at 6.09 ns in the job checks (list bounds of the descriptor words into `job_bad_q`).

The seed-2 miss of run 24 was in the issuer. I_SUM applied the zero counters of a freshly started slot, compared the position with the grid size and formed the clear, emit and last flags in one cycle, with 5.65 ns of its 7.12 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source r_fresh_TRELLIS_FF_Q.Q
Info:    routing  1.61  2.00 Net r_fresh (77,59) -> (77,33)
Info:    routing  1.32  6.82 Net op_new_last_TRELLIS_FF_Q_DI[1] (83,37) -> (83,56)
Info:      setup  0.00  7.12 Source op_new_emit_TRELLIS_FF_Q.DI
```

## Changes

Every run below was the same command on the RTL of that moment, one seed (seed 1) until run 16 and three seeds from run 17 on, from `build/sched/ooc-vN`, `build/sched/vN` and `build/sched/final` to `final4`. Runs 25 and 26 were seed-2 checks, in `sched-ooc1` and `sched-ooc2` beside the run 27 folder. Run 28 ran its seeds one after another in `sched-ooc4`, on a clean clone of 92f5763. Run 29 ran `make sched-ooc SCHED_OOC_SEEDS=n` for seeds 1, 2 and 3 one after another in the working tree at 721c7df, whose scheduler sources are those of the commit. Its worst paths are internal: the issuer's pick (`iss_want` into `iss_slot`, 6.22 ns on seed 1), the channel balance (`load_req` into `balance`, 6.16 ns on seed 2) and the record word multiplexer (6.07 ns on seed 3). No port of the scheduler appears among them, but out of context its ports are not timed. Run 30 ran the same way on a clean export of 9b66a6d (`git archive`). Its worst paths are the record word multiplexer (6.51 ns, seed 1), the issuer's pick (6.32 ns, seed 2) and the walker's free-slot choice (6.65 ns, seed 3), none of them changed since run 28. The spread between runs 29 and 30 on the same paths is placement. The first version passed the unit testbench but ran at 63 MHz. It took almost every decision in the cycle of its inputs.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB |
|---|---|---|---|---|---|
| 1 | first version | 63.34 | | | 9,543 |
| 2 | sums choice registered, region sums narrowed, issuer and long sequencer steps split | 80.02 | | | 9,234 |
| 3 | one-hot round robins, step end from the last position's tag, smaller counters | 81.19 | | | 8,245 |
| 4 | event, free-slot, issue and drain choices registered, load pieces settled early | 105.42 | | | 8,364 |
| 5 | exact `take_ok` flags, fixed-priority sums choice, records written word by word | 105.53 | | | 8,116 |
| 6 | event vector and issue mask registered, square sum and compare split | 117.18 | | | 8,218 |
| 7 | sequencer branches one state after their comparisons | 108.01 | | | 8,235 |
| 8 | issuer split into read, sum and put, tile origin and best read once per event | 123.64 | | | 8,219 |
| 9 | sequencer state one-hot (`fsm_encoding`) | 125.16 | | | 8,111 |
| 10 | current slot's best and busy flags registered | 124.04 | | | 8,125 |
| 11 | sums staged a cycle, region flag known at the choice | 131.23 | | | 8,320 |
| 12 | step geometry registered, best position over two states | 147.19 | | | 8,325 |
| 13 | line-slot room settled before the piece length | 143.23 | | | 8,285 |
| 14 | end-of-table compare registered | 144.28 | | | 8,325 |
| 15 | tile bounds compared one state before clipping | 138.83 | | | 8,336 |
| 16 | issue choice by engine priority with alternating contexts | 140.39 | | | 8,269 |
| 17 | damage word bounds settled in the read state | 147.71 | 128.53 | 146.22 | 8,255 |
| 18 | shared product registered, grid sizes less one, region flag per engine | 151.08 | 141.82 | 149.05 | 8,257 |
| 19 | score multipliers on the MULT18X18D input and output registers | 153.35 | 153.14 | 136.07 | 8,236 |
| 20 | operation load enables registered per engine | 151.54 | 150.99 | 143.04 | 8,240 |
| 21 | event flag registered, fresh counters applied after the read | 144.38 | 150.29 | 153.61 | 8,296 |
| 22 | record words registered before the result FIFO | 156.42 | 156.99 | 147.43 | 8,293 |
| 23 | lowest waiting event registered, three cycles of guard | 153.56 | 152.91 | 141.26 | 8,282 |
| 24 | one-hot copy of the taken sums' slot for the per-slot flags (8869453) | 150.08 | 140.39 | 155.96 | 8,464 |
| 25 | first, last-column and last-row flags of the next position kept per slot, level box widened by the radius in a register, engine choice registered | | 161.45 | | 8,468 |
| 26 | run 25 with the shared region product on a MULT18X18D output register | | 156.96 | | 8,465 |
| 27 | run 26 with the result FIFO's room flag registered (0b7bddc) | 161.39 | 164.20 | 162.34 | 8,481 |
| 28 | op_valid from its own register, ctx_busy registered, a fabric register after the result FIFO (92f5763) | 160.00 | 157.70 | 150.72 | 8,499 |
| 29 | accept, load_done and job table words registered, a piece or result word enters its port register only when that is empty (721c7df) | 160.80 | 162.23 | 164.83 | 8,537 |
| 30 | bad-line word registered at the port, checked one state later (9b66a6d) | 153.63 | 158.35 | 150.42 | 8,523 |
| | op_valid gated by `rst_op`, overflow tag registered in I_SUM (5851fe1, run on aca65eb) | 142.15 | 147.95 | 139.33 | 8,486 |
| 31 | sums chosen by AND-OR over `take_q`, record word select registered, offsets in 1/8 level pixel (c406b6e) | 161.34 | 154.56 | 146.13 | 8,313 |
| 32 | overflow of the first position checked apart from the adders' (f25c1b3) | 156.08 | 163.91 | 157.31 | 8,309 |
| 33 | region identity matrix set in `op_new` instead of the template (a479560) | 157.53 | 143.99 | 153.42 | 8,240 |
| 34 | issuer's lowest wanting slot in plain logic (9569564) | 163.53 | 148.94 | 157.43 | 8,175 |
| 35 | job checks registered one by one (185554b) | 169.84 | 162.26 | 158.78 | 8,236 |

Almost every fix was the same kind. A choice among 8 engines or 16 slots (a lowest-bit carry chain and an encoder), a lookup by slot index (a 16-to-1 multiplexer or a distributed-RAM read) or a comparison fed a wide enable or the state register in the same cycle, often across long routes. We registered the choice or the comparison one cycle earlier and wrote down why the one-cycle-old value is safe:

- `take_ok` is registered from the next values of `inflight` and `region_full`, so it is exact.
- The event vector waits two cycles after `seq_set`, because only the sequencer removes an event.
- The free slot may be two cycles old, because only the walker takes a slot.
- `iss_want` is one cycle old, and `I_GAP` keeps the slot just served out of the next pick.
- `drained` lags one cycle, and once a sheet is aborted nothing new reaches a slot.
- The step geometry, best position, busy flag and per-engine region flag of the sums are read from registers that stay still for many cycles before their use.

Runs 25 to 27 removed the last paths of this kind. The issuer now reads the first, last-column and last-row flags of the slot's next position from per-slot flip-flops. They are written in I_PUT from the new counters and at the start of a step from the grid size (a region of one column or one row starts with the flag set), so no compare lies between the slot read and the operation flags. The widened level box (box edge less or plus the search radius) is registered, because `cur_level` and the descriptor words are set at least three states before S_LEVEL2 uses them. The engine choice is registered as `sums_can_q`. `take_ok` is now the combinational next value, so the choice stays exact, and the engines' valid and context are one cycle old, which is safe because both change only after a transfer and an engine is left out in the cycle after its own transfer. The shared product of the region sizes was an inferred multiplier with its registers in the fabric (seed 2 of run 25, 6.19 ns), and now leaves the MULT18X18D output register with the same latency. The result FIFO's room flag is registered with one word of margin (at most 503 words used), because a record starts many cycles after the last word of the previous one.

Runs 17 to 22 show why one seed is not enough. Run 18 met 150 MHz on seed 1 and missed it on seeds 2 and 3. Seed 2 of run 18 failed on a fabric register, the array delay and two long routes around an inferred multiplier (7.05 ns). `synth_ecp5` maps a product to the combinational MULT18X18D and leaves its registers in the fabric, so the 14 score multipliers are now instantiated with their own input and output registers (`sched_mult`), the way the warp engine does it. The cycle timing of the pipeline is unchanged.

## Unit test on the same RTL

`make sched-test` ended with `12 passed, 0 failed` on commit 8869453 and again on 0b7bddc: Verilator lint, read_slang elaboration, case generation, the score compare against 4,323 vectors in Verilator and Icarus, and the five scheduler cases in Verilator (main, uninspected, abort, reset, wide) and two of them in Icarus (main, abort). Each of three planted bugs, put into the RTL by hand and taken out again, made it fail:

| Planted bug | Result | First failing check |
|---|---|---|
| compare: equal scores win (`beats = l_gt \|\| l_eq`) | 7 passed, 5 failed | vector 243, cov_s = cov_b = 2^33 - 1, var 1, win 1 expected 0 |
| intake: blanked points do not bar a candidate | 8 passed, 4 failed | job 0x6e word 0, NO_CANDIDATE expected, a blanked position won |
| damage mask covers the whole 32-line word | 5 passed, 7 failed | Icarus main, region job 0x71 marked DAMAGED (line 29 shares its word) |
| record select: a search's step count only with status OK (`hot[18] = ok`, on a5408a4) | 8 passed, 4 failed | job 0x6e word 7, 0 where 2 was expected |

The third bug also left the mask bounds unused, so lint and the Verilator builds failed on it before any simulation. Only Icarus ran that case, and it caught the wrong status. Each run used `make sched-test SCHED_BUILD=build/sched/planted-<name>`, except the record select, which ran `tests/sched/run_tests.sh` in a `git archive` export of a5408a4 with the one line changed.

## Not checked

- Hold timing and the routed delay of the ports are not judged here. In out-of-context mode no I/O is placed and the ports are not constrained, so paths from the engine, load and result ports into the scheduler are not timed.
- The placement inside the full device was not run.
- The netlist was not simulated. The unit testbench runs on the RTL only.

## Cut record at the result port (e82e9b6, reverted in e23836e)

e82e9b6 gave the scheduler a flush input and a drop of the rest of a cut record at its result port. e23836e moved that drop to the result FIFO's write side in `flufftail_top` and restored the scheduler, because a drop at the port hid the record's last word from the write side. `rtl/sched/` and `fg_pkg.sv` on e23836e are identical to 9b66a6d (`git diff 9b66a6d e23836e -- rtl/sched rtl/common/fg_pkg.sv` is empty), so run 30 (153.63, 158.35 and 150.42 MHz) stands for this commit. `make sched-ooc` was not run again, and no figure was taken of e82e9b6.

## Release run on f7bffcd

The release run (record *Release 1.0*) ran `make sched-ooc` on f7bffcd, which adds the register fields' `job_total` output and a `job_count` cleared by reset to 185554b.

| Seed | Fmax (MHz) | Result at 150 MHz |
|---|---|---|
| 1 | 143.55 | fail |
| 2 | 153.73 | pass |
| 3 | 149.16 | fail |

Seed 1's worst path runs from the sequencer's `sq` state through four LUTs into the reset of the multiplier operand register `mul_b` (6.97 ns, 5.38 ns of it routing):

    0.40  sq_TRELLIS_FF_Q_2.Q
    1.90  sq_TRELLIS_FF_Q_37_DI_LUT4_D_C_LUT4_Z_1.F
    3.63  sq_TRELLIS_FF_Q_37_DI_LUT4_D.F
    4.12  sq_TRELLIS_FF_Q_37_DI_LUT4_D_Z_LUT4_D.F
    5.58  sq_TRELLIS_FF_Q_37_DI_LUT4_D_Z_LUT4_D_Z_LUT4_C.F
    6.21  mul_a_TRELLIS_FF_Q_LSR_LUT4_Z.F
    6.97  mul_b_TRELLIS_FF_Q.LSR (setup)

The target did not fail on these misses: it printed every `Max frequency` line, the placer's estimate included, and took no status. It now prints each seed's routed figure and fails on a miss or a missing figure (7a1d8bc, seen to fail on the release run's logs and to pass with the verdicts edited to PASS). In the whole image the scheduler meets engine_clk on all four seeds of the release run, with 0.81 ns of slack at worst on seed 3. The miss out of context is open.
