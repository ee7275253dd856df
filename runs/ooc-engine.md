# Warp engine, out-of-context timing

We time `warp_engine` alone at 150 MHz. The engine runs on engine_clk at 112.5 MHz in the device, and the extra third is the margin we keep for routing inside the full image. Every run uses the project's out-of-context script, which synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8, with no I/O placed.

```
make -f tests/engine/engine.mk engine-ooc ENGINE_BUILD=/var/cache/flufftail-geo/engclk/engine-ooc1
# runs, once per seed 1, 2 and 3, side by side:
flow/ooc.sh warp_engine 150 /var/cache/flufftail-geo/engclk/engine-ooc1/ooc-seed$seed $seed -- rtl/common/fg_pkg.sv rtl/engine/*.sv
```

Since run 9, `make engine-ooc` fences the engine into the region of engine 6 (columns 71 to 96, rows 28 to 51), with its multipliers and block RAMs pinned where `flow/floorplan.py` pins them in the image (`tests/engine/ooc_region.py`, passed to nextpnr as `OOC_PRE_PLACE`). `ENGINE_OOC_REGION=0` gives the free placement of runs 1 to 8.

## Release 2.0: curvature term

The 2.0 engine adds the curvature term to sy (commit 222a56a). tx^2 is built in LUTs from 2-bit digits over two stages, an eleventh MULT18X18D forms K tx^2, and the product, shifted by the level and aligned by 8 bits, is added to the affine sy in a new stage 7. Every later stage moves by one (LAST_STAGE 24). All three seeds meet 150 MHz fenced into engine 6's region.

| Seed | Fmax (MHz) | Slack at 150 MHz (ns) | Limiting path |
|---|---|---|---|
| 1 | 184.37 | 1.24 | parameter memory output into `point_x`, 1.16 ns routing |
| 2 | 189.39 | 1.39 | the same, 1.02 ns routing |
| 3 | 189.29 | 1.38 | the same, 1.02 ns routing |

```
Info:   clk-to-q  4.26  4.26 Source param_memory.0.0.DOB2
Info:    routing  1.16  5.42 Net param_word[2] (71,46) -> (81,45)
Info:      setup  0.00  5.42 Source point_x_TRELLIS_FF_Q_2.M
```

The limit is the same block RAM clock-to-out as in run 10 (197.86 to 197.90 MHz), with more routing. On seed 1 the 1.0 engine's worst path is the memory's output into a lane register (P0) with 0.79 ns of routing, and the 2.0 engine's its output into `point_x` with 1.16 ns. `point_x` now also drives the squarer, which we take to be why it sits further from the memory, but we did not compare the placements. The term's own path, from the K tx^2 product register through the level multiplexer and the 30-bit adder into `sy`, is not the worst path on any seed. `scripts/path_profile.py` on a routed copy of seed 1 gives it 0.85 ns of slack (21 endpoints, 2.86 ns of routing) and the squarer 1.60 ns. The profile's carry-chain delays are pessimistic, as in the image (it rebuilds the worst path at 167.14 MHz against nextpnr's 184.37 MHz and fails its own 3% agreement check), so those two slacks are lower bounds rather than sign-off figures.

We compared the cost with f7bffcd's engine and package, synthesized and placed by the same script on seed 1. That run repeats run 10's seed 1 exactly (197.86 MHz, 2,644 TRELLIS_FF, 2,323 TRELLIS_COMB). Resources do not depend on the seed.

| Resource | 1.0 (f7bffcd) | 2.0 (222a56a) | Term |
|---|---|---|---|
| LUT4 after synthesis | 783 | 870 | +87 |
| CCU2C after synthesis | 372 | 402 | +30 |
| TRELLIS_DPR16X4 after synthesis | 105 | 110 | +5 |
| TRELLIS_COMB after packing | 2,323 | 2,516 | +193 |
| TRELLIS_FF | 2,644 | 2,897 | +253 |
| TRELLIS_RAMW after packing | 105 | 110 | +5 |
| MULT18X18D | 10 | 11 | +1 |
| DP16KD | 10 | 10 | 0 |

The term costs 193 TRELLIS_COMB and 253 flip-flops per engine, against the plan's estimate of about 300 LUTs. The five distributed RAM blocks hold the 20 bits that `curve` and `level` add to each queue entry. Counted by register name in the two synthesized netlists, the flip-flops are 138 lane copies (K up to stage 4, the level up to stage 6 and one more copy of every field that lives past stage 6), 52 for the extra sx and sy stage, 41 in the squarer (both partial sums and tx^2), 20 for K and the level in the current operation and one `stage_valid` bit. Both figures fit in the room that the 1.0 floorplan leaves in every engine region (at least 1,207 LUT4 and 1,245 FF over the four release seeds).

