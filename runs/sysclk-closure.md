# sys_clk timing closure

sys_clk runs at 125 MHz, and every unit on it is held to 167 MHz out of
context, because the full image takes about a third back. The second run
(commit 8869453) reached 82.62, 82.10 and 88.24 MHz on seeds 1 to 3, and the
third run on the baseline 7c753d8 reached 87.45 and 86.98 MHz on seeds 1
and 3. In both the worst path started at the pixel FIFO's block RAM output,
whose clock-to-out alone is 4.26 ns, and ran through the pyramid builder's
header decisions into its word counter enable. After steps 1 to 7 and the
per-channel pad reset of the fifth run, sys_clk meets 125 MHz on seeds 1,
3 and 4 of 5af7325 (130.07 MHz on the committed seed 3) and misses on
seed 2 by 0.48 ns (record *Fifth place and route*).

Every image run below was made in a clean clone with

    make synth
    make pnr SEED=n PNR_FLAGS=--timing-allow-fail     (seeds side by side)

and every out-of-context run with `make pyramid-ooc`, seeds side by side.
The machine carried 15 to 25 jobs on 15 cores throughout, so the run times
are long.

## Results

Routed sys_clk Fmax in MHz, against 125:

| Run | Commit | Seed 1 | Seed 2 | Seed 3 | Worst sys_clk path |
|---|---|---|---|---|---|
| second run (record *Second full place and route*) | 8869453 | 82.62 | 82.10 | 88.24 | FIFO RAM to builder `word_count` CE, 12 levels |
| third run (record *Third place and route*) | 7c753d8 | 87.45 | not finished | 86.98 | FIFO RAM through the builder's header decisions |
| run 1 | 1f0e3f5 | 70.96 | 78.21 | stopped in routing | FIFO, builder, SDRAM controller and back to the FIFO (step 2) |
| run 2 | ede981c | 94.24 | 94.86 | not run | builder to SDRAM controller and back (step 3) |
| fourth run (record *Fourth place and route*) | 5fa5a1c | 86.30 | 89.36 | 90.95 | SDRAM controller plan through the arbiter's `wr_take` into the builder's input register (the loop of step 3, still open) |
| fifth run A (record *Fifth place and route*) | 9b44c77 | not run | 94.79 | not run | the same loop |
| fifth run B | 398a127 | 105.90 | 104.33 | not run | result FIFO into the packer's stall (seed 1); the SDRAM arbiter's reset-gated readies into the tile fetch (seed 2) |
| fifth run C | 4d605fb | 127.65 | 119.06 | 111.25 | met on seed 1; the global reset flop into the SDRAM pad registers (seeds 2 and 4), the pixel FIFO and builder take loop (seed 3); seed 4 120.73 |
| fifth run D | 5af7325 | 138.01 | 117.90 | 130.07 | met on seeds 1, 3 and 4 (seed 4 130.74); the bridge's reset copy through the packer (seed 2) |

Seed 3 of run 1 was stopped after 1,396 s of routing, still circling on the
last 585 arcs, to free its core for run 2. Seed 3 of run 2 was not started
for lack of time. Every finished log has no `Hold/min time violations` line,
and `scripts/timing_report.py` counts 0 hold violations on each. engine_clk
missed on every seed (106.00, 106.77, 90.03 and 88.40 MHz), which is not
part of this work.

The builder with its pixel FIFO out of context (`pyramid_with_fifo`), at
167 MHz:

| Tree | Seed 1 | Seed 2 | Seed 3 | Limit |
|---|---|---|---|---|
| step 1, first form: spare register fed through two LUTs, fetch on the reader's ready | 161.66 | 164.45 | 162.73 | RAM to spare register (6.19 ns), Gray pointer logic behind the fetch |
| step 1 as committed in 2de6543 | 184.23 | 181.82 | 174.92 | RAM to output register through one LUT (5.50 ns) |
| aab9300, owed-word count on the ready | 162.05 | 146.95 | not run | builder count compare into the FIFO's take |
| 68fd314, one owed word at a time | 183.12 | 177.24 | 175.35 | RAM to G2 register (5.46 ns), `expected` to `word_count` CE (5.64 ns) |

The first three rows ran on trees of their time (0f3d950 for the first two).
In the last row the unit packs into 1,041 logic cells, 841 FF and 5 DP16KD.

## Step 1: the RAM output and the header decisions

The builder decided on each header straight from the RAM output: frame
number against the open frame, line number against the expected one and
against the height, and from there the next state, the line outputs and the
word counter. We now serve the FIFO port from fabric registers and register
the compares.

* Pixel FIFO. A word read from the RAM lands in an output register or, when
  that is occupied and not taken, in a spare register behind it. A word is
  fetched whenever fewer than three are in flight, so one word a clock keeps
  flowing without the fetch depending on the reader's ready. The RAM output
  passes at most one multiplexer before a flop.
* Builder. `S_HEADER` only takes the header and registers three results
  (the whole line field, `new_frame` and `line_unplaced`), and a new state
  `S_DECIDE` acts on them one clock later. Nothing they read changes in
  `S_HEADER`, so the decision is the same as before, one clock per line
  later.

An earlier try at the output stage had broken the camera case
`fifo_reset_ctrl`, and the new stage broke it the same way:

    128252000 ERROR expected a header, got 000000000
    128260000 ERROR expected a header, got 0e8e1dad3

