# Top-level testbench, first runs on the integrated image

These are the first runs of `tests/top` against the whole image, in two
rounds. The RTL was the working tree of the time, and the vectors came from
`make tb-vectors`. In the first round no test passed. Between the rounds the
pyramid builder was fixed (80f6886, its second sheet stalled because the two
builders each held one channel waiting for the other), and two faults of the
testbench were fixed (09cff08). The failures left are the design's and stay in
the CI list as known misses.

## Build time

The first build of `tb_top` took 21 min 52 s, almost all of it in one C++
file of 14 MB. Verilator had inlined the host agent's request code (RGMII
framing, retries) and the test tasks at every call site of the test
`initial` block, which made one coroutine of 151,000 lines. We moved every
host request into a single sending process of `host_agent.sv`, with callers
only queueing their request, and ran every test through one common flow.

| Build | Largest C++ file | Build time |
|---|---|---|
| tests inlined at every call, C++ at -Os | 14.2 MB | 21 min 52 s |
| one request process, one test flow, C++ at -O1 | 0.96 MB | 36 to 45 s |

Command, three compile jobs:

    make build/top-tb/obj/tb_top TOP_TB_BUILD=build/top-tb/b2

The simulator runs at 55 to 85 us of simulated time per second on one core,
so a short two-sheet test takes 20 to 25 s.

## First round

Command: `tests/top/run_tests.sh build/top-tb/b2/obj/tb_top build/top-tb/logs build/model/tb 2 420 TEST...`

| Test | Result | First failure |
|---|---|---|
| top_short | fail | sheet 0 bit-exact (8 records, end-of-sheet 71.8 us after the last line against 449.9 us), sheet 1 has no record: both halves closed state 3 with all 64 lines good, the scheduler stays busy on sheet 1 (SCHED_STATUS 1, JOBS_DONE 7), SHEET_ERRORS 0x00010001 |
| top_r3_sync_crc | fail | as top_short: sheet 0 matches the model including the four DAMAGED jobs and two bad lines, sheet 1 has no record |
| top_r4_gap_clock_loss | fail | no record of sheet 0. Camera A: 49 good lines, 1 sync loss, 15 lines dropped. LAST_SHEET 0x00020202 |
| top_r4_midframe_relock | fail | no record of either sheet. Camera B dropped 17 lines, LAST_SHEET 0x00020202, scheduler busy on sheet 0 |
| top_r5_zero_offset | fail | no record of sheet 0. Both cameras 1 sync loss and 31 lines dropped |
| top_r8_lost_reset_response | fail | RESET_COUNT went from 0 to 2 for one reset request (RTL before 4413247). The first response carried epoch 1 where the global reset should leave 0. After the reset sheet 0 ended with every job UNINSPECTED (both halves state 2, one line dropped per camera) |
| top_r9_late_ack | fail | RESULT_RESEND of sheet 0 packet 0 got no response in 5 attempts, nor did the RESULT_ACK after it, and the end packet kept repeating |
| top_e_host_restart | fail | no record of sheet 0: 32 good lines per camera, both halves closed state 3, scheduler busy on sheet 0 with no job done |
| top_r10_region | fail | no record by the gate deadline (31 ms). A later run was killed by its 600 s wall limit before a verdict, with no output kept, which is why the runner now runs the simulator line-buffered |

Lines from the `top_short` log:

    sheet 0: from the last line, first record 71.8 us, last job record 71.8 us, end-of-sheet 71.8 us (compute 349.9 us, gate 449.9 us)
    1231.092 us scoreboard ERROR: sheet 1 job 0: record missing, expected: 00000000 000d000e 0016d848 00000000 00159faf 00000000 01010000 00000006
    status: LAST_SHEET           118 20303
    status: SHEET_ERRORS         11c 10001
    status: SCHED_STATUS         400 00000001

## What the first round pointed at

