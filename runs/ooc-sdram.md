# SDRAM channel and tile distribution, out-of-context timing

We time the SDRAM channel (`sdram_channel`: the five-port arbiter and the command scheduler, without the pad registers) at 167 MHz, which is sys_clk at 125 MHz plus a third. The tile distribution (`tile_dist`) has an engine_clk side and a sys_clk side. `flow/ooc.sh` takes one frequency, so both of its clocks are constrained to 167 MHz, and each clock's reached frequency is judged against its own target: 150 MHz for engine_clk (112.5 MHz plus a third) and 167 MHz for sys_clk. Every run synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8, with no I/O placed. Figures are the last `Max frequency` lines of each `pnr.log`, after routing.

```
make sdram-ooc     # flow/ooc.sh sdram_channel 167 build/sdram/ooc-sdram_channel-seed$seed $seed -- rtl/common/fg_pkg.sv rtl/sdram/sdram_{arbiter,ctrl,channel}.sv
                   # then pyramid_with_channel (a builder with its pixel FIFO on one channel) the same way
make tiles-ooc     # flow/ooc.sh tile_dist 167 build/tiles/ooc-seed$seed $seed -- rtl/common/{fg_pkg,sync_bits,async_fifo}.sv rtl/tiles/tile_{pkg,fetch,dist}.sv
```

Seeds 1 and 2 run side by side in each target.

## Result

Both units meet their targets on both seeds with the committed RTL.

| Unit | Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| sdram_channel | sys_clk | 167 | 173.55 | 189.32 |
| tile_dist | engine_clk | 150 | 164.02 | 157.63 |
| tile_dist | sys_clk | 167 | 180.64 | 180.38 |

Note that nextpnr returns an error for `tile_dist` on every seed, because engine_clk is constrained to 167 MHz and reaches less. The `tiles-ooc` target therefore checks that routing completed and compares each clock with its own target.

| Resource (seed 1, after packing) | sdram_channel | tile_dist |
|---|---|---|
| TRELLIS_COMB | 1,674 | 2,268 |
| TRELLIS_FF | 1,033 | 1,313 |
| DP16KD | 0 | 4 |
| TRELLIS_RAMW | 0 | 88 |

The plan allows 3,000 LUTs and 10 block RAMs for one channel's controller and arbiter. The channel uses none of its block RAMs. The traffic counters (17 registers of 32 bits) take about half of its flops. The four DP16KD of `tile_dist` are the two 512-word return FIFOs, 58 bits wide.

Worst path of `sdram_channel`, seed 1 (from `build/sdram/ooc-seed1/pnr.log`):

```
Info:   clk-to-q  0.40  0.40 Source ctrl.read_in_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  1.28 Source wr_valid_LUT4_C_Z_LUT4_Z.F
Info:      logic  0.18  2.32 Source ctrl.cur_write_LUT4_C_D_LUT4_Z.F
Info:      logic  0.18  5.06 Source ctrl.cur_write_LUT4_C_D_LUT4_D_Z_LUT4_D_Z_LUT4_D.F
Info:      setup  0.00  5.76 Source ctrl.cur_col_TRELLIS_FF_Q.CE
Info: 1.29 ns logic, 4.47 ns routing
```