A trace of the read side showed that the extra stage only exposed an older
fault. While frozen the read side keeps following the crossing pointer, so
that a line whose tail is still crossing can finish. When the control side
then holds the word clock side, that pointer falls to zero, the read side
followed it, and `rd_ptr != wr_visible` stayed true for the whole ring. The
reader read on past the last commit (462 here, where the next line's header
slot was still unwritten), and the flush, which waits for a clock without a
take between lines, never came because the reader was ready at each line
boundary. The single-stage FIFO has the same fault, which this case did not
expose.

The fix follows the pointer only by forward steps of less than four while
frozen, so the fall to zero is ignored even when it is seen a clock before
the hold. Once the hold is seen the read side drains. It fetches past the
visible pointer, because every word of a line whose header was visible is
in the RAM, and nothing is taken between lines, so the flush lands on the
first boundary. `fifo_reset_ctrl` then passes (46 lines after the reset).

## Step 2: the loop through the SDRAM controller

Run 1 showed the next path, 14.09 ns on seed 1 and 12.79 ns on seed 2, of
which 11.90 and 10.59 ns were routing (seed 1):

    clk-to-q  0.40   0.40  fifo draining flop             (35,28)
    routing   3.23   3.63  -> fifo flush, rd_valid        (94,19)
    routing   2.54   6.70  -> builder                     (35,19)
                           ... channel ctrl issue_data, arbiter wr_take, builder pixel_take
    routing   1.51  13.31  -> fifo take                   (93,21)
    setup           14.09  fifo spare_data CE

The FIFO's RAM sits near its camera and the builder near its SDRAM channel.
The builder's ready was its SDRAM port's ready, which the controller makes
from the builder's own write valid, which was the FIFO's valid. The
handshake therefore crossed the die twice in one clock, and the drain rule
added the builder's between-lines flag to the FIFO's valid on the way.

* The builder takes the FIFO's words into a two-word skid buffer, with a
  ready made from its own flops. Words in the buffer count as taken, and the
  builder is between lines only when both are empty.
* The drain rule moves from the FIFO's valid to the reader's ready. The
  FIFO announces the drain a clock ahead (`rd_draining`), the reader
  registers it, and while it lasts the reader takes nothing between lines.
  The FIFO's valid now depends on its own flops alone. The camera and
  pyramid benches follow the new port.

The first form of this step (ede981c) let the skid buffer take up to two
words past the end of a line while the builder wrote its G1 and G2 lines.
During a drain those words come from unwritten RAM, and four top-level tests
failed on it: `top_r4_midframe_relock` and `top_c_clock_loss_midline`
(`scoreboard ERROR: sheet 1 job 0 word 0: expected 00000000, got
00030000`) and both `top_r6` camera resets (`camera A reset not seen
asserted and released`). aab9300 then took only the words still owed to the
line, from a count compared on the ready, which cost 162.05 and 146.95 MHz
out of context. The final form takes one word at a time during a drain,
and only in `S_PIXELS` with the buffer empty. The builder leaves `S_PIXELS`
with the last word of the line, so at least one word is always owed there
and no count is needed. A drain is rare, and half the rate for the rest of
one line costs nothing.

## Step 3: the builder's SDRAM write handshake (closed in step 5)

Run 2 (ede981c) reached 94.24 and 94.86 MHz. Both worst paths run from the
SDRAM controller through the builder and back, 10.61 and 10.54 ns with 8.60
and 8.53 ns of routing:

    seed 2:
    clk-to-q  0.40   0.40  g_channel[0] ctrl flop                  (50,3)
    routing   2.01   5.56  ctrl read_in, issue_data -> builder     (82,20)
                           ... builder pixel_take
    setup           10.54  builder input_word CE                   (66,39)

    seed 1:  builder write valid -> g_channel[1] ctrl cur_write, issue_data
             -> builder pixel_take -> builder g1_read -> G1 buffer output CE   10.61 ns

The controller issues a WRITE only when the port's write valid is high
(`issue_data` includes `wr_valid`), and the port's ready is `wr_take`, which
is `issue_data`. Every write port therefore closes a combinational loop
through the controller, and the builder and its channel are placed 20 to 30
columns apart. The fix is a registered write-data stage in the channel, so
that `issue_data` depends on a flop and the port's ready on the stage's room.
A word taken early must then wait for its own port's next burst, which needs
care in the arbiter. It is not made yet.

## Crossings of the pixel FIFO

The crossing table of 1b5e394 listed two pixel FIFO rows: the acknowledge
flags `ack_sync.level_meta[2:1]` with logic ahead of the synchronizer, and the
read pointer `rd_ptr_sync` of the second link undecided. Both flags are now
registered on the read side. They lag the state by a clock, which the
handshake absorbs because every step waits for its own flag. Each crossing
pointer is now a Gray counter whose next code is computed from itself alone
(the parity taken from the code), stepped through the clock enable by a
registered flag. The read pointer's clear goes to the synchronous set-reset
input and is held through the read side's reset. A binary copy loaded from
its encoding was tried first, but synthesis merged its top flop with the
counter's, and the check then saw a bus from two registers.

On the `pyramid_with_fifo` netlist the check of 935a5f4 gives:

| Crossing | FIFO of 170f977 | 68fd314 |
|---|---|---|
| `fifo.ack_sync.level_meta[2:1]` | logic ahead of the synchronizer | two-flop synchronizer |
| `fifo.rd_ptr_sync.level_meta[10:0]` | not proven Gray: 2 bits change in one step (00000000010 to 00000000001) in a case of the free nets | Gray bus, two flops |
| `fifo.wr_ptr_sync.level_meta[10:0]` | Gray bus, two flops | Gray bus, two flops |

The command was

    python3 scripts/check_cdc.py pyramid_with_fifo.json --clocks doc/clocks.rst \
      --clock-name word_clk=cam0_word_clk --clock-name clk=sys_clk

## Tests

| Tree | camera-test | pyramid-test | Top-level tests |
|---|---|---|---|
| 2de6543, on a tree of 170f977 | 17 passed | 4 passed | the ten CI tests of the time passed |
| 1f0e3f5 | 17 passed | 4 passed | the ten passed. top_r10_region and top_r9_late_ack hit the 420 s wall under load and passed at 413 and 360 s with a 1,200 s wall |
| ede981c | 17 passed | 4 passed | 17 of 22 passed (900 s wall, one job): the four failures of step 2 and the listed miss top_global_reset |
| 68fd314 | 17 passed | 4 passed | 26 of the 27 CI tests of the time passed (three jobs, 900 s wall). top_r10_region hit the 900 s wall under load, and its rerun alone was still running when this record was written, so its result on 68fd314 is not known |

Lint is clean on each.

## Open and unchecked

* sys_clk misses 125 MHz in the image (step 3).
* The final builder (68fd314) has run out of context and in the unit
  and top-level tests above, but not in a full image.
* top_r10_region has no result on 68fd314 (wall time under load). It
  passed on ede981c in 617 s.
* The forward-step rule accepts a transient value within three steps of the
  last one. A capture in the middle of the asynchronous clear of the word
  clock side can show such a value, and the reader could then fetch one word
  past the last commit before the hold is seen. This was found by reasoning
  and no test covers it.
* The drain relies on lines being committed whole, so that a header is never
  visible before the rest of its line is in the RAM.
* The pyramid bench ties `fifo_draining` low, so the builder's part of the
  drain rule is exercised only by the top-level tests. The camera bench's
  reader models it.
* Out of context the SDRAM channel was not in the unit, so the loop of
  step 3 was seen only in the image. Step 5 adds a unit with both.

## Step 4: the result FIFO, the bridge's global reset and the bad-line merge

We listed every failing sys_clk endpoint of the fourth run (5fa5a1c, seeds
1 to 3) with `scripts/path_profile.py` and traced each launch flop to its
source through the `src` attribute and the name of its output net. Apart from
the SDRAM write loop of step 3, three groups start in logic that this step
changes:

| Group | Seed 1 | Seed 2 | Seed 3 | Cause |
|---|---|---|---|---|
| result FIFO RAM to the bridge's packer | 95 endpoints, -2.45 ns | 84, -2.29 ns | 87, -1.86 ns | the RAM's 4.26 ns clock-to-out, then six or seven LUT levels of the packer's seal and stall decisions |
| global reset to the bridge | 25, -0.49 ns | 147, -1.67 ns | 108, -1.25 ns | one flop in the clock block drives every global reset term of the bridge, 7.5 to 8.6 ns of routing |
| bad-line map, staged line to `newly_marked` | 2, -1.93 ns | 2, -0.94 ns | 2, -1.78 ns | word compares against the three writes in flight, the merge and a 32-way bit select in one cycle |

The fixes:

* Result FIFO (36e881a, then 99569de). `async_fifo` has a parameter
  `OUTPUT_REG`. With it set, the word read from the RAM moves into a fabric
  register as soon as that register is free, so the RAM output reaches only
  a flop and the FIFO still passes a word a cycle. `rd_valid` then still
  went through the flush flags, two LUT levels ahead of the packer (6.24 ns
  out of context), so it leaves a flop as well now, loaded with the next
  `out_valid` without the next flush and cleared at once by a reset of the
  read side. Only the result FIFO sets the parameter, so every other FIFO is
  unchanged. A record word reaches the packer one sys_clk cycle later.
* Global reset (cfd6ce6). `eth_core` gives the protocol and the packer
  their own copy of the global reset, a flop that asserts with it and
  releases a cycle after it. The domain reset passes through ctrl_clk and
  ends three ctrl_clk edges and three sys_clk edges after the global one, at
  least 40 ns after either copy, so each copy still ends first. A
  simulation check in `eth_core` (GLOBAL RESET COPY) fails if the domain
  reset ends while a copy is held.
* Bad-line merge (5601d1a). The compares are made a stage early, against
  the writes as they will stand when the entry reaches the merge, and kept
  as hit flags. The merged level 0 word is registered before its bit is
  picked, so `bad_count` follows a mark one cycle later than before.