A debug build with a monitor bound into `tb_top` (kept in `build/top-tb/debug`,
not committed) printed the builder's frame events and the sequencer's pulses.
In `top_short` sheet 0 both halves report `last_line` and the sheet computes.
In sheet 1 both frames begin and bind, every line is good, but `last_line`
never comes, so both halves are released at the half deadline:

    680.740 us dbg half 0 accept rises
    684.500 us dbg half 0 frame_begin accept 1
    684.580 us dbg bound_ctrl 11
    760.340 us dbg half 0 release
    760.380 us dbg sched_start sheet 1
   1110.340 us dbg sched_abort

`top_e_host_restart` (sheet 0) and `top_r4_gap_clock_loss` (sheet 0) show the
same missing `last_line`. In the gap test the half left open is then charged
with camera B's clock loss between the frames.

- The pyramid builder does not report the last line of a complete frame in
  most runs. Only the first sheet of the runs with drifting camera clocks got
  it. This is the first failure of every test.
- A sheet whose halves are closed uninspected never ends in the scheduler.
  It stays busy until the compute deadline, no UNINSPECTED record is sent,
  and after the abort no end-of-sheet record is sent either (RECORDS_SENT
  stays at the count of earlier sheets), so the host gets no verdict for the
  sheet. Raising the short half deadline from the frame time plus 10 us to
  1.25 times the frame time plus 20 us (79.6 us) changed nothing.
- After the abort at the compute deadline no end-of-sheet record is sent
  (RECORDS_SENT stays at the count of earlier sheets), so the host gets no
  verdict for the sheet at all.
- Lines are dropped as belonging to no open half after a sync loss, at
  several camera rates, including exactly 200 MHz.
- RESULT_RESEND and the request after it go unanswered.
- The first responses after the global reset carry epoch 1.

## Second round

Command: `make top-test`, all nine CI tests, three at a time. It took 296 s
with the build already made, printed `7 passed, 2 failed` and exited with
status 2.

| Test | First round | Second round | First failure left |
|---|---|---|---|
| top_short | fail | pass (20 s) | |
| top_r3_sync_crc | fail | pass (18 s) | |
| top_r10_region | fail | pass (292 s) | |
| top_r5_zero_offset | fail | pass (14 s) | |
| top_e_host_restart | fail | pass (9 s) | |
| top_r4_gap_clock_loss | fail | pass (17 s) | |
| top_r9_late_ack | fail | pass (254 s) | |
| top_r4_midframe_relock | fail | fail | sheet 0 gets no record. Half A closes on its clock loss, camera B drops 17 lines after one sync loss, the scheduler stays busy on sheet 0 (JOBS_DONE 0, RECORDS_SENT 0) until the abort, and no end-of-sheet record follows |
| top_r8_lost_reset_response | fail | fail | the retry gets the stored response with the next epoch and RESET_COUNT shows exactly one sys_clk reset, but the next sheet ends with every job UNINSPECTED (both halves state 2, one line dropped per camera) |

An earlier run of all nine, with the testbench before 09cff08, took 353 s
including the build and printed `5 passed, 4 failed`. The gap and late-acknowledgement tests then
failed on the testbench's own faults:

- `top_r4_gap_clock_loss` stopped camera B as soon as the last byte of the
  frame had left the model, before the board had committed and built that
  line, so the loss fell inside the frame. The stop now waits 20 us.
- `top_r9_late_ack` took the time of a record when it came back from the
  ring, after its first copy had been dropped on purpose, and reported it
  late. Times are now those of the first copy of each packet on the host's
  pins.

The two tests were run again with `make top-test TOP_CI_TESTS="top_r4_gap_clock_loss top_r9_late_ack top_short"`
(4 min 43 s, `3 passed, 0 failed`).

Times from the last line, second round:

    top_short sheet 0: first record 70.0 us, end-of-sheet 70.0 us (compute 349.9 us, gate 449.9 us)
    top_short sheet 1: first record 69.1 us, end-of-sheet 69.1 us
    top_r10_region sheet 0: first record 12259.0 us, end-of-sheet 12259.0 us (compute 24551.9 us, gate 30689.9 us)

Other findings of the second round:

- The responses before any requested reset carry epoch 1, where the host
  protocol note has the global reset leave epoch 0. No test checks this yet.