It is the WRITE decision: the port's write-data valid, selected by the running burst's port, gates the column and length counters. Worst path of `tile_dist` engine_clk, seed 2: the staleness check of the word held for delivery (its context's cancel count, the compare, then the registered flag), 6.34 ns with 4.69 ns of routing.

## Changes

The first versions decided every command in one combinational step from the bank state, and the first tile distribution took its delivery decision straight from the return FIFO's block RAM output.

| Run | Change | sdram_channel seed 1 / 2 | tile_dist engine_clk seed 1 / 2 | tile_dist sys_clk seed 1 / 2 |
|---|---|---|---|---|
| 1 | first versions | 96.76 / 93.60 | 61.44 / 63.28 | 89.12 / 87.73 |
| 2 | scheduler: registered next-request slot, row-hit and open flags registered a cycle ahead | 108.39 / 109.57 | | |
| 3 | scheduler: one flag per command kind, bank state loaded from the flags | 125.06 / 122.40 | | |
| 4 | arbiter: host latency maximum taken a cycle later | 135.39 / 145.69 | | |
| 5 | scheduler: every command other than READ and WRITE planned a cycle ahead | 164.12 / 165.70 | | |
| 6 | scheduler: write-data valid selected by a one-hot port register | 154.61 / 152.79 | | |
| 7 | scheduler: a burst starts the cycle after the previous one ends (committed) | 173.55 / 189.32 | | |
| 8 | tile_dist: returns staged behind registered reads, one delivering channel per cycle, generation check on a registered flag, intake and order flags registered, FIFO full flag registered without the write (committed) | | 164.02 / 157.63 | 180.64 / 180.38 |

Runs 2 to 7 of the channel were taken with `make sdram-ooc`, each row on the RTL of that step. Run 6 was slower than run 5 on the same kind of path, the write decision into the burst registers, only because placement spread it further. Run 7 removed the start of the next burst from that decision. For `tile_dist` we made about ten intermediate runs between rows 1 and 8, and the figures of most of them were read from the placement estimate rather than the routed result, so only the first and the last are given.

Run 7 costs data-bus time, because the running burst is reloaded only once it has ended. On the unit test's mix the figure went from 91.7% to 87.3%, and on back-to-back 32-word rows from 93.3% to 90.7% (`make sdram-test`, tb_sdram checks "efficiency" and "look-ahead"). The target of 70% is kept with margin.

Run 8 also limits the tile distribution to one delivered word per engine_clk cycle for both channels together, 112.5 Mwords/s. The one-sided case of the specification reads 3.41 MB on one channel in the 16 ms window, and the coarse levels and point lists of all 900 searches (about 1.9 MB) on the other, about 83 Mwords/s in all, so the limit leaves about 26% margin. The FIFO full flag of run 8 is set once a single slot is left, so a FIFO may keep that slot unused.

## Registered ports

The channel now registers every client port (runs/sysclk-closure.md, step 4). `make sdram-ooc` runs three seeds side by side for the channel alone and then three for `pyramid_with_channel`, which puts a pyramid builder with its pixel FIFO on port 0 and its mirror output on port 1 of the same channel, so that the write handshake between them is timed out of context. Every row below was run on the commit named, with BUILD outside the checkout.

| Unit | Commit | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| sdram_channel | before, run 7 | 173.55 | 189.32 | not run | write-data valid of the port into the burst counters |
| sdram_channel | 19d7e0a | 169.98 | 180.05 | 163.19 | the controller's data decision into `cur_col` (6.13 ns on seed 3) |
| sdram_channel | 5ef9c3e | 178.25 | 173.82 | 166.64 | seed 3: the look-ahead plan from `next_bank` into `plan_row` (6.00 ns) |
| pyramid_with_channel | 19d7e0a | 125.28 | 126.31 | 129.13 | G1 buffer RAM output through the level and port selects into the builder's port register (7.98 ns) |
| pyramid_with_channel | 5ef9c3e | 161.94 | 166.69 | 170.39 | seed 1: a write stage flag through the data decision into `cur_col` (6.18 ns); seed 2: G1 buffer RAM into the G2 pipeline (6.00 ns) |
| sdram_channel | a598323 | 166.64 | 165.07 | 153.59 | the phase decode through the data decision into `cur_col` and `cur_left` enables (6.51 ns on seed 3) |
| pyramid_with_channel | a598323 | 153.42 | 147.28 | 171.53 | the phase decode through the data decision and `wr_take` into the write stage flags (6.79 ns on seed 2) |
| sdram_channel | d5d4bd1 | 189.32 | 174.52 | 187.62 | seed 2: the look-ahead plan into `plan_row` (5.73 ns) |
| pyramid_with_channel | d5d4bd1 | 185.70 | 171.14 | 166.56 | seed 3: inside the controller's plan (6.00 ns, 4.53 ns routing) |

Between the two wrapper rows a single level register fed from both buffers through their select reached 157.16, 157.01 and 157.95 MHz, on the same RAM path (6.36 ns). 5ef9c3e registers each buffer's word on its own and registers the running burst's bank flags for the bank it will have. On 5ef9c3e the channel packs into 1,857 LUTs and 1,555 flops (1,674 and 1,033 before), and the wrapper into 2,974 LUTs, 2,616 flops and 5 DP16KD.

Seed 3 of the channel misses by 0.36 MHz and seeds 1 and 2 of the wrapper by 5.1 and 0.3 MHz. None of these paths crosses the boundary between the builder and the channel. The channel's worst paths run inside the controller (seed 1 of the wrapper, from the channel's stage flag, 7 levels, 1.48 ns of logic and 4.70 ns of routing):