The other groups that the profile names after the bad-line map or after
half 1 are not in the map. The profile names a unit after the cell, and
synthesis names a flop after a net that it feeds, so the launch flops named
`bad_lines.mark_slot_*` and `g_half[1].bound_*` are builder and SDRAM port
flops (their fan-in is the builder's state, the host command valid and the
controller). Their paths run through a channel arbiter's grant into the
ready of other ports (tile fetch and request FIFO, bridge protocol, result
ring) and close at the arbiter's combinational `cmd_ready`, which 19d7e0a
now registers on the channel side (it was not in the fourth run). The
`size_to_sys` groups (13 to 26 endpoints a seed, worst -0.99, -0.88 and
-0.64 ns) run from the frame size through the builder's own decrements and
compares, `g0_words - 1` against `word_count` at the end of a line and
`cfg_height - 1` against `header_line`, eleven LUT levels into `header_line`
and the state. Both causes are inside `pyramid_builder` and are not changed
here. On none of the three
seeds does a failing path start and end inside the pixel FIFO
(`g_half[*].link.fifo`) or inside one level of the bad-line map. On seed 3
the parser's UDP length check fails by 0.67 ns (`total_length - 20` against
`udp_length` in the same cycle as the port compare), which is not changed
here either.

Out of context at 167 MHz, from clean exports (before is 6e1c612):

| Unit | Before, seed 1 / 2 | After, seed 1 / 2 | Record |
|---|---|---|---|
| bridge core with the result FIFO's read side (`make eth-ooc`) | 111.37 / 105.65 MHz | 173.01 / 181.19 MHz | runs/ooc-eth.md |
| bad-line map (`make glue-ooc`), sys_clk | 129.67 / 126.26 MHz | 180.05 / 179.95 MHz | runs/ooc-glue.md |

Tests:

| Tree | Results |
|---|---|
| clean export of 6e1c612 with the files of 36e881a, cfd6ce6 and 5601d1a | lint clean, `make cdc-check` passes, eth-test 28 of 28, glue-test passes, top-level CI list 26 of 27: top_r7_engine_reset found no tile load pending at its reset, and fails the same way on 6e1c612 alone |
| clean export of 19d7e0a with the files of 36e881a to 99569de | top-level CI list 33 of 33 passed, top-xprop passes, tiles-test 34 of 34. `make top-test` still stopped, because top_r7_sys_reset_loads passed while that tree listed it as a known miss |
| clean export of e8a16ed, with de47511's asynchronous read-side reset of the result FIFO | on bc3ad9a lint is clean, `make cdc-check` and `make pack` pass and glue-test passes. On e8a16ed nine top-level tests (the result and global reset tests, the first-cycle tests of results and global reset, top_short, top_bad_line_levels, top_r7_engine_reset) 8 of 9, top_r7_cut_end_record failing as its known-miss entry lists. The rest of the CI list was not run on this tree |

The GLOBAL RESET COPY check was seen to fail once, on a copy of `tb_eth`
that releases the domain reset eight cycles before the global one (at
604 ns).

Open and unchecked:

* None of this has been placed and routed in the whole image, so the gain on
  the groups above is estimated from the unit runs only.
* The builder's size compares (`size_to_sys`) stay open until the builder
  registers its derived values (`g0_words - 1`, `cfg_height - 1`), which the
  size allows because it changes only between frames.
* `tb_async_fifo` runs the FIFO without `OUTPUT_REG`, so in the repository
  the output register is exercised by the top-level tests through the result
  FIFO only. A copy of that bench with the parameter set, kept outside the
  repository, passed in Verilator and Icarus (3 passed, 0 failed) and failed
  when the move into the output register ignored the reader's ready.

## Step 5: registered SDRAM ports

