# Domain resets and review cases at the top level

These are the runs of the top-level tests for each domain reset alone and
for the review cases R4 (lost last line), a, c and d and the bad G1 and G2
lines of an unpaired G0 pair. Every run used a clean export of the named
commit (`git archive`) with the test files of the working tree copied over,
built in Verilator with three compile jobs, and `tests/top/run_tests.sh`
with three tests at a time and the 420 s wall limit. Vectors came from
`python3 -m model.tbvec` (scenarios short, r3, r10, edge and bad_pairs). The
machine was shared, with a load average of 16 to 20 on 15 cores.

## First run, on e7003f4

Six of ten passed. The four failures were the design's:

| Test | Result | Cause |
|---|---|---|
| top_r6_camera_a_reset | fail | The reset began 1.6 us after the RESET_CTRL write, with 3,389 bytes of the frame still to come, and lasted 0.38 us. Only line 9 was lost. The receiver relocked within the frame, and half A completed with state 0 and DAMAGED jobs, where the clock and reset note closes a bound half at its deadline with state 3. `sheet_sequencer` took no camera reset. |
| top_r6_camera_b_reset | fail | As camera A. |
| top_r7_engine_reset | fail | After the reset the board computed nothing more. `sheet_sequencer` had no engine reset input, so `run_valid` stayed set after the abort at the compute deadline, sheet 0 sent no record and sheet 1 never started (SHEET_ERRORS 0x00010001, SCHED_SHEET 0, JOBS_DONE 0). |
| top_global_reset | fail | eth_txc toggled twice while the global reset was asserted, at 289.680 us, when the oscillator had run again for three clk25 edges. |

Lines from the engine_clk reset log:

    283.642 us requesting a engine_clk reset through RESET_CTRL
    engine_clk reset from     285.300 us to     285.633 us
    1250.228 us ERROR: JOBS_DONE reads 00000000, expected 0000000e
    status: SHEET_ERRORS         11c 10001

The first global reset run stopped in the SDRAM model (`no refresh for
15628.0 ns (limit 15625.0 ns)`). The global reset runs the controller's
100 us power-up wait, so the test now suspends the model's refresh-interval
rule from the stop until the controller has initialized again, and loads the
memory again as after power-up. The device itself keeps its rows for 64 ms,
but that is not what the model checks, so the contents are not relied on.

## Fixes

- 638d5c0: a RESET_CTRL camera reset that hits a bound frame keeps the half
  open until its deadline, which closes it with state 3.
- df152ac (the `flufftail_top.sv` part went in with 3e39f52, whose commit
  swept the staged file): after an engine_clk reset the sequencer starts the
  running sheet again from its first job if its compute deadline has not
  passed and drops it otherwise, and starts no sheet while engine_clk is in
  reset. The restart keeps the held bad-line counts. The job counters now
  count in engine_clk at the result FIFO input, so an engine_clk reset
  clears them and a sys_clk reset does not, as the ports and registers note
  places them.

| Test | Before | After |
|---|---|---|
| top_r6_camera_a_reset | state 0, 4 jobs DAMAGED | state 3, jobs UNINSPECTED, pass |
| top_r6_camera_b_reset | state 0, 3 jobs DAMAGED | state 3, pass |
| top_r7_engine_reset | no record after the reset | sheet 0 restarted, one record repeated identical, pass |
| JOBS_DONE after the engine_clk reset | 15 | 14 |
| JOBS_DONE after the sys_clk reset with records lost | 12 | 14 |

The JOBS_DONE rows come from a build of 767d04f with the restart fix and the
old counters, where both tests failed on that check alone.

## Run on the fixed tree

A clean export of 767d04f with `sheet_sequencer.sv` and `flufftail_top.sv`
as committed in df152ac and 3e39f52, all top-level CI tests:

| Test | Result | Wall time | Simulated |
|---|---|---|---|
| top_r6_camera_a_reset | pass | 30 s | 825 us |
| top_r6_camera_b_reset | pass | 30 s | 825 us |
| top_r7_engine_reset | pass | 34 s | 825 us |
| top_r7_sys_reset_loads | pass | 30 s | 826 us |
| top_r7_sys_reset_results | pass | 32 s | 826 us |
| top_global_reset | fail, known miss | 51 s | 1 ms |
| top_r4_lost_last_line | pass | 36 s | 825 us |
| top_a_half_without_sof | pass | 35 s | 825 us |
| top_a_unplugged_camera | pass | 80 s | 2 ms |
| top_c_clock_loss_midline | pass | 34 s | 825 us |
| top_d_blanked_candidate | pass | 28 s | 722 us |
| top_bad_line_levels | pass | 27 s | 823 us |

The last two ran on 767d04f before the fixes, which do not touch them. The
other CI tests passed in the same run, except top_r10_region, which hit the
420 s wall (top_r9_late_ack took 401 s). The twelve tests add about 450 s of
test time, about 2.5 minutes of CI at three at a time.

Lines from the sys_clk reset with records in flight:

    338.913 us requesting a sys_clk reset through RESET_CTRL
    sys_clk reset from     340.560 us to     340.892 us
    351.500 us host: end packet of sheet 0 has LOST set
    records of sheet 0 that entered the result FIFO before the release: 2

and from the engine_clk reset after the fix:

    engine_clk reset in sheet 0 with 1 of its records in the result path, 1 records repeated

## Later changes on main

Three commits of other units changed these tests' outcome after the run
above, and one more fix followed:

- 0188947 sets the clk25 reset flop from PLL A's lock directly, so the
  global reset now asserts while the oscillator is stopped. top_global_reset
  then failed on SDRAM cke and cs_n, which hold their last levels with
  sys_clk stopped, and on eth_txc.
