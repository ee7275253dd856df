# Tile distribution, out-of-context timing

We time `tile_dist` alone, with its request and return FIFOs and the two `tile_fetch` units. Its engine_clk side must reach 150 MHz (112.5 MHz plus a third) and its sys_clk side 167 MHz (125 MHz plus a third). `flow/ooc.sh` takes one frequency, so both clocks are constrained to 167 MHz and `make tiles-ooc` judges each clock against its own target. The earlier runs of this unit are in the SDRAM channel's out-of-context record (`runs/ooc-sdram.md`, run 8 there: engine_clk 164.02 and 157.63 MHz, sys_clk 180.64 and 180.38 MHz on seeds 1 and 2).

```
make tiles-ooc TILES_BUILD=/var/cache/flufftail-geo/sched9/tiles2 TILES_OOC_SEEDS=n    # n = 1, 2, 3 one after another
```

The run used a clean export of commit 41d3e77 (`git archive`), because the shared working tree held another unit's uncommitted change to `async_fifo.sv` at the time.

## Result

Every seed meets both targets on 41d3e77, the registered load request intake.

| Seed | engine_clk (MHz) | sys_clk (MHz) |
|---|---|---|
| 1 | 160.44 | 182.62 |
| 2 | 153.70 | 177.78 |
| 3 | 160.33 | 179.12 |

| Resource (seed 1, after packing) | Before (`runs/ooc-sdram.md`) | 41d3e77 |
|---|---|---|
| TRELLIS_COMB | 2,268 | 2,471 |
| TRELLIS_FF | 1,313 | 1,635 |
| DP16KD | 4 | 4 |
| TRELLIS_RAMW | 88 | 88 |

The intake register, the four-entry queue of 64-bit entries and the per-channel accept flags account for the 322 extra flip-flops.

## Worst paths

Seeds 1 and 2 end in a register of the return staging (`g_stage`, named by synthesis after the request FIFO's full flag), seed 2 from channel 1's queued return word `g_stage[1].queue_first` through the generation check (6.23 and 6.51 ns, 4.58 and 4.85 ns of it routing). This was the unit's worst path before as well. Seed 3 ends in the generation of the arriving request, the context's cancel count less a cancel of the transfer cycle, into the queue entry:

```
Info:   clk-to-q  0.40  0.40 Source cancel_count_TRELLIS_FF_Q_28.Q
Info:      logic  0.18  5.06 Source arriving_LUT4_Z_1.F
Info:      setup  0.00  6.24 Source stage_TRELLIS_FF_Q_190.DI
Info: 1.65 ns logic, 4.58 ns routing
```

## Failed try

The first version of the queue (6e1c612) decided the accept from the front entry's channel, the intake and order flags and the request FIFO's ready in the same cycle, and the accept then drove the shift enables of the four entries and the ready flag. Three seeds on the working tree of 721c7df (with the other unit's `async_fifo.sv` change) reached only 134.50, 146.16 and 138.75 MHz on engine_clk, seed 1 on this path (7.43 ns, 5.78 ns routing):

```
Info:   clk-to-q  0.40  0.40 Source in_channel_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.47 Source g_channel[1].request_fifo.wr_full_LUT4_D_1_Z_LUT4_Z.F
Info:      logic  0.18  6.49 Source load_req_ready_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z_C_LUT4_C_1.F
Info:      setup  0.00  7.43 Source stage_TRELLIS_FF_Q_248.CE
```

41d3e77 judges the front a cycle ahead, against the next values of the intake and order flags, and registers the result per channel, so only the FIFO's ready is left in front of the accept. A cycle with an accept is followed by one without. The scheduler sends a piece at most every three cycles, so the rate of requests is not limited by it.

## Not checked

- The ports are not timed out of context, so the path from `load_req_valid` and `load_req` into the intake registers and from `load_req_ready` into the scheduler are judged only in the whole image, which was not run on this commit.
- Hold is not judged here.

## Replay skip of a cut LOAD_SCHED load (816e2a5)

816e2a5 adds two 10-bit counters per channel and a skip flag on the delivery register, so that the replay after a sys_clk reset drops the LOAD_SCHED words that the scheduler already has. We ran `make tiles-ooc` on a clean export of 49692a0 (seeds 1 and 2 side by side, then seed 3 alone), and seed 1 again on the same export with the tile_dist of e82e9b6, the version before the skip.

```
make tiles-ooc BUILD=/var/cache/flufftail-geo/cut11/clean TILES_OOC_SEEDS="1 2"
```

| Seed | engine_clk (MHz) | sys_clk (MHz) |
|---|---|---|
| 1 | 146.58 (misses 150) | 183.12 |
| 2 | 153.66 | 172.06 |
| 3 | 156.27 | 182.52 |
| 1, without the skip | 154.46 | 173.16 |

| Resource (seed 1, after packing) | Without the skip | 49692a0 |
|---|---|---|
| TRELLIS_COMB | 2,474 | 2,586 |
| TRELLIS_FF | 1,635 | 1,677 |
| DP16KD | 4 | 4 |
| TRELLIS_RAMW | 88 | 88 |

Seed 1 misses engine_clk by 0.15 ns. Its worst path starts at a context's cancel count and runs through six LUTs into a register that synthesis named after the delivery payload (6.82 ns, 5.35 ns of it routing), which points to the generation check of the return staging, the unit's worst path before as well. Seed 2 ends the same way from `g_stage[1].queue_first` (6.51 ns, the figure of the earlier run). The new counters and the skip flag read neither the cancel counts nor the queued word, but the names of the LUTs in between do not show whether the skip flag's extra input to the keep term lies on the path. So seed 1 misses the target on this commit, and we have not shown that the skip is unrelated. The generation check was not changed here.

## Not checked on 49692a0

- Hold and the ports, as above.
- The whole image was not placed and routed with the skip.

## Issue into an empty command register (d602de6)

`tile_fetch` now issues a burst only while its command register is empty, so the engine port's ready reaches only `cmd_valid` and no longer the issue decision and its fan-out. In the whole image of 398a127 that ready came from the channel's reset gate, 72 endpoints in the fetch failing at up to -1.41 ns (runs/sysclk-closure.md, step 6). The run used a clean export of a598323, which has d602de6:

```
make tiles-ooc BUILD=/var/cache/flufftail-geo/sys13/ooc TILES_BUILD=/var/cache/flufftail-geo/sys13/ooc/tiles TILES_OOC_SEEDS="1 2 3"
```

| Seed | engine_clk (MHz) | sys_clk (MHz) |
|---|---|---|
| 1 | 157.38 | 181.55 |
| 2 | 159.08 | 182.85 |
| 3 | 157.53 | 178.51 |

Every seed meets both targets. Seed 1 packs into 2,604 TRELLIS_COMB, 1,677 TRELLIS_FF, 4 DP16KD and 88 TRELLIS_RAMW. The sys_clk worst path on seed 3 is the fetch's room check, from the current request's word count through the `reserved` sum (5.60 ns, 3.31 ns routing). The port to the channel is not part of this unit, so the ready's route is judged only in the whole image, which was not run.