The loop of step 3 ran from the controller's state through its data
decision (`issue_data`, which included the port's write valid) and the
arbiter's `wr_take` into the builder's take, 10 levels on seed 2 of the
fourth run:

    clk-to-q  g_channel[0].channel.ctrl.plan_bank_next
    logic     g_channel[0].channel.ctrl.read_in
    logic     g_channel[0].channel.arbiter.wr_take   (three LUTs)
    logic     g_half[0].builder.pixel_take           (three LUTs)
    setup     g_half[0].builder.input_word.CE        11.19 ns, 2.19 ns of logic

Reading the channel and its clients gave these combinational paths across
the channel boundary:

| From | To | Through |
|---|---|---|
| `wr_valid` of a port | `wr_ready` of every port | burst write valid, `issue_data`, `wr_take` |
| `cmd_valid` of a port | `cmd_ready` of every port | the arbiter's priority and host boost |
| controller state | `wr_ready` | `issue_data`, six or more levels |
| `cmd` of a port | controller's next-request registers | the grant multiplexer, three or more levels |
| `wr_data` of a port | `dq_out` | the burst port multiplexer |
| read pipe | `rd_valid`, `rd_last` | the port decode, one level |
| builder state | `own_*`, `mirror_*` valid, command and data | state decode and the word selects, two or three levels |
| `own_wd_ready`, `mirror_wd_ready` | builder's input skid, G0 RAM, burst reader | `pixel_take`, `out_advance` |

The fix (19d7e0a, 5ef9c3e):

* Channel. Each port's command goes into a holding register, and the port
  is ready while it is empty. Each write port has a two-word stage that a
  burst drains one word a clock, so a word that arrives before its burst
  starts waits there for it. Both readies are flops gated only by the
  reset, so a port still takes a transfer in the first cycle after the
  release. The read valid and last leave the controller one-hot from the
  last stage of its read pipe. The word counters count a write word when
  the controller takes it, as before, and the host latency runs from the
  command's first cycle in the holding register.
* Builder. Commands and write words leave from registers, a two-word skid
  per write port, and the pixel take and the burst reader wait on the
  skid's room. A command is loaded only once its port's skid is empty, so
  each port shows a burst's command after the previous burst's last word.
  Each buffer word is registered once more before the skid, because the
  buffer RAM's 4.26 ns output through the selects missed 167 MHz.
* Controller. The running burst's touched and `rw_wait` flags are
  registered for the bank it will have, which took three levels off the
  data decision.

A word now takes two clocks more from the builder's input register to the
WRITE command (three for a G1 or G2 word), and a command two more, once
per line and level. A port passes one command every other clock. On the unit test's mix the bus
carries data 89.1% of the time (87.3% before) and 90.6% on back-to-back
32-word rows (90.7%), against 70%.

| Check | Before (76590c6) | After (5ef9c3e) |
|---|---|---|
| client input to channel output | `cmd_valid` and `wr_valid` of every port | none |
| channel inputs to a flop, outputs from a flop | 5 and 2 levels | 2 and 1 (the reset gate of a ready) |
| builder's SDRAM inputs to a flop, outputs from a flop | 4 and 3 levels | 2 and 0 |
| `sdram_channel` out of context, seeds 1 / 2 / 3 (MHz) | 173.55 / 189.32 / not run | 178.25 / 173.82 / 166.64 |
| builder with its FIFO on a channel, seeds 1 / 2 / 3 | no such unit | 161.94 / 166.69 / 170.39 |
| `pyramid_with_fifo`, seeds 1 / 2 / 3 | 183.12 / 177.24 / 175.35 (68fd314) | 167.39 / 170.62 / 170.27 |

The levels come from `tests/sdram/check_boundary.py` on the synthesized
netlists, which `make sdram-test` runs. The target was one level on each
side, and ABC maps the stage flags and the skid enables in two. The out of
context runs are in runs/ooc-sdram.md. No path across the boundary is the
worst on any seed there. The misses are inside the controller (its data
decision and its look-ahead plan, 6.00 to 6.18 ns, about 4.6 ns of it
routing) and inside the builder (the G1 buffer into the G2 pipeline):

    pyramid_with_channel, seed 1
    clk-to-q  0.40  0.40  write stage flag (channel.arbiter)
    logic     0.18  1.94  channel.ctrl.read_in (data decision)
    logic     0.18  3.55  channel.arbiter.wr_take
    setup           6.18  channel.ctrl.cur_col CE

Tests:

| Tree | Results |
|---|---|
| 19d7e0a | sdram-test 23 of 23, pyramid-test 4 of 4, camera-test 17 of 17 |
| clean export of 76590c6 with the SDRAM and builder files of an earlier form of 19d7e0a | top-level CI list 25 of 27. top_r7_engine_reset fails the same way on 76590c6 alone. top_r7_sys_reset_loads failed on the tile replay described below |
| clean export of 41fd01d with the files of 19d7e0a | top-level CI list 32 of 33. top_r7_rebuilt_end_record failed (result FIFO read valid high in the bridge's first reset cycle), which 99569de addresses |
| 5ef9c3e | sdram-test 23 of 23 with the same figures, pyramid-test 4 of 4 |
| clean export of bc3ad9a with the files of 5ef9c3e | top-level CI list 33 of 33 passed (three jobs, top_r10_region and top_r9_late_ack the longest) |

tb_sdram had assumed that a word taken by a write port reaches the SDRAM
within 16 clocks, so its reset rule marked only those words uncertain. A
stage may now hold a taken word until its burst runs, so the rule marks
uncertain every taken word that the SDRAM does not hold when the reset
comes. With the stage flags left out of the channel's reset, planted in a
copy of 5ef9c3e, tb_sdram fails its contents check (683 of 151,966 words
differ), so the rule still catches a stale word written after a reset. The
boundary check was seen to fail on 76590c6 (above).

Open and unchecked:

* The whole image has not been placed and routed with these changes.
* Seed 3 of the channel and seeds 1 and 2 of the builder on its channel
  miss 167 MHz by 0.3 to 5.1 MHz, inside the controller and, on seed 2 of
  the builder on its channel, from the G1 buffer into the G2 pipeline.
* top_r7_sys_reset_loads found a fault of the tile replay. When a sys_clk
  reset flushes the return crossing after the scheduler has taken 11 of the
  12 words of a LOAD_SCHED descriptor, the tile distribution replays the
  whole request, and the scheduler's walk, which takes LOAD_SCHED words in
  order, reads the replay as the next job's words (jobs 0, 2 and 4 of
  sheet 0 ended BAD_JOB, jobs 3 and 5 never ended). The channel returned
  every word correctly. The test passes again on 41fd01d, where the reset
  falls elsewhere, so the fault is open and no test shows it now.


## Step 6: the channel's ready gates, the tile fetch issue and the builder's buffer reads

The place and route of 398a127 (before 5ef9c3e and 99569de) reached
105.90 and 104.33 MHz on seeds 1 and 2, with 128 and 165 failing sys_clk
endpoints. We read the sys_clk sections of the path profiles of both
seeds (`scripts/path_profile.py`). Three groups of endpoints belong to
the SDRAM side:

| Launch | Capture | Seed 2 endpoints | Seed 2 worst slack |
|---|---|---|---|
| channel 0 arbiter (its reset flop) | channel 0 arbiter, through the tile fetch | 12 | -1.81 ns |
| channel 0 arbiter (its reset flop) | `tiles.g_channel[0].fetch` | 72 | -1.41 ns |
| channel 0 arbiter (its reset flop) | `bridge.core.protocol` | 8 | -0.59 ns |
| G2 and G1 buffers of both builders | builder port registers | 8 to 24 per group | -0.42 to -0.85 ns |

    seed 2, -1.81 ns
    0.40  g_channel[0].channel.arbiter.rst flop
    4.18  ready gate (named host_push by synthesis), 3.8 ns of routing
    6.20  tiles.g_channel[0].fetch.issue
    9.81  reserved counter carry chain (15 levels)

Cause. Both readies of every port were `rst ? 0 : ~flag`. The gate LUT
was placed next to its loads, so the channel's reset flop became a logic
input across the die. In `tile_fetch` the issue decision waited on the
engine port's ready (`!cmd_valid || cmd_ready`), so the gate was followed
by the issue and its fan-out: `cur_line`, the tag RAM's write enable, the
command register and the `reserved` adder. In the builder, Yosys adds a
LUT behind each buffer RAM's read port (`g1_q_LUT4`), a bypass that gives
read-before-write data when both ports hit one address. 5ef9c3e had
already moved the level and port selects behind the level registers, so
the bypass LUT was what remained after the RAM's 4.26 ns output.

Fix:

* d602de6. Each ready is a flop that the reset clears, with nothing after
  it. A write stage keeps no separate full flag. Full is the inverse of the
  ready, and a stage that is full and empty at once in the first cycle after
  the release counts as not full. No burst can take a word in that cycle,
  because the controller starts with precharge and refresh. A port now
  shows ready at the first edge after the release and takes a waiting
  transfer there. `tile_fetch` issues a burst only into an empty command
  register, so the ready drives only `cmd_valid`. The arbiter's holding
  register passes one command every other clock, so this costs no command
  rate.
* a598323. `no_rw_check` on the G1 and G2 buffers removes the bypass. The
  G2 pipeline reads the even half of the G1 buffer while the odd half is
  written, and the burst reader runs only after the drain, so the two
  ports never meet at one address. A simulation check stops on such a
  collision. The frame size and the last word and line numbers
  (`g0_words - 1`, `cfg_height - 1`) are registered in the builder. The
  copies lag by a clock, so a second simulation check stops if the size
  changes while a frame is open.
* sdram_ctrl. `run` (the phase is S_RUN) and `write_zero` (the read to
  write turnaround is over) now come from their own flops, which takes the
  phase decode and the 4-bit timer compare off the data decision.

Nothing else changes. The burst order, the words and the latencies stay
the same, apart from the ready rising one edge after a reset.

| Check | Before | After |
|---|---|---|
| channel outputs from a flop (`check_boundary.py`) | 1 level (reset gate) | 0 |
| channel inputs to a flop | 2 levels | 2 |
| SDRAM ports, first ready edge after a sys_clk reset (top_r7_sys_reset_loads) | 0 edges | 1 edge |
| tb_sdram efficiency / look-ahead | 89.1% / 90.6% | 89.1% / 90.6% |
| `sdram_channel`, seeds 1 / 2 / 3 (MHz) | 178.25 / 173.82 / 166.64 (5ef9c3e) | 189.32 / 174.52 / 187.62 |
| builder with its FIFO on a channel | 161.94 / 166.69 / 170.39 (5ef9c3e) | 185.70 / 171.14 / 166.56 |
| `pyramid_with_fifo` | 167.39 / 170.62 / 170.27 (5ef9c3e) | 184.40 / 182.32 / 183.52 (a598323) |
| `tile_dist` sys_clk | 183.12 / 172.06 / 182.52 (49692a0) | 181.55 / 182.85 / 178.51 (a598323) |
| `tile_dist` engine_clk | 146.58 / 153.66 / 156.27 (49692a0) | 157.38 / 159.08 / 157.53 (a598323) |

The channel and wrapper rows after the fix ran on a clean export of
a598323 with the controller change added. The wrapper misses by 0.44 MHz
on seed 3 (6.00 ns, 4.53 ns of it routing, through the controller's plan).
Its worst paths no longer cross from the builder or the arbiter.

Failed tries:

* The first form of the write stage kept its full flag next to the new
  ready flop. ABC then mapped `wr_valid` into a stage flag in three levels,
  and the boundary check failed (limit 2). Using the ready as the only
  full flag brings it back to two.
* a598323 alone, without the controller flops, on a clean export:
  `sdram_channel` 166.64 / 165.07 / 153.59 MHz and the wrapper
  153.42 / 147.28 / 171.53 MHz. Every worst path ran from the phase
  decode through the data decision into `cur_col` or `cur_left` enables,
  or through `wr_take` into the stage flags (6.00 to 6.79 ns, 4.4 to
  5.1 ns of routing). The readies were not on these paths, so the loss
  came from placement, and the controller flops above removed it.

Tests:

| Tree | Results |
|---|---|
| d602de6 | sdram-test 23 of 23, tiles-test 35 of 35 |
| a598323 | pyramid-test 4 of 4 |
| clean export of a598323 | top-level CI list 34 of 34 (three jobs, 24 min 29 s; top_r10_region 791 s the longest) |
| d5d4bd1 | sdram-test 23 of 23 (efficiency 89.1%, look-ahead 90.6%, the same as before) |
| clean export of d5d4bd1 | top-level CI list 35 of 35 (three jobs, 23 min 27 s; top_r10_region 730 s the longest) |

The reset rounds of tb_sdram required the waiting command to be taken in
the first cycle after the release. The clock note requires it in the first
cycle that the port shows ready (Clocks and resets, domain resets). The
rounds now require the ready within one edge of the release and the take
in that first ready cycle. With the ready held back one more edge (planted
in a copy of d602de6), all three rounds fail ("2 edge(s) after the
release"). The builder's two simulation checks were seen to fail on a
planted fault each. With the G2 pipeline reading the half being written,
all four pyramid runs stop on "BUFFER COLLISION: G1 buffer word 256". With
the height changed after 3000 clocks in the testbench, all four stop on
"FRAME SIZE". The G2 collision check was not seen to fail.

Open and unchecked:

* The whole image has not been placed and routed with these changes.
* The wrapper misses 167 MHz by 0.44 MHz on seed 3, in the controller's
  plan.
* `make top-rates` (the window load of the three-sheet runs), `make
  top-xprop` and camera-test were not run on these commits. The bus
  efficiency of tb_sdram is unchanged, and camera-test uses none of the
  changed files.
* The builder registers the frame size every clock and does not latch it
  at the start of a frame, while the port and register note says the
  builders latch it there (Ports and registers, frame size). The new check
  stops a simulation that changes the size in an open frame, and no test
  does that.

## Step 7: the bridge's packer, protocol word count and parser length check

The profiles of 398a127 put 41 endpoints (seed 1, worst -1.44 ns) and 14
(seed 2, -0.36 ns) in the group from the result FIFO into the packer:

    seed 1, -1.44 ns
    0.40  result_fifo.rd_hold
    1.30  results.stall (ready)
    4.29  results.take
    4.81  record_done
    5.86  packet_full (seal)
    7.30  next_buffer
    8.78  fill_sealed_next
    9.44  results.stall DI

398a127 is older than 99569de, which loads the FIFO's `rd_valid` from a
flop. On a598323 (with 99569de) the FIFO adds no LUT to this path any
more, and out of context the synthesized core has 4 LUT levels from the
valid flop to `stall` and 5 from the FIFO's data register (its last flag
and tag). The rest of the path is the packer's own: the seal of the taken
word chose the next buffer's sealed bit for the next stall, so take, the
seal and the buffer select were all in series in front of `stall`.

Cause and fix (2d901ad, `eth_results`):

* A record's last word now stalls the next cycle in every case. It did so
  before whenever a sheet was open, which is always the case at a last
  word. In that cycle the buffer then being filled is read from `sealed`,
  so the seal no longer reaches the stall and `fill_sealed` is gone.
* The tag of a waiting first word is compared into two flops (`tag_match`,
  `tag_other`), each valid for the word still offered in the next cycle
  because that word was not taken. The hold before a record is now two
  cycles, not one, so a record takes ten clocks instead of nine.
* The claim block goes into the stall flop, so `res_ready` is
  `!rst && !stall`. It reads `sheet_open` a cycle late, which matters only
  after an end packet's last word, and that word stalls the next cycle.
* The seal reads one flag, `seal_armed` (an end record is being packed, or
  the packet holds 31 records), with the FIFO's last flag and two bits of
  the first word. `next_buffer` is a register, the buffer registers take
  the global reset ahead of the seal enable, and the record index is
  cleared by the end packet's seal instead of the next sheet's claim.

The words, packets and flags are the same. What changes is the timing: a
record holds the port one clock longer, a claim can wait one clock, and
the stall lasts one clock longer after a sys_clk reset while a sheet is
open.

Host protocol (a5ad8c8). `word_count` was cleared through its reset input
by the MEM_ISSUE handshake (the arbiter's command ready), by the last
write handshake (the write ready) and set to 1 by the register response,
so those inputs reached the flops' LSR. It is now cleared by the DECIDE
and MEM_ISSUE state flops and counts on one step term, and a memory
write's count is not stored (it was 0 there before). The opcode decodes
used from EXECUTE on are registered beside `opcode_good`, which takes the
opcode compare off the `mem_cmd` and `status` enables (the seed 1 path
of 398a127 from `head[6]` into `mem_cmd`).

Parser (5060709). `total_length - 20` is registered at byte 34 and the
UDP port compare at bytes 40 and 41, so the UDP check at byte 42 compares
two registers. This was the worst sys_clk path out of context on seeds 2
and 3 of a598323 (5.52 and 5.67 ns) and failed by 0.67 ns on seed 3 of
the fourth run.

LUT levels of the synthesized core out of context (`make eth-ooc`, seed 1
netlist), counted from the FIFO's registers to the packer's flops:

| Path | a598323 | 2d901ad, a5ad8c8, 5060709 |
|---|---|---|
| FIFO `rd_valid` flop to `stall` | 4 | 5 |
| FIFO data register to `stall` | 5 | 3 |
| FIFO data register to any packer flop | 5 | 5 |
| `head[6]` to `mem_cmd` enable | 5 | 3 |
| reset input of `word_count` | 5 (from `head[6]` and the register ready) | 4 (from the memory write ready) |

ABC does not keep the structure that the RTL gives: it placed take under
the tag flops' terms, so the valid flop is one level further from `stall`
than before, even though the RTL forms the stall from take and two small
terms only. The word count's reset still sees the write ready because
Yosys folds the enable into the reset of a flop whose clear is gated by
the domain reset.

`make eth-ooc` (167 MHz), sys_clk, on a clean export of a598323 and on
the same export with the three files of 2d901ad, a5ad8c8 and 5060709
(the eth and FIFO files of that tree equal those of cbdb1a8):

| Tree | Seed 1 | Seed 2 | Seed 3 | Worst path, seeds 1 / 2 / 3 |
|---|---|---|---|---|
| a598323 | 173.01 MHz | 181.19 MHz | 176.43 MHz | lookup `query_entry` to `full_packet`; parser to `udp_fields_ok` (5.52 ns); parser to `udp_fields_ok` (5.67 ns) |
| with the three changes | 174.83 MHz | 168.12 MHz | 175.59 MHz | FIFO word bit to `sheet_count` enable (5.72 ns, 4.43 ns routing); parser `l4_left` to `icmp_fields_ok` reset (5.95 ns); transmit offset to the protocol header byte (5.70 ns) |

Every seed passes 167 MHz, but seed 2 lost 13 MHz on a path that none of
the changes touches. Most paths of the core lie between 5.5 and 6.0 ns
with about 4.4 ns of routing, so the worst seed moves with placement.

Failed tries, in order (eth-ooc, seeds 1 / 2 / 3; "packer" is the clean
export of a598323 with `eth_results` alone, "all" with the three files):

| Try | Tree | sys_clk (MHz) | Worst path or finding |
|---|---|---|---|
| stall as `take ? taken : waiting`, `fill_sealed` kept | packer | 181.69 / 170.53 / 173.10 | valid 5 and data 6 levels to `stall`, no gain |
| tag compares registered, `fill_sealed` removed | packer | 161.45 / 158.68 / 143.51 | ready, take, seal into `fill_buffer`'s reset (the wrap to 0), 7 levels |
| `(* keep *)` on ready, take, seal condition and seal | packer | 170.56 / 159.97 / 157.31 | seeds 2 and 3 in the core's `config_quiet` into `active_port` |
| the same | all | 164.28 / 164.85 / 175.62 | the kept seal condition took four levels, 8 into `next_buffer`'s reset |
| `seal_armed`, keeps kept | all | 149.66 / 158.98 / 164.53 | kept ready mapped in two LUTs, 9 levels into `next_buffer`'s reset |
| keeps removed | all | 168.07 / 149.12 / 168.63 | seal into the buffer registers' reset, whose global clear sat inside the seal enable |
| buffer registers with the global reset first, third buffer by XOR | all | 170.65 / 159.01 / 168.66 | FIFO word bit through the seal and the claim into `fill_first`'s enable |
| the same | packer | 164.50 / 140.23 / 158.55 | ready, take, claim into `fill_first`'s enable, 7 levels |
| record index cleared by the end seal | packer | 165.84 / 158.60 / 169.69 | ready (two LUTs), take, seal into `sheet_count` and `claim_entry` enables |
| `(* keep *)` on take and on the flops' share of the stall, after the commit | all | 162.52 / 175.28 / 162.65 | valid 4 and data 2 levels to `stall`, but seeds 1 and 3 fail elsewhere (lost count into the end store, protocol state into `active_ip`) |

The level counts were taken with a script in the build folder that walks
the Yosys netlist (LUT4, PFUMX, L6MUX21 and CCU2C each count as a level);
it is not part of the flow.

Tests:

| Tree | Results |
|---|---|
| clean export of a598323 with the eth files of cbdb1a8 | eth-test 28 of 28 |
| clean export of cbdb1a8 | tiles-test 37 of 37 (49 s), the Icarus run of tb_async_fifo 5 of 5 |
| clean export of cbdb1a8 | top-level CI list 35 of 35 (three jobs, 23 min 17 s with the build; top_r7_rebuilt_end_record, top_r7_cut_end_record, top_r7_sys_reset_results and the first-cycle tests pass) |

tb_async_fifo now also runs two FIFOs with `OUTPUT_REG` set, the result
FIFO's 512 words at the engine_clk and sys_clk periods and four words with
a faster reader (Verilator 5 of 5 passed). With a copy of `async_fifo`
whose register move ignores `out_free`, the bench stops on "read 00000008,
expected 00000004" in the first new run, while the bench before this
change passes the same copy 3 of 3.

Open and unchecked:

* The whole image has not been placed and routed with these changes.
* Out of context the FIFO's valid flop is 5 levels from `stall`, one more
  than on a598323, because ABC buries take under the tag terms. Keeping
  take and the flops' share of the stall as nets gives 4 and 2 levels but
  lost 11 to 14 MHz on two seeds elsewhere, so it was not committed.
* The reset input of `word_count` still sees the memory write ready (4
  levels), because its clear is gated by the domain reset. Clearing it in
  the reset as well removes the gate and is safe, since nothing reads the
  count before DECIDE. It was written but not tested or timed, so it is
  not committed.
* The packer holds each record one clock longer. No document states the
  packer's rate, and at 50 sheets a second the result port is far from
  busy, but no test measures it.
* The registered tag compares assume that a word offered and not taken is
  still offered in the next cycle. A flush of the result FIFO without a
  bridge reset drops the word, and `rd_valid` stays low for several
  clocks of the flush handshake, so the stale compare is never used on a
  new word. No test aims a write-side reset at that cycle.
* The parser compares the UDP port two bytes earlier than before, so a
  port changed in the registers while a frame is in the parser can apply
  one or two bytes sooner. The active port changes only while the core is
  quiet.