The runs used `make engine-ooc ENGINE_OOC_SEEDS="1 2" ENGINE_BUILD=build/engine-ooc` and then `ENGINE_OOC_SEEDS=3`, so that no more than two place-and-route runs shared the machine, on a clean working tree at 222a56a. Commit e6e637b adds only a simulation assertion. The 1.0 comparison ran `flow/ooc.sh` on f7bffcd's `rtl/engine/*.sv` and `rtl/common/fg_pkg.sv`, exported by `git show`. Each seed took under a minute of synthesis and place and route.

The full image with the term has not been placed and routed here. The new multiplier is not in `flow/floorplan.py`'s list of pinned engine multipliers, so out of context it is placed freely inside the region.

## Result for release 1.0

The latest 1.0 run is run 10 (967e4ac), fenced into engine 6's region: 197.86, 197.90 and 197.86 MHz on seeds 1 to 3, each limited by a block RAM's clock-to-out into its fabric register, with 2,644 flip-flops and 2,323 TRELLIS_COMB after packing. The section on runs 9 and 10 below gives the changes.

All three seeds meet 150 MHz on the RTL of run 6 (the staging register, a35dda2) and of run 7 (the interface changes for the full image, 92f5763, at 191.94, 168.89 and 169.29 MHz). Run 7 ran its seeds one after another in `engine-ooc2`, on a clean clone of 92f5763. The table below is run 6.

| Seed | Fmax (MHz) | Slack at 150 MHz (ns) |
|---|---|---|
| 1 | 191.64 | 1.45 |
| 2 | 195.50 | 1.55 |
| 3 | 192.90 | 1.48 |

Resources from the same runs (identical for every seed) are shown below next to the plan's figures for one engine.

| Resource | Plan | Used | Note |
|---|---|---|---|
| DP16KD | 12 | 10 | 8 tile banks, 2 for the parameter memory |
| MULT18X18D | 10 | 10 | 4 address, 3 interpolation, gain, SumTT, SumTP0 |
| LUT4 before packing | about 3,600 | 2,107 | 743 logic, 740 carry, 416 distributed RAM, 208 RAM write ports |
| TRELLIS_COMB after packing | | 2,276 | |
| TRELLIS_FF | | 2,800 | mostly the per-point control pipeline, 204 in the staging register |

The operation queue and the sums buffer are held in distributed RAM (16 entries each, 104 TRELLIS_DPR16X4 in all), not in one block RAM each as the plan assumed. An `engine_op_t` is 203 bits and a sums entry 209 bits, and both must move once per cycle when operations of one point follow each other. A 36-bit DP16KD port would need six blocks for each of them. The plan's block RAM count for the engine is therefore two lower than assumed and its LUT count about 620 higher, which still leaves about 1,500 LUTs of the plan's allowance.

Worst path of run 6, seed 1 (from `ooc-seed1/pnr.log` of that folder):

```
Info:   clk-to-q  4.26  4.26 Source tile_store.g_bank[2].memory.0.0.DOB2
Info:    routing  0.95  5.22 Net tile_store.g_bank[2].read_data[2] (55,46) -> (55,50)
Info:      setup  0.00  5.22 Source tile_store.g_bank[2].bank_q_TRELLIS_FF_Q_2.M
```

Seeds 2 and 3 end on the same kind of path, from the parameter memory's output into `point_y`. The limit is now the DP16KD clock-to-out without its output register, and no control path is left within 1.4 ns of it. The tile banks feed fabric registers directly, the crossbar has its own register stage, and every multiplier uses its input and output registers.

Before run 6 the worst path ran from the queue read pointer through the distributed-RAM read of `head.emit` into `take` and on to the sums-buffer reserve pointer (seed 3 of run 5, 5.54 ns). In the full image the same path took 9.07 ns, 6.94 ns of it routing (second full place and route, seed 1, `queue_read -> sums_room`).

