# Top-level testbench, first runs on the integrated image

These are the first runs of `tests/top` against the whole image. The RTL was
the working tree of the time, which matched commit a23b07e except for
changes still open in other units, and the vectors came from `make tb-vectors`.
No test passes yet. The failures below are the design's and are left in the
CI list as known misses.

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

## Results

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
| top_r10_region | fail | first run: no record by the gate deadline (31 ms). Second run: killed by its 600 s wall limit before a verdict, with no output kept, which is why the runner now runs the simulator line-buffered |

Lines from the `top_short` log:

    sheet 0: from the last line, first record 71.8 us, last job record 71.8 us, end-of-sheet 71.8 us (compute 349.9 us, gate 449.9 us)
    1231.092 us scoreboard ERROR: sheet 1 job 0: record missing, expected: 00000000 000d000e 0016d848 00000000 00159faf 00000000 01010000 00000006
    status: LAST_SHEET           118 20303
    status: SHEET_ERRORS         11c 10001
    status: SCHED_STATUS         400 00000001

## What the runs point at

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
- `make top-test` was run end to end only with one test,
  `make top-test TOP_CI_TESTS=top_short TOP_TB_JOBS=1`: vectors, a one-job
  build and the run took 2 min 8 s, printed `0 passed, 1 failed` and exited
  with status 2. The full CI list was run by hand with the same recipe and
  runner, as above.
- `top_r10_region` needs about 12.2 ms of simulated time for its 1.38 M
  evaluations. While the image sends no record, the test waits for the gate
  deadline (30.7 ms), which takes longer than the 420 s wall limit of
  `run_tests.sh` and is then counted as a failure.
- Engine stalls: the image has no stall input, so `top_short` loads the SDRAM
  with host reads during the compute window instead. No engine stall count is
  observed.