- A sheet with an uninspected half still never ends in the scheduler, and
  after the abort no end-of-sheet record is sent.

## Not run or not checked

- `top-xprop`: Icarus 13 stops on `flufftail_top.sv` ("Array slices are not
  yet supported for continuous assignment", ports of `sdram_channel`), so the
  four-state check has not run.
- `top-coverage` was run on six of the CI tests, all failing, without
  `top_r10_region` and the two clock-loss tests of camera B and of the exact
  rate (`make top-coverage TOP_TB_JOBS=2 TOP_CI_TESTS="top_short
  top_r3_sync_crc top_r4_midframe_relock top_r8_lost_reset_response
  top_r9_late_ack top_e_host_restart"`, 6 min 36 s). It gave 89.8% of the RTL
  lines (3,766 of 4,193, simulation models left out), against the 90% needed
  at a release. The flash updater is the least covered (flash_unit 37.7%),
  because no test drives it.
- The first round ran the build recipe and runner by hand. `make top-test`
  itself was first run with one test (`TOP_CI_TESTS=top_short
  TOP_TB_JOBS=1`, 2 min 8 s, `0 passed, 1 failed`, exit status 2) and then
  with all nine in the second round.
- `top_r10_region` needs about 12.2 ms of simulated time for its 1.38 M
  evaluations, 281 to 292 s on one core. If the image sends no record, the test
  waits for the gate deadline (30.7 ms), which takes longer than the 420 s
  wall limit of `run_tests.sh` and is then counted as a failure without a
  verdict line.
- `top-xprop` still stops in Icarus elaboration on the present
  `flufftail_top.sv` (declaration after use of `clock_loss_count`, besides
  the array slices).
- Engine stalls: the image has no stall input, so `top_short` loads the SDRAM
  with host reads during the compute window instead. No engine stall count is
  observed.

## After the pixel FIFO fix

`top_r4_midframe_relock` failed because a clock loss froze the pixel FIFO
while the pointer crossing to sys_clk was still stepping through the tail of
the last committed line. The reader stopped in mid-line with its G0 burst
open, which wedged channel A for the rest of the run: camera B's mirror writes
and every tile read on that channel waited, so camera B dropped lines and the
scheduler never ended a job. The frozen read side now keeps following the
write pointer until the line is whole, and never flushes in the cycle in
which the reader takes a header.

    make top-test TOP_CI_TESTS="top_r4_midframe_relock top_r8_lost_reset_response top_short"

| Test | Result |
|---|---|
| top_r4_midframe_relock | pass (20 s) |
| top_short | pass (20 s) |
| top_r8_lost_reset_response | fail, known miss (sheet 0 job 0: status 3, UNINSPECTED, where the model has 0) |

`make camera-test` still gives 17 passed, 0 failed with the change.

`top_r8_lost_reset_response` then failed alone: after the host-requested
sys_clk reset the next sheet ended UNINSPECTED with both halves closed with
no frame. The reset put the pixel FIFO's read side in reset, which asked the
control side for a resync, and the control side ran its freeze, hold and
release while the read side was still in reset. The read side never saw the
freeze after its reset ended and stayed closed. The release now waits until
that request has cleared.

| Test | Result |
|---|---|
| top_r8_lost_reset_response | pass (13 s) |
| top_r4_midframe_relock | pass (17 s) |
| top_short | pass (16 s) |

Both fixes leave `make camera-test` at 17 passed, 0 failed.

## Four-state run

The top level now elaborates in Icarus (each SDRAM channel has its own port
arrays), so `make top-xprop` runs. It fails: first 4,072 errors in 2,062
samples, then 2,072 after the reset synchronizers start asserted, the SDRAM
plan's bank and row start at zero and the bench pulls reconfig_n up as the
board does. What is left: every output is unknown for the first 150 ns,
before any clock edge; the upgrade watchdog's reconfig_n flop is unknown
until clk25 has run; and the SDRAM pad registers drive DQ from
configuration until the first sys_clk edge.