- 5d2a10b: the bridge's reset copy asserts asynchronously with rst_sys.
  rgmii_tx resets its clock pin asynchronously, but its reset was a plain
  sys_clk copy, so the first sys_clk edge after the PLLs restarted still
  clocked a high level into eth_txc (a pulse at 289.68 us on e7003f4). The
  test now counts rising eth_txc edges, because falling to low is how the
  pin stops when the reset asserts.
- ede981c (the builder's skid buffer) left the pixel FIFO's drain after a
  hold without an end: at 300 us the read pointer stood at 135 and counting
  against a last commit of 297, the builder never sat between lines with no
  word, and the flush never came, so the camera domain stayed in reset.
  top_r6_camera_a_reset, top_r6_camera_b_reset, top_c_clock_loss_midline
  and top_r4_midframe_relock failed on fbf6bdd, and aab9300 fixed it.

Run on a clean export of aab9300 with 5d2a10b:

| Test | Result | Wall time |
|---|---|---|
| top_r6_camera_a_reset | pass | 71 s |
| top_r6_camera_b_reset | pass | 83 s |
| top_c_clock_loss_midline | pass | 73 s |
| top_r4_midframe_relock | pass | 62 s |
| top_global_reset | fail, known miss | |
| top_short | pass | 62 s |

The wall times are twice those above because the load average had risen to
about 30. On fbf6bdd with 5d2a10b the other eight tests of this record
passed (58 to 128 s each), and in the CI list of that tree top_r10_region
and top_r9_late_ack hit the 420 s wall.

    285.910 us ERROR: not idle while the global reset is asserted: SDRAM cke SDRAM cs_n

The last run, on a clean export of 71e9350 with the vectors made again,
passed eleven of the twelve tests, with top_global_reset failing only on
SDRAM cke and cs_n as listed. Each test took 50 to 77 s of wall time and
top_a_unplugged_camera 145 s, at a load average of about 20, and the
Verilator build took 5 min 40 s.

## Planted faults

The faults went into two copies of the 767d04f tree, two faults each, and
each test named failed on its own fault:

| Fault | Test | First error |
|---|---|---|
| blanked candidates eligible in the scheduler (`t_elig`) | top_d_blanked_candidate | job 0 word 1 expected 0000ffbc, got 00000094 (the blanked position (4, 0) won) |
| a half with no frame closes with state 3 | top_a_half_without_sof | end-of-sheet word 2 expected 00000200, got 00000300 |
| FIFO write ready ignores the flush | top_r7_sys_reset_loads | host receive FIFO write, result FIFO write and tile request FIFO write: ready high in reset |
| scheduler reads the G0 map for every level | top_bad_line_levels | job 6 word 0 expected 40100006, got 40000006 |

## What the probes saw

In the sys_clk tests the first transfer after the release was taken in the
first ready edge on every SDRAM command and write-data port, because the
arbiter raises ready only with a grant, and on the result FIFO write port in
the test with records in flight. No other port had a transfer waiting in
its first ready edge, and the bench presents none of its own there, so the
clock and reset note's access in exactly that cycle is checked only on those
ports. Transfers in the three edges after a far-side reset, counted apart:
the tile return FIFO 0 write took 2 in the engine_clk test (words of an
interrupted load, dropped by their generation), and the tile request FIFO 1
write 1 and the tile return FIFO 0 read 3 in the sys_clk loads test.

## Open

- top_global_reset stays a known miss: SDRAM cke and cs_n are not idle
  while the global reset is asserted with the oscillator stopped. The fix
  belongs in the SDRAM pad registers (an asynchronous preset or clear), which
  these tests do not own.
- A PLL that loses lock while the oscillator runs is not simulated.
- The camera link input is not given a line in the first cycle after its
  reset, because the note asks for a relock in the next idle stretch.
- Lines arriving during a sys_clk reset (marked bad by the note) are not
  tested, since the sys_clk resets fall in the compute window.
- The REBUILT end-of-sheet record (the sheet's own record lost in a
  sys_clk reset) is not tested at the top level.
- The bad-line count of a half closed uninspected is not checked, because
  the scoreboard masks word 3 of that end-of-sheet record.
- The first commit of these tests went in with f3c697c, whose commit swept
  the staged test files.

# First cycle after each release, and the rebuilt end-of-sheet record

The domain reset tests above checked the first ready edge only where the
design happened to have a transfer waiting. We added tests that present one
in exactly that cycle, a test of the rebuilt end-of-sheet record and a test
of a record cut by the reset. Every run used a clean export of the named
commit with the test files of the working tree copied over, built in
Verilator with three compile jobs and run three at a time with
`tests/top/run_tests.sh`, at a load average of 8 to 13 on 15 cores. The
working tree itself held uncommitted changes of other units, on which an
early build stopped at 0.14 us on the bridge's `GLOBAL RESET COPY`
assertion, so it was not used.

## How each first cycle is hit

- Host receive path. The bench predicts the eth_rxc edge at which
  `rst_eth_rx` falls from the fall of `sys_hold` and drives the request
  early by the delay from eth_rx_ctl to the receive registers (18 ns,
  measured on the preparation's frames).
- Camera link. When the pixel FIFO's hold falls, the bench rewrites the
  camera's queue so that the two idle bytes and the sync word of the next
  line begin in the first word that the receiver takes after its release.
- Result FIFO write, and the lost end record. A first sys_clk reset before
  sheet 0 measures 1,656 ns from a request's first byte to the reset. Sheets
  0 and 1 have no frame, and sheet 1 repeats sheet 0's timing, so the reset
  can be placed in it to within 10 ns.

Lines from the logs:

    292.295 us first eth_rxc edge after the receive path's release: rx_dv 1, byte 55
    248.948 us camera A: locked at word edge 9 after the release, pattern from bit 1 of the history
    line 10 of frame 1, locked in the first cycle after the camera reset, reached the builder good
    port result FIFO write  releases 2, first ready 4 edges after the release with a transfer taken, 1 in the first ready edge
    sheet 1's rebuilt end packet 50.9 us before sheet 2's first packet

## First run, on 0616b12

All six new tests and the six domain reset tests passed (06cca2a and
982b29d). The SDRAM ports no longer showed a transfer in their first ready
edge, whereas the first runs of this record saw one on every command and
write-data port. Their sources are reset in the same edge, so the old
result came from an arbiter that raised ready only with a grant.

Each knob moves the stimulus off the first cycle, and each run failed:

| Run | First error |
|---|---|
| top_first_cycle_sys `+first_cycle_shift=-1` | a byte of the request was offered to the receive registers while they were still in reset |
| top_first_cycle_sys `+first_cycle_shift=1` | the request's first byte was not taken in the first eth_rxc edge after the release |
| top_first_cycle_global `+first_cycle_shift=-1` | a byte of the request was offered to the receive registers while they were still in reset |
| top_first_cycle_camera_a `+first_cycle_shift=-1` | camera A: no lock within 40 word clocks of the release |
| top_first_cycle_camera_a `+first_cycle_shift=1` | camera A: the lock pattern began at bit 5 after the release, not in its first word |
| top_first_cycle_results `+aim_offset_ns=-3000` | result FIFO write: no transfer in the first ready edge after any release |
| top_r7_rebuilt_end_record `+aim_offset_ns=24` | the bridge read all of sheet 1's end-of-sheet record 24.0 ns before the reset, then its records and its own end record against the expected rebuilt one |

Moving the aim into the end-of-sheet record found a fault. The result
FIFO's flush knows nothing of records. With the reset 53.3 ns after the
record's first word, the write side took one word into the flush and
refused the rest, which the scheduler kept at its result port. After the
flush those words entered the FIFO first, and the bridge sent them as a
record of their own:

    sys_clk reset 53.3 ns after sheet 1's end-of-sheet record began to enter the result FIFO, -417.8 ns after its last word
    1202.300 us scoreboard ERROR: sheet 1 job 0: record not expected: 00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000
    1275.204 us ERROR: RECORDS_SENT reads 0000000a, expected 00000009

A search record cut the same way would reach the host with its var word
as word 0, so with any job number and record type, an end-of-sheet type
included. The rest of a cut record has to be dropped at the write side,
in the scheduler's result port or by a record count beside the result FIFO
in `flufftail_top`, on the result_ready path that the engine_clk closure
work has just registered. We left that fix to the owners of those files and
keep the case as `top_r7_cut_end_record`, a known miss. The aims tried:

| `+aim_offset_ns` (first form of the rebuilt test) | Reset against sheet 1's end record | Outcome |
|---|---|---|
| 4 (its CI aim) | 8.9 ns after its last word | lost whole, rebuilt, pass |
| -20 | 8.9 ns after its last word | pass |
| -60 | 31 ns before its last word | the last two words went into the flush, lost whole, read-side error below |
| -100 | 53 ns after its first word | cut, a record of zeros sent |
| -140 | before its first word, which entered after the flush | a record of zeros sent as well |
| 24 | 53 ns after its last word | the bridge had read it all, not lost, fail |

## Second run, on 19d7e0a

19d7e0a registered the SDRAM ports and moved the records by a few cycles.
The first form of the aim, 4 ns after the last word in 40 ns steps, then
put the reset 22.2 ns after the last word, an edge before the bridge took
it, and `top_r7_rebuilt_end_record` failed (listed in 3dc619f):

    765.148 us ERROR: result FIFO read:        valid high in reset

The bridge takes `rst_bridge` at once, but the FIFO's read side took the
registered `rst_results_sys` an edge later, so the FIFO still offered the
word in the bridge's first reset cycle. Nothing was taken, since the
bridge holds ready low, but the port did not read as empty. Two changes
followed:

- de47511 sets `rst_results_sys` asynchronously with `rst_sys`, as
  `rst_bridge` is, so the FIFO's flush request drops valid in the same
  instant.
- ff9ed19 aims the reset at the middle of the window between the record's
  last write and the edge before the bridge takes that word (22 ns on this
  tree). A second request phase whose reset falls 20 ns off the first one's
  gives 20 ns steps. The press period is also made a multiple of the 13.6 us
  refresh interval, because one run with the extra measuring resets had
  sheet 1's record 35 ns away from sheet 0's, from their job table loads
  meeting the refresh at different points.

| Run on 3dc619f | Without de47511 | With de47511 |
|---|---|---|
| top_r7_rebuilt_end_record `+aim_offset_ns=15` (reset 22.2 ns after the last word) | valid high in reset, fail | pass |

## Last run, on 3dc619f with de47511 and ff9ed19

| Test | Result | Wall time |
|---|---|---|
| top_first_cycle_sys | pass | 57 s |
| top_first_cycle_global | pass | 83 s |
| top_first_cycle_camera_a | pass | 59 s |
| top_first_cycle_camera_b | pass | 53 s |
| top_first_cycle_results | pass | 78 s |
| top_r7_rebuilt_end_record | pass | 82 s |
| top_r7_cut_end_record | fail, known miss | 88 s |
| six domain reset tests | pass | 56 to 88 s |

    aim 83212.9 ns after sheet 1's trigger, 2 request phases, expected within 8.9 ns of it
    sys_clk reset 126.7 ns after sheet 1's end-of-sheet record began to enter the result FIFO, 2.2 ns after its last word (sheet 0: last word taken 30.2 ns after it entered)
    sheet 1's first record word entered the result FIFO 386.7 ns after the sys_clk reset began and 50.7 ns after it ended (aimed at 200.0 ns before)

`make top-xprop` passed on the same tree (0 errors, 88 s). The seven new
tests add about 500 s of test time to CI. They run six at a time beside
top_r10_region (765 s on the last CI run), which should hide most of it,
but no CI run has measured that.

Before and after:

| Port or case | Before | After |
|---|---|---|
| host receive path, sys_clk and global resets | no request at the release | first byte taken in the first eth_rxc edge, request answered |
| camera links, camera resets | no line at the release | lock pattern in the first word, line good at the builder |
| result FIFO write, sys_clk reset | a record waiting in one run by chance | a waiting word taken in the first ready edge, listed port |
| rebuilt end-of-sheet record | model tests only | top-level test against the model's bridge rules |
| result FIFO read in the first edge of a sys_clk reset | a word offered | reads as empty (de47511) |

## Open

- The camera links are not given a line at the release of a sys_clk reset,
  which the sys_clk tests place in the compute window, and the tile return
  FIFO's write side had no word waiting when it reopened after an
  engine_clk reset in any run. The other boundary ports cannot have a
  transfer waiting at their release (testbench note, First cycle after a
  release); that is argued, not run.
- The aimed resets rely on sheet 1 repeating sheet 0's timing to within
  10 ns. A later change that breaks this makes the rebuilt test fail with
  the reset's position printed, not pass.
- The engine operation probes of engines 4 to 7 still see no operation in
  the short scenario, as before.

# A reset inside a LOAD_SCHED delivery

`top_r7_sys_reset_loads` resets sys_clk once a load is pending, and where
that reset lands depends on the timing of the day. In the sys_clk closure
work it once landed inside a descriptor's delivery to the scheduler and
showed the tile distribution replaying the whole LOAD_SCHED request, so the
walker read replayed words as the next job's. From 41fd01d on it has landed
elsewhere and passed. We added `top_r7_cut_load_sched`, which aims its reset into such a
delivery and fails when it misses.

## How the reset is aimed

- A bench probe follows the scheduler's own ports. Its LOAD_SCHED requests
  (`load_req`, kind and words) and the words it takes (`sched_data_valid`)
  come in the same order, so each word is counted against the oldest
  request still open. The 12-word requests are the descriptors.
- The cut happens where the engine side of the tile return FIFOs starts to
  flush (`rd_flush`), which also clears the staging behind them. The word
  already in the delivery register still arrives, so the words taken are
  counted at the flush's second engine_clk edge. The test fails unless
  that count is between 1 and 11.
- Sheet 2 has sheet 0's job table buffer and frames. The measuring reset
  before sheet 0 gives the request-to-reset latency (1,656 ns) and the
  reset-to-flush delay (40.0 ns). The reset is aimed so that the flush
  falls halfway through sheet 0's first descriptor, 97.8 ns long, in
  sheet 2. The press period is a multiple of the refresh interval, as for
  the rebuilt record test.
- Four sheets run, so that sheet 3's frames cross the pixel FIFOs after
  the reset and every sys_clk port carries a transfer after its release.

## Runs

Each run used a clean export of the named commit with the test of 064ca06,
built in Verilator with three compile jobs and run by
`tests/top/run_tests.sh`, with vectors from `make tb-vectors`, at a load
average of about 13 on 15 cores. The shifted runs started the binary by
hand with the same arguments and a plusarg.

| Commit | top_r7_cut_load_sched | top_r7_sys_reset_loads |
|---|---|---|
| 549896a, before the replay fix | fail, 103 s | pass, 56 s |
| 816e2a5, the replay resumes after the words taken | pass, 126 s | pass, 53 s |
| 09ec1e9, with the test of ffed483 | pass, 103 s | pass, 59 s |

On 549896a the flush came with 10 of the 12 words taken. Reading
`tile_dist` of that commit, the replay sends all 12 words again, so the
walker takes the first two as the rest of the descriptor and the others as
the next job's words:

    sys_clk reset 35.6 ns and tile return flush 71.1 ns after sheet 2's first descriptor began to reach the scheduler (sheet 0: 97.8 ns from its first word to its last)
    tile return flush with 10 of the 12 words of sheet 2's descriptor 0 taken by the scheduler
    1277.500 us scoreboard ERROR: sheet 2 job 3051: record not expected: 00050beb 00000000 ...
    1277.500 us scoreboard ERROR: sheet 2 job 0 word 0: expected 00000000, got 40050000
    1767.020 us scoreboard ERROR: sheet 2 job 1: record missing, expected: 00000001 ffef0006 ...

Job 0 ended BAD_JOB, jobs 1 to 3 never ended, and records of jobs 264 and
3051 arrived. 816e2a5 counts the words of the front LOAD_SCHED request
that were taken and drops that many of the replay's first words, and on it
every record of the four sheets matched the model.

The aim missed by 27 ns. The reset was aimed 8.9 ns after the first word
and fell 35.6 ns after it. The 40 ns request steps put it 8.9 ns late, and
sheet 2's descriptor began 17.8 ns earlier after its trigger than sheet
0's (printed since ffed483). The flush still fell three words before the
end, on all three commits.
A later timing change that moves it out of the delivery makes the test
fail with the position printed.

## The aim check seen to fail

| Run | Flush against the descriptor | Outcome |
|---|---|---|
| 549896a `+aim_offset_ns=-120` | before its first word, none taken | aim error, no scoreboard error (the replay of a request with no word taken is harmless) |
| 816e2a5 `+aim_offset_ns=-80` | 8.9 ns before its first word, the word in the delivery register taken | pass, 1 of 12 taken |
| 816e2a5 `+aim_offset_ns=40` | 115.6 ns after its first word, after its last | aim error: no descriptor was on its way |
| 816e2a5, default aim | 71.1 ns after its first word | pass, 10 of 12 taken |

## Open

- Only the first descriptor of a sheet is aimed at, and only one cut
  position runs in CI. The positions 1 to 11 are run in `tiles-test`
  against `tile_dist` alone.
- The job count and job record requests (1 and 8 words) are not aimed at
  at the top level.
- The test adds about 105 to 130 s to CI at this load. It runs among the
  reset tests, beside top_r10_region, but no full CI run has measured the
  total.

## Cut records and cut LOAD_SCHED loads, on e23836e

`top_r7_cut_end_record` put the sys_clk reset 53 to 67 ns into the writes
of sheet 1's end-of-sheet record. The result FIFO's write side refused the
record's last words during the flush, the scheduler held them at its port,
and they entered the FIFO after it. The bridge then sent them as a record of
their own (sheet 1, job 0, all zero, RECORDS_SENT 10). The write side now
keeps a flag for a record with words already taken and, one cycle after the
flush begins, marks that record cut. Its remaining words are taken from the
scheduler at the FIFO's pace after the flush and not written, so the record
is lost whole and the bridge rebuilds the end-of-sheet record as for a lost
one. A first try dropped the words inside the scheduler (e82e9b6). That
took them off the port during the flush, so the write side never saw the
record's end, and e23836e moved the drop to the write side.

The replay after a sys_clk reset sent a cut LOAD_SCHED request again from
its first word, and the scheduler's walker, which takes LOAD_SCHED words in
order, read the repeated words as the next job's (jobs 0, 2 and 4 of sheet
0 BAD_JOB, jobs 3 and 5 never ended, in the SDRAM closure record). Since
816e2a5 each channel of `tile_dist` counts the words of its front LOAD_SCHED
request that were taken, and the replay drops that many of its first words.
`top_r7_sys_reset_loads` does not aim its reset into such a delivery, so
the fault is shown by `tiles-test`. Its new check places eleven sys_clk
resets 1 to 11 returned words into a 12-word LOAD_SCHED load. Seven of them
fell between two delivered words, and the old `tile_dist` stops at the
first repeated word:

    %Error: tb_tile_dist.sv:127: Assertion failed in tb_tile_dist.fail: scheduler word c9d22e70, expected 2b85b003

The whole CI list ran on a clean export of e23836e (`make top-test
TOP_TB_JOBS=3`): 34 of 34 pass, with no known miss left in
`tests/top/known_misses.txt`.

| Test | Before (3dc619f with de47511) | e23836e |
|---|---|---|
| top_r7_cut_end_record | fail, known miss | pass, 81 s |
| top_r7_rebuilt_end_record | pass, 82 s | pass, 86 s |
| top_r7_sys_reset_loads | pass | pass, 54 s |
| top_r7_sys_reset_results | pass | pass, 47 s |
| top_first_cycle_results | pass, 78 s | pass, 92 s |
| top_global_reset | pass | pass, 81 s |
| top_short | pass | pass, 52 s |
| top_r10_region | pass | pass, 789 s |

    aim 83118.8 ns after sheet 1's trigger, 1 request phases, expected within 25.2 ns of it
    sys_clk reset 66.7 ns after sheet 1's end-of-sheet record began to enter the result FIFO, -404.4 ns after its last word (sheet 0: last word taken 38.2 ns after it entered)

The last word of the cut record passed the write side 404 ns after the
reset began, after the flush, and was not written. On the same export
`make lint` passed, `tiles-test` 35 of 35, `sched-test` 12 of 12,
`engine-test` 24 of 24, and `make top-xprop` passed (70 s). No top-level
test aims a reset into a LOAD_SCHED delivery yet.

# In-reset checks on every port, and the last two first cycles

The port probes used to check their in-reset rule only in the domain
reset tests, from the end of the preparation on. They now check it in
every test of the bench from time zero, so the power-up reset of each test
exercises every port, and each test ends with a `probe` line per port
giving the edges sampled, the edges in reset and the violations. A test
fails if a port was never sampled in reset. Two probes were added, the
bridge's register request (sys_clk) and the register bus (ctrl_clk), which
carries every MDIO and flash access. Two tests were added for the first
cycles that were not arranged yet:

- `top_first_cycle_sys_camera` requests a sys_clk reset a third into sheet
  0's frame and arranges both links as the camera tests do, so that each
  receiver takes a line's lock pattern in its first word after the
  release.
- `top_first_cycle_tile_return` resets engine_clk with a load pending and
  forces the fetch's `ret_valid` in the first edge that each tile return
  FIFO's write side shows ready, both write ports being listed. Reading
  `tile_fetch`, no fetched word can wait there: a flush sets the discard
  bit of every burst in flight and no burst is issued until both crossings
  of the channel have flushed. The forced edge makes the FIFO take the
  fetch's output word, whose tag is a load from before the reset.

Each run used the tree of bc3960c, built in Verilator with four
compile jobs (5 min 42 s) and run by hand or by `tests/top/run_tests.sh`
four at a time, at a load average of 30 to 40 on 15 cores.

## First run and fixes

The first build failed every test at 0.006 us:

    0.006 us ERROR: host receive FIFO write:        ready high in reset

The FIFO's flush request is set asynchronously by a reset that is high
from time zero. Verilator sees no rising edge of it, so the flop takes its
value only at its first clock edge. The probes now skip each port's first
edge, which is left unchecked (the four-state run covers power-up).

In that build the camera test ran the camera B arrangement twice and
camera A never (`fork` with an `automatic` copy of the loop index inside a
`for` with an `if`), and now forks the two halves by name. The tile return
test first forced the whole word as well as valid. Channel 1's word was
read back first on the engine side, channel 0's never, with every record
still matching. We did not find out why, and now force valid alone and
check the word the write port held in that edge.

## Results on bc3960c

| Test | Result | Wall time |
|---|---|---|
| top_first_cycle_sys_camera | pass | 82 s |
| top_first_cycle_tile_return | pass | 85 s |
| top_short | pass | 80 s |
| top_global_reset | pass | 111 s |

    252.362 us camera B: locked at word edge 9 after the release, pattern from bit 1 of the history
    252.368 us camera A: locked at word edge 9 after the release, pattern from bit 1 of the history
    lines of sheet 0's frame that never reached builder A: 11 12
    311.300 us tile return FIFO 0: the fetch's word (kind 0, generation 10, engine 0) taken in the first write edge by a forced valid
    tile return FIFO 0: 1 words forced and 0 fetched in the first write edge, 1 read back first, 1 stale words dropped after the release
    port tile return FIFO 0 write     releases 1, first ready 4 edges after the release with a transfer taken, 1 in the first ready edge

A sys_clk reset in a frame clears each builder's bind of the frame
(`bound` in `flufftail_top`), so neither half of sheet 0 completes and both
close at the half deadline with state 3, their jobs UNINSPECTED. Only lines
11 and 12 were lost at the builders. The test expects what the design
does, because the sys_clk reset takes both camera domains through the
pixel FIFO handshake and the camera row of the clock and reset note closes
a bound half with state 3. The sys_clk row of the same table says only
that lines arriving during the reset are missing and marked bad, which
reads as if the sheet went on. The two rows should be brought together.

Edges in reset per port (probe lines, whole run):

| Port | top_short (power-up only) | top_first_cycle_sys_camera | top_global_reset |
|---|---|---|---|
| camera A pixel FIFO write | 10,262 | 10,296 | 20,919 |
| SDRAM 0 port 0 command | 320 | 362 | 640 |
| result FIFO write | 288 | 323 | 576 |
| tile return FIFO 0 write | 320 | 362 | 640 |
| host receive FIFO write | 337 | 380 | 1,154 |
| engine 0 operations | 288 | 288 | 576 |
| register request | 319 | 361 | 639 |
| register bus | 126 | 126 | 253 |

## Planted faults

`+plant_port=N` makes probe N see valid and ready on every edge in reset.
Each of the 51 ports was planted in turn in `top_short` with
`+timeout_us=60`, and each run failed on its own port's error and no other:

| Planted port | Check that fired | First error |
|---|---|---|
| 0, 1 (camera pixel FIFO write) | transfer accepted in reset | 0.012 us |
| 2, 3 (pixel FIFO read) | valid high in reset | 0.148 us |
| 4 to 23 (SDRAM commands and write data) | ready high in reset | 0.148 us |
| 24, 25 (SDRAM read data) | valid high in reset | 0.148 us |
| 26, 28, 29 (result and tile request FIFO write) | ready high in reset | 0.149 us |
| 27, 30, 31, 34, 35, 37 (FIFO read sides) | valid high in reset | 0.148 or 0.149 us |
| 32, 33 (tile return FIFO write) | transfer accepted in reset | 0.148 us |
| 36 (host receive FIFO write) | ready high in reset | 0.014 us |
| 38, 40 to 47 (load requests, engine operations) | ready high in reset | 0.149 us |
| 39, 48 (engine tile loads, scheduler start) | valid high in reset | 0.149 us |
| 49 (register request) | ready high in reset | 0.148 us |
| 50 (register bus) | valid high in reset | 0.160 us |

The plant sits at the probe's sampled handshake, not in the RTL. It shows
that every check can fire and meets its reset, not that each probe taps the
right net. For that, four faults went into a copy of the 4f60e58 tree, each
switched on by its own plusarg, and `top_short` ran once per fault with
`+timeout_us=60`. Every run failed at power-up on the ports behind the
faulty line and on no other:

| Fault in the copy | Ports whose check fired | First error |
|---|---|---|
| `sdram_arbiter`: cmd_ready set instead of cleared in reset | SDRAM commands, ports 0 to 4 of both channels | 0.148 us |
| `warp_engine`: op_ready held high | operations of engines 0 to 7 | 0.149 us |
| `async_fifo`: wr_ready ignores the flush | host receive, result and both tile request FIFO writes | 0.014 us |
| `reg_cdc`: req_ready ignores the sys_clk reset | register request | 0.148 us |

The tile return FIFO writes did not fire on the FIFO fault, because the
fetch holds its valid low during a flush and their rule is no transfer.
No RTL fault was planted for the SDRAM write and read data, the pixel
FIFOs, the FIFO read sides, the load and tile-word ports, the scheduler
start or the register bus.

## Whole CI list

`make top-test TOP_TB_JOBS=4` on bc3960c ran the 37 tests of TOP_CI_TESTS
four at a time in 22 min 51 s: 37 passed, none failed, no known miss. No
probe reported a violation, and the fewest edges in reset per port came
from `top_r10_region` (power-up only), the most from `top_r11_boot_golden`
(three power-ups):

| Port | Fewest edges in reset | Most |
|---|---|---|
| camera pixel FIFO write | 10,261 | 34,775 |
| SDRAM commands, write and read data | 320 | 960 |
| result, tile request and tile return FIFOs | 288 to 320 | 864 to 962 |
| host receive FIFO write | 337 | 5,971 |
| load requests, engine operations, scheduler start | 288 | 864 |
| register request | 319 | 959 |
| register bus | 126 | 380 |

`top_r10_region` took 1,200 s against the 1,500 s wall limit and
`top_r9_late_ack` 1,049 s, at a load average of 30 to 40. The two new tests
took 95 s and 107 s.

The last commit of this work drops a flag of the probes that was never
cleared. That tree was built again and `top_first_cycle_sys_camera`,
`top_first_cycle_tile_return` and `top_short` were run on it (all three
pass, 44 to 46 s each), not the whole list.

## Open

- The first cycle of the tile return FIFO's write side is reached only by
  forcing the fetch's valid, since the design never has a word waiting
  there.
- The sys_clk row of the clock and reset note and the design differ on a
  reset in a frame (above).
- Each port's first edge at power-up is not checked.
- MDIO and flash have no probe of their own. They are reached only through
  the register bus, which has one.
- In every probe most edges in reset come from power-up, when no source
  has a transfer waiting, so the checks mostly see ready or valid held
  low rather than a refused transfer.
- `top_r10_region` ran within 300 s of the wall limit at this load.
- `make top-lint` stopped on one warning, in a file these tests do not
  touch (`top_scoreboard.sv` line 157, VARHIDDEN on `sheets`). It was
  fixed in e04093a, and `make top-lint` is now part of `make test`.

# Planted faults for the last first-cycle tests and top_regs_fields

`top_first_cycle_sys_camera` and `top_first_cycle_tile_return` had passed
but had not yet been seen to fail, and `top_regs_fields` had not been run
on a fault since its last change (938bb85). We planted one fault in the
logic behind each test. The faults went into an export of f7bffcd, outside
the repository. Its RTL and bench are the same as those of ecad262. Each
fault was switched on by its own plusarg, so all of them shared one
Verilator build (two compile jobs, 8 min 7 s). The tests ran two at a time
on a copy of the vectors of the ecad262 run, at a load average of about 24
on 15 cores. Line numbers are those of f7bffcd.

| Plusarg | Fault in the copy | Test | Result, wall time |
|---|---|---|---|
| `plant_cam_first_word` | `cam_link_rx.sv` line 319: the lane history skips its shift in the first word clock edge after `link_rst` falls | top_first_cycle_sys_camera | fail, 69 s |
| `plant_return_first_drop` | `tile_dist.sv` line 101: the return FIFO's `wr_valid` is gated off in the first edge with `wr_ready` high after a flush, while the fetch still sees the word taken | top_first_cycle_tile_return | fail, 70 s |
| `plant_status_swap` | `flufftail_top.sv` line 744: STATUS bits 4 and 5 swapped back to the order before d54e31b | top_regs_fields | fail, 51 s |
| `plant_cam_late_release` | `cam_link.sv` line 62: a third flop on the link reset, so the receiver and the pixel FIFO write side open one word clock late | top_first_cycle_sys_camera | fail, 66 s |
| `plant_return_late_open` | `async_fifo.sv` line 82, return FIFOs only: `wr_ready` stays low one edge after `wr_flush` falls | top_first_cycle_tile_return | pass, 65 s |

First errors of the failing runs:

    252.672 us ERROR: camera B: no lock within 40 word clocks of the release
    809.052 us ERROR: camera A: no line locked from the first word clock cycle after the sys_clk reset
    lines of sheet 0's frame that never reached builder A: 11 12 13

    ERROR: tile return FIFO 0: 1 words taken in the first write edge, 0 read as the first word
    ERROR: tile return FIFO 0: the word taken in the first write edge was not dropped as stale

    123.388 us ERROR: STATUS during an engine_clk reset: register 0008 reads 000000d3, expected 00000020 under mask 0000003c
    130.268 us ERROR: the engine_clk reset did not show in STATUS bit 5 alone
    151.964 us ERROR: the sys_clk reset did not show in STATUS bit 4 alone

    252.282 us ERROR: camera B: link reset released at 252282.170 ns, expected at 252272.171 ns

Without the first-word fault, both receivers lock at word edge 9 and only
lines 11 and 12 are lost. With it, neither locks within 40 word clocks, and
line 13, whose lock pattern was placed in the first word, is lost too.
Both tile return FIFOs failed on the dropped word. The probes still
counted a transfer in the first ready edge, because they sample the
handshake at the FIFO's ports.

The same three tests then passed on the unplanted tree. They ran on a
Verilator build of ecad262 with the vectors above:

| Test | Result | Wall time |
|---|---|---|
| top_first_cycle_sys_camera | pass, both links locked at word edge 9 | 59 s |
| top_first_cycle_tile_return | pass, 1 word forced, read back first and dropped as stale per FIFO | 62 s |
| top_regs_fields | pass | 42 s |

The planted copy with every plusarg left off passed the same three tests
(49 to 72 s), so the switches alone change nothing that these tests see.

## Open

- `top_first_cycle_tile_return` does not catch a return FIFO write side
  that opens late. The bench forces `ret_valid` in whichever edge first
  shows ready, and `check_ports` prints the first ready edge (4 edges after
  the release on the clean tree, 5 with the fault) but does not bound it.
  The design never has a fetched word waiting at that edge, so a bound
  would have to come from the clock and reset note.
- In both camera runs the 40 word clock limit on the lock fired first.
  The check that the pattern began in the first word after the release
  (bits 0 to 3) was not reached by either fault.
- Only bits 4 and 5 of STATUS were planted. The other fields of
  `top_regs_fields` have not been seen to fail since 938bb85.

# Cost of the port probes, and of the bench's waits

The README gave the full-length runs three times the CPU per simulated
millisecond of 94d40e6 (top_r10_field_limit 10,456 s against 3,436 s) and
put it down to the port probes, which sample every boundary port on every
edge of its clock. We measured the probes apart and found that they were a
small part of it. Most of the time went into Verilator's handling of the
bench's `wait` statements.

Every figure below is CPU time from `/usr/bin/time` (user and system) of
one run of the Verilator binary, built with `TOP_TB_JOBS=3` and the
flags of `tests/top/top.mk`, at a load average of 8 to 12 on 15 cores.
Each binary ran its own tree's vectors of `python3 -m model.tbvec`. The
field-limit prefix is `+test=top_r10_field_limit +timeout_us=2500`, which
runs the region's first 2.5 ms of engine work, fails on the watchdog and
ends at 3 ms after its status dump, the same way in every build.

| Build | top_short (806 us) | field-limit prefix (3 ms) |
|---|---|---|
| 94d40e6 | not run | 24.9 s |
| 4081f2c | 35.2 s (43.7 s/ms) | 113.9 s |
| 4081f2c, probe processes removed | 35.6 s, FAIL at 866 us (41.1 s/ms) | 109.3 s |
| 4081f2c, host ticket wait shared | | 56.7 s |
| this change | 14.5 s, PASS (18.0 s/ms) | 49.7 s |

The build without probes was a copy of 4081f2c with the 51 `port_sample`
processes deleted. Its `top_short` fails on the report that no port was
probed in reset and spends 60 us more on the status dump, so it is
compared per simulated millisecond. The probes cost about 4% on the
field-limit prefix (4.6 s of 113.9 s) and 6% on `top_short`.

## Where the time went

`perf record` on the 4081f2c binary over the first 1.2 ms of the same
test gave 58% of the samples to Verilator's trigger scheduling
(`VlTriggerScheduler::resume` 12.0%, `moveToResumeQueue` 10.9%,
`_timing_resume` 7.7%, the coroutine vector's `clear` 7.5%, the three
`_eval_triggers` functions 20.4%) and about 8% to map lookups on
`std::map<unsigned int, double>`. The bench's own processes, probes
included, took 7.5%, and the RTL's evaluation a few per cent. The 94d40e6
binary spends 12.4% in `_eval_triggers` and 21% in the same four
scheduler functions.

Every `wait (expression)` becomes a trigger that Verilator evaluates in
every time step, whether a process waits on it or not, and a task is
inlined at each of its callers with its own copy of the trigger. The host
agent's `transact` waited on `requests_done == ticket`, with the caller's
own ticket, so each of the 283 calls to the host in the bench made a
trigger of its own. The 4081f2c bench has 350 trigger schedulers, 284 of
them from `host_agent.sv`. 94d40e6 had 25 such calls. The rest of the
map lookups come from waits on the bench's time tables
(`sheet_first_word.exists(0) && trigger_time.exists(1)` and the like),
evaluated in every time step of every test.

## Changes

- `host_agent.sv`: `transact` loops on `@(requests_done)` until its
  ticket is done, so all callers share one trigger. The change in that
  file is this one line and its comment.
- `tests_resets.svh`: the four waits on the time tables of the aimed
  resets poll at sys_clk edges. Their aims use only the recorded times,
  and the polling can make them start at most 8 ns later, against the
  1 us that the aim keeps in hand.
- `tests_resets.svh`: `port_sample` counts a quiet edge and returns. An
  edge is quiet when neither side of the port is in reset and the port
  holds no reset, waits for no first ready edge and has no release since
  the preparation (its far-side delay line is empty). Every other edge
  goes through the same rules as before, now `port_check`, so no check is
  dropped. Long runs see only power-up resets, so after power-up all their
  edges are quiet.

The field-limit prefix still takes twice the CPU of 94d40e6. A profile of
the host-fixed build (56.7 s) still gave 12.5% to `_eval_triggers`, about
20% to the map lookups and 15% to the four scheduler functions, which
points at the waits
that remain: `last_line.exists()` in `tb_top.sv` and `tests_rates.svh`,
the camera model's waits on its queue and the bytes-left waits of the
reset tests. Only the time-table waits of this file were changed. Scaled
from the prefix alone, the release run's 10,456 s for
`top_r10_field_limit` would come down to about 4,600 s (10,456 x 49.7 /
113.9), against 3,436 s on 94d40e6. No full field-limit run was made here,
and the release figures were wall times on a loaded machine.

## Checks on the changed bench

The bench of this change was built once (`make build/top-tb/obj/tb_top
TOP_TB_JOBS=3`, vectors of `make tb-vectors`) and used for every run
below.

`+plant_port=N` in `top_short` with `+timeout_us=60`, for each of the 51
ports, three runs at a time: every run failed, each on its own port's
error and on no other port's, with the same first errors as the table in
*Planted faults* above (0.012 us for the camera writes, 0.014 us for the
host receive write, 0.148 or 0.149 us for the rest and 0.160 us for the
register bus). The plant acts only in reset, where `port_sample` always
calls `port_check`, so this shows the rules still reached, not the quiet
path itself.

The CI list of this file's group (`TOP_CI_RESETS`, 16 tests) ran with
`tests/top/run_tests.sh`, three at a time and a 1,500 s wall limit:

    known misses failed: 0, unlisted failures: 0
    16 passed, 0 failed
    real	1m46.153s

| Test | Wall time |
|---|---|
| top_r7_cut_load_sched | 36 s |
| top_first_cycle_results, top_r7_cut_end_record, top_r7_rebuilt_end_record | 26 s |
| top_first_cycle_global, top_global_reset | 25 s |
| top_r7_sys_reset_loads | 18 s |
| top_r7_sys_reset_results | 17 s |
| the eight other tests | 14 to 16 s |

The other 23 tests of the CI list then ran the same way (11 min 23 s): 19
passed and the four boot tests failed. The same four fail with the same
first errors on the 4081f2c binary, whose VERSION value these tests do not
expect yet, so the failures are not this change's:

| Test | First error (both builds) | This change | 4081f2c |
|---|---|---|---|
| top_r11_boot_golden | 112.356 us, register 0808 reads 00100001, expected 00100000 | 11 s | 32 s |
| top_flash_update_host | 1794.716 us, register 0808 reads 00100007, expected 00100006 | 28 s | 85 s |
| top_b_trial_mark_boots | 15108.596 us, 0 pulls of reconfig_n, expected 1 | 546 s | 1,359 s |
| top_r12_failed_upgrade | 15108.596 us, 0 pulls of reconfig_n, expected 1 | 536 s | 1,368 s |

The longest passing test was top_r9_late_ack at 104 s (358 s in the
README's CI figure of 02e4fb7, on a less loaded machine).

`make top-lint` stops on three UNUSEDSIGNAL warnings, for the unused
`name` argument of the empty choose functions in `tests_curved.svh`,
`tests_guards.svh` and `tests_host.svh`. A clean export of 4081f2c stops on
the same three, and this change adds none.

## Open

- The rest of the gap to 94d40e6 (49.7 s against 24.9 s on the prefix)
  was not traced further. The waits named above are in files of other
  groups and of the camera model.
- The quiet path's own saving was not measured apart from that of the
  time-table waits. Both went in between the 56.7 s and the 49.7 s builds.
- The full-length runs were not run on this bench, and the four boot
  tests fail on 4081f2c as above.