```
clk-to-q  0.40  0.40  stage flag of the port (channel.arbiter)
logic     0.18  1.31  burst write valid
logic     0.18  1.94  channel.ctrl.read_in (data decision)
logic     0.18  3.55  channel.arbiter.wr_take
logic     0.18  5.47  channel.arbiter.wr_take fan-out
setup           6.18  channel.ctrl.cur_col CE
```

The builder's worst path is the G1 buffer's 4.26 ns clock-to-out through one LUT into the G2 pipeline, which `make pyramid-ooc` on 5ef9c3e also shows: 167.39, 170.62 and 170.27 MHz (183.12, 177.24 and 175.35 on 68fd314, where the same path took 5.46 ns).

The boundary itself is checked in `make sdram-test` on the synthesized netlists (`tests/sdram/check_boundary.py`):

| Netlist | Inputs to a flop | Outputs from a flop | Input reaching an output |
|---|---|---|---|
| sdram_channel on 76590c6 | 5 levels | 2 levels | `cmd_valid` and `wr_valid` of every port reach the `cmd_ready` and `wr_ready` of every port |
| sdram_channel on 5ef9c3e | 2 levels | 1 level (the reset gate of a ready) | none |
| pyramid_builder on 76590c6 | 4 levels | 3 levels | the commands depend on the frame size input |
| pyramid_builder on 5ef9c3e | 2 levels | 0 | none |

The target was one LUT level on each side. ABC maps the stage flags and the skid enables in two levels, so the check allows two on the input side.

The a598323 and d5d4bd1 rows ran with `make sdram-ooc BUILD=/var/cache/flufftail-geo/sys13/ooc` on clean exports (`git archive`), the d5d4bd1 rows on a598323 with that commit's `sdram_ctrl.sv`, which gives the same files as d5d4bd1 for these units. a598323 makes every ready a flop that the reset clears (d602de6) and removes Yosys's collision bypass behind the builder's G1 and G2 buffers. Its channel was slower, on paths that the readies are not part of (runs/sysclk-closure.md, step 6). d5d4bd1 takes the phase decode and the turnaround compare off the data decision. On d5d4bd1 the channel packs into 1,879 LUTs and 1,562 flops, and the wrapper into 2,892 LUTs, 2,515 flops and 5 DP16KD. Seed 3 of the wrapper misses by 0.44 MHz in the controller's plan. `make pyramid-ooc` on a598323 gives 184.40, 182.32 and 183.52 MHz, limited by the pixel FIFO's RAM into its output register (5.49 ns on seed 2), no longer by the G1 buffer.

## Seed 3 of the builder on its channel

The release run of f7bffcd left the wrapper at 185.70, 171.14 and 166.56 MHz, and
`flow/ooc.sh pyramid_with_channel 167 ... 3` on 4081f2c gave 166.56 MHz again.
Its worst path is inside the controller's command plan, 6.00 ns over six LUT
levels with 4.53 ns of routing:

```
clk-to-q  0.40  0.40  a bank timer flop (sdram_ctrl.sv line 268, the timers have no name after mapping)
logic     0.18  1.22  timer at most 1 (act_soon or pre_soon)
logic     0.18  2.46  picked by cur_bank[1:0]
logic     0.18  3.09  plan priority
logic     0.18  4.03  plan priority
logic     0.18  4.93  plan priority
logic     0.18  5.89  next plan
setup           6.00  plan register (recoded by Yosys's FSM pass, so without a name)
```