## Changes

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| 1 | first version | 141.00 | not run | not run | queue pointers, `take`, tag RAM write enable |
| 2 | `take` built from registered flags (queue not empty, sums room, last point) | 164.31 | not run | not run | queue read, `head.emit`, `take`, queue count adder, `ready_q` |
| 3 | run 2 with accumulator reset and unsigned SumTT and SumTP0 products | 140.55 | 148.65 | 156.52 | seeds 1 and 2 as run 2, seed 3 accumulator base multiplexer into the 48-bit carry chain |
| 4 | queue flags updated from the old count, one accumulator set per context with the clear decoded a stage early | 186.60 | 170.65 | 167.79 | queue read, `head.emit`, `take`, reserve pointer |
| 5 | run 4 with the per-context accumulators written as a generate block | 195.20 | 188.89 | 180.54 | as run 4 |
| 6 | one-entry staging register between the queue and the sequencer, sums room decided from the old count | 191.64 | 195.50 | 192.90 | block RAM output into its fabric register |
| 7 | sums fetched only into an empty output register, reservation released at the fetch, busy flag from one LUT after push (92f5763) | 191.94 | 168.89 | 169.29 | `staged` through `take` and `reserve` into the reservation count (seed 2), `done_pointer` through `fetch` into the read pointer (seed 3) |
| 8 | operation intake: offer and ready registered apart, queue written at its own write address, counts and busy flag a cycle later (a2f1966) | 177.02 | 193.87 | 192.75 | `read_pointer` through `fetch` into the read pointer (seeds 1 and 3), parameter memory output into `point_y` (seed 2) |
| 8, fenced | run 8's RTL in engine 6's region (d602de6, whose engine is a2f1966's) | 197.01 | 195.39 | 196.89 | parameter memory output (seeds 1 and 3), `keep` into the accumulator (seed 2) |
| 9a | `take` decided a cycle ahead and registered, current operation loaded straight from the queue, staging register removed, local reset copy | 196.97 | 195.27 | 197.01 | parameter memory output |
| 9b | 9a with four kept copies of `take`, one per slice of the current operation (synthesis had merged them in 9a) | 161.89 | 183.76 | 184.60 | `done_pointer` through `fetch` into the read pointer and the sums register (seed 1, 6.18 ns, 4.50 ns of it routing) |
| 9, fenced | 9b with `fetch` decided a cycle ahead, four kept copies for the sums register (398047e) | 196.97 | 196.97 | 198.33 | block RAM output into its fabric register (parameter memory on seeds 1 and 2, tile bank 3 on seed 3) |
| 10, fenced | flags copy written at push (09ec1e9), port flags cleared by `rst` and ports gated by `rst` alone (967e4ac) | 197.86 | 197.90 | 197.86 | block RAM output into its fabric register (parameter memory on seeds 1 and 3, tile bank 1 on seed 2) |

Run 8 ran `make engine-ooc ENGINE_OOC_SEEDS=n` for seeds 1, 2 and 3 one after another in the working tree at a2f1966, whose engine sources are those of the commit. After packing seed 1 has 2,810 flip-flops and 2,280 TRELLIS_COMB, against 2,800 and 2,276 in run 6. Seed 1 is the slowest at 5.65 ns, on the sums fetch of run 7 (`read_pointer` through `fetch`, 3.97 ns of routing), and no path from `op_valid` or `op` appears.

Runs 1 and 2 were single-seed checks. Run 3 shows why one seed is not enough. Its RTL carried the fix of run 2, yet two of three seeds failed on the same queue path, only because placement spread the queue logic further apart.

The first cause was the decision to start the next operation. `take` needs the queue to be non-empty, a sums-buffer entry to be free when the operation emits, and the current operation to be issuing its last point. In run 1 all three came from adders and compares on pointers in the same cycle, and `take` then drives the load of the 203-bit current operation and every pointer. We moved those conditions into registers. In run 4 the queue's `ready_q` and non-empty flags are also updated from the count before the transfer (full at 15 plus a push, empty at 1 plus a take), which takes the 5-bit adder out of the path.

The third cause showed only in the full image. `take` still read `head.emit` through the queue's distributed RAM, and the sums-buffer room flag was computed from `take` through the 5-bit reservation adder. In run 6 the head of the queue is copied into a one-entry staging register, so `take` depends on flip-flops only, and `sums_room` is decided from the old reservation count (room unless 15 entries are reserved and one more is taken, or 16 are reserved, without a handshake in either case). This costs 204 flip-flops. An operation that arrives at an empty engine now starts one cycle later, and operations still follow each other without a bubble.

The second cause was the accumulator. One shared set of sums with a saved copy per context needed a three-way multiplexer (running, zero, saved) in front of each 48-bit adder. We now keep one set of running sums per context. The only logic in front of each carry chain is the AND with a `keep` flag, registered one stage early from `first`, `clear` and the context. This costs about 190 carry LUTs more and removed the path.

## Runs 9 and 10: take, fetch and reset from flip-flops

In the whole image (398a127, seed 1) the worst engine_clk path ran inside engine 6 from `last_point` through two LUTs of `take` and the `refill` LUT into the clock enable of about 175 flip-flops of the staging register, -1.28 ns with 9.2 ns of routing. Out of context the same logic had more than 1.4 ns of slack at 150 MHz. The cause is the enable's fan-out together with the placement of the image, which put the control flip-flops far from the wide registers. We therefore made every wide enable of the engine leave a flip-flop.

- `take` is decided a cycle ahead (`go`) and registered. The decision uses the state that the next cycle will have: the front entry of the queue, or the one behind it while the front is being taken, a slot that is free when the current operation issues its last point next cycle, and room for one more sums entry, judged without the fetch of the cycle. A flags copy of the queue (emit, one point, two points) is read at the front and one behind it, so the decision never reads the 203-bit entry. The current operation is loaded straight from the queue's front through four kept copies of `take`, one per slice, and the staging register and its `refill` enable are gone (with the new copies, 176 flip-flops fewer after packing, 2,634 against 2,810).
- `fetch` is decided a cycle ahead in the same way, from an entry stored or being stored and an output register that is empty or being read, and loads the 209-bit sums register through four kept copies. `sums_ready` reaches only those flip-flops.
- The engine's state is reset from its own registered copy of `rst` (`rst_local`, a cycle after `rst`). The flags behind the ports (`ready_q`, `busy_q`, `in_busy`, `sums_valid_q`) are cleared by `rst` as well, so `op_ready`, `sums_valid` and `ctx_busy` are gated by `rst` alone through one LUT and stay low from the first cycle of `rst` until the copy has released. The queue write, `write_address` and `in_busy` no longer look at `op_ready` or the reset. In 398047e the ports were gated by `rst || rst_local`, which synthesis built as two LUT levels on `op_ready` and three on `ctx_busy`, and 967e4ac replaced that gate.

Latency and rate. An operation still starts its first point four cycles after it is accepted at an idle engine, and operations follow each other without a bubble, one-point operations included. A finished sums entry leaves one cycle later than before when the output register is empty, and a sums transfer can still follow every other cycle. The queue holds 16 operations against 16 plus the staging register before, and the room check leaves the sixteenth sums entry unused for a cycle when it would be needed at once, so `op_valid` waits a few cycles more in the stall cases of engine-test (stall 3,596 cycles against 3,583). No documented rate changes. `op_ready` shows two cycles later after a reset, because `ready_q` is held clear until the copy has released.

Two new assertions check the decision in every Verilator case: `a_take_ready` (an operation is taken only with an entry, a free slot and room) and `a_take_flags` (the registered flags of the taken operation equal its entry). With the slot check of the one-point case planted as always true, every Verilator case stopped on `a_take_ready` (for example long_lists at 35,285 ns), and engine-test gave 4 passed, 20 failed.

The fence does not show the image's problem. Run 8's RTL reaches 195.39 to 197.01 MHz inside engine 6's region, more than in its free placement (177.02 to 193.87 MHz), because one engine alone in its region is placed compactly. In the image only 31 to 67% of each engine's cells landed inside its region (runs/engclk-closure.md), and it is that spread, not the region, that the out-of-context run cannot reproduce. The fenced run is kept as the default, because it is the placement the floorplan aims at.

Runs 9a and 9b ran `make engine-ooc` before the fence existed (free placement) on the working tree's RTL of each step. Run 8 fenced ran `make engine-ooc ENGINE_RTL=...` on a clean copy of d602de6's engine, and run 9 fenced `make engine-ooc` on the working tree, whose engine differs from 398047e in one comment. Each run had three seeds side by side in its own build folder. Run 10 ran `make engine-ooc ENGINE_OOC_SEEDS=n` for each seed on the working tree with 967e4ac's engine, seed 1 and then seeds 2 and 3 one after another, beside a top-level test run.

## Not checked

- Hold timing and the routed delay of the ports are not judged here. In out-of-context mode no I/O is placed and the ports are not constrained.
- The placement inside the full device, with the floorplan keeping each engine's block RAMs and multipliers in adjacent rows, was not run.
- The bit layout of the mixed-width tile banks (18-bit write, 4-bit read on the two DP16KD of a bank) comes from the synthesis memory mapping. The installed cell library has no behavioural DP16KD model, so the netlist was not simulated and the layout is not checked by any run.