The plan compared the ACTIVE and PRECHARGE timers with 1 and then picked
the running burst's bank, in the same cycle as its own priority chain. The
data decision had been freed of the same pattern in d5d4bd1. The timers'
next values are now computed in one place and the soon flags are
registered from them, one flop per bank and kind, so the plan starts at a
flag. The timers and the plan are meant to behave as before, cycle for
cycle (below).

With that change alone seeds 1 and 3 of the wrapper passed (180.77 and
176.34 MHz) and seed 2 missed at 166.67 MHz, now in the builder: its
`expected` line number through the carry chain of `expected < gap_end`
into the state's fan-out and `word_count`'s enable (6.00 ns, 1.97 ns logic,
4.03 ns routing). The gap compare is now made a cycle ahead into
`gap_more`, from the values that `expected` and the gap's last line take,
and a missing line clears it when `expected` reaches that last line. The
gap's end register is replaced by its last line. The builder is meant to
place and mark lines in the same cycles as before, which was argued from
the RTL and not compared cycle by cycle.

Every row below ran on the working tree of this change on 4081f2c,
`make sdram-ooc SDRAM_OOC_SEEDS="1 2"` and then `SDRAM_OOC_SEEDS=3`, so at
most two place-and-route runs went side by side. The flag-only figures came
from `flow/ooc.sh` runs of the wrapper alone.

| Unit | Tree | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| pyramid_with_channel | f7bffcd (release) | 185.70 | 171.14 | 166.56 | seed 3: bank timer compare and pick into the plan (6.00 ns) |
| pyramid_with_channel | 4081f2c | | | 166.56 | as above |
| pyramid_with_channel | soon flags only | 180.77 | 166.67 | 176.34 | seed 2: `expected < gap_end` into `word_count` enable (6.00 ns) |
| pyramid_with_channel | soon flags and `gap_more` | 181.49 | 177.18 | 181.23 | seed 1: pixel FIFO block RAM into its output register (5.51 ns, 4.26 ns of it the RAM); seed 2: pixel FIFO drain flags (5.64 ns); seed 3: arbiter `held_valid` (5.52 ns) |
| sdram_channel | f7bffcd (release) | 189.32 | 174.52 | 187.62 | |
| sdram_channel | soon flags and `gap_more` | 210.97 | 193.09 | 193.95 | seed 2: burst port select into `cur_col` enable (5.18 ns); seed 3: arbiter pick into `next_len` (5.16 ns) |

The wrapper packs into 2,940 LUTs and 2,524 flops (2,892 and 2,515 before)
and the channel into 1,877 LUTs and 1,570 flops. The eight flag flops and
the gap's flag make up the difference in flops.

`make pyramid-ooc` on the same tree (seeds 1 and 2, then 3) gives 176.12,
182.32 and 182.75 MHz for the builder with its pixel FIFO (184.40, 182.32
and 183.52 in the release run), limited by the pixel FIFO's drain flags on
seed 1 (5.68 ns) and by its block RAM into its output register on seeds 2
and 3 (5.49 ns).

`make sdram-test` on the same tree ends with 23 passed, 0 failed, and
every `tb_sdram` line (efficiency 89.1%, bursts per port, host latency,
refreshes, words compared) is the same as on a clean export of 4081f2c.
The controller change was written to keep every command in its cycle, and
this is the evidence for it; no trace of the commands was compared.
`make pyramid-test` ends with 4 passed, 0 failed. Its cases include
missing lines, whose bad-line events it compares with the model's in
order, but not their cycles.

The whole image was not placed and routed with these changes. A
`make pnr SEED=3` of 4081f2c itself, run for the crossing check, missed
sys_clk at 123.37 MHz (engine_clk 122.84 MHz), so it packed no bitstream.
Its worst sys_clk path runs inside channel 0's controller, from the
`cur_last` flop through the data decision (`read_in`, the arbiter's
`wr_take`, with the bridge's result ring write valid merged into one of
its LUTs) into the enable of `cur_left`: 8.11 ns over seven LUT levels,
6.45 ns of it routing. The release run of f7bffcd, whose RTL differs only
in `fg_pkg.sv` and the VERSION value, met 131.84 MHz on the same seed.

## Not checked here

- The runs have no I/O placed, so the pad registers of `sdram_phy` and the SDRAM interface budget are not timed. The pad registers are placed in the I/O cells, which `make sdram-test` checks on the real pins of channel 0 with `nextpnr-ecp5 --pack-only`.
- The crossings inside `tile_dist` are not constrained. nextpnr reports them as cross-domain paths, and the worst are Gray pointer bits into their first synchronizer flop: 1.21 ns from engine_clk to sys_clk and 1.10 ns the other way on seed 1 (1.21 and 1.32 ns on seed 2). Those are maximum delays, so the skew between the bits of a pointer is below them, well inside the clock plan's bounds of 8.0 and 8.9 ns. The full image must repeat this check, because the placement there differs.
- Seed 3 and the committed full-image seed were not run for `tile_dist`. The channel now runs three seeds, and seed 3 misses (above).
- The whole image has not been placed and routed with the registered ports.

## Unit tests and planted faults

`make sdram-test` ends with 20 passed, 0 failed, and `make tiles-test` with 34 passed, 0 failed, on the committed RTL. The SDRAM testbench reports 87.3% of 60,000 cycles carrying data on the mix of paced pyramid line writes (400, 200 and 100 words at the rate of one camera with its mirrored levels) and back-to-back tile rows, against the target of 70%. The host port had 20 of 335 bursts with every port saturated, and its worst latency in that window was 4,370 cycles. In the same 60,000 saturated cycles the controller issued 35 refreshes, none later than the model's limit of 15.625 us.

Each fault below was planted by hand in a copy of one line, the target was run, and the line was restored. Every fault but two made the target fail.

| Fault | Target | Checks that failed |
|---|---|---|
| no bank look-ahead | sdram-test | look-ahead (81.4% against 90%) |
| refresh interval 2,000 cycles | sdram-test | model refresh gap in random, efficiency, host share, reset traffic |
| read-to-write turnaround 2 cycles | sdram-test | data errors and bus conflicts in the model |
| tRAS 2 cycles | sdram-test | model tRAS errors |
| tRFC 3 cycles | sdram-test | model tRFC errors, from the initialization on |
| host guarantee removed | sdram-test | host share (0 of 276 bursts) |
| arbiter accepts in reset | sdram-test | reset traffic (commands accepted in reset) |
| tristate register in the fabric | sdram-test | pad probe (97 fabric flops against 96) |
| tRCD 1 cycle | sdram-test | none |
| no replay after a sys_clk reset | tiles-test | sys reset 0 to 2, cancel |
| generation check removed | tiles-test | cancel (1,008 errors), lint |
| LOAD_SCHED order removed | tiles-test | scheduler order (16 errors), lint |
| no discard of flushed bursts | tiles-test | lint only |
| FIFO write pointer cleared by its own request | tiles-test | tb_async_fifo (stale words after a flush) |
| FIFO full compared on the wrong bits | tiles-test | tb_async_fifo (words lost and repeated) |
| pulse toggle cleared by a source reset | tiles-test | tb_cdc side resets (2 spurious pulses) |
| reset released after one flop | tiles-test | tb_cdc reset release (edge 1, two expected) |

The tRCD fault is equivalent to the original. A bank that was just activated waits one cycle before any command may use it (its flags are a cycle old), so a READ or WRITE is never earlier than two clocks after ACTIVE whatever `T_RCD` says. The missing discard is covered twice over in the design: a word of a flushed burst still carries its old generation, and the generation check drops it, so no functional check can see the fault. A third fault in the FIFO, releasing the request before the pointer clear has settled, passed the FIFO testbench, because the simulation has no metastability and the race it opens is one cycle wide.
