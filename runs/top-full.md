# Full-size sheet, first attempt

The full-length test `top_full` runs scenario full of the bit-exact model: one
1,600 x 1,000 sheet per camera, 900 searches and 112 region jobs (1,012 job
records and the end-of-sheet record), with the specification's deadlines
(HALF_DEADLINE 16.6 ms, COMPUTE_DEADLINE 16 ms, GATE_DEADLINE 20 ms). The host
writes the point lists, descriptors and both job tables (1.5 Mbyte of hex,
about 170,000 words) through the host protocol to both channels before the
press. The testbench prints the time from the sheet's last line to its first
record, its last job record and its end-of-sheet record.

Commands:

    python3 -m model.tbvec --scenario full --out build/top-tb/vectors
    build/top-tb/tb_top_full +test=top_full +vectors=build/top-tb/vectors

The vectors took 45 s. The simulator binary was the build of the first
round of short-test runs in the top-level test record (C++ at -O1), so it
has the pyramid builder from before its fix in 80f6886, which the second
round of short tests needed to pass. The run has not been repeated with the
fixed builder. `make top-full` runs the same
test with vectors in `build/model/tb`.

## Result

The run failed. It reached its end at 62 ms of simulated time after 1,348 s
of wall time (46.7 us/s on one core). No record arrived, so no time from the
last line to the last result or to the end-of-sheet record can be given. The
host memory load went through (769 frames received by the board). The
board's status at the end:

    status: A GOOD_LINES         208 4
    status: A SYNC_LOSSES        214 1
    status: A LINES_DROPPED      21c 3e4
    status: B GOOD_LINES         248 4
    status: B LINES_DROPPED      25c 3e4
    status: LAST_SHEET           118 10303
    status: SHEET_ERRORS         11c 1
    status: SCHED_STATUS         400 1
    status: RECORDS_SENT         428 0
    records taken 0, scoreboard errors 1013, testbench errors 0
    FAIL: top_full

Each camera delivered four good lines, then a sync loss, and its other 996
lines were counted as belonging to no open half. Both halves closed
incomplete (state 3), and the scheduler stayed busy on sheet 0 without
ending a job or sending the end-of-sheet record. These are the same two
faults as in the first round of short tests (top-level test record): the
builder does not finish the frame, and a sheet with uninspected halves never
ends. The
full-size rates and deadlines are therefore not shown yet.

## Second run, with the fixed builder

The same test with the pyramid builder that writes each level line to its
own channel and then to the mirror, on the tree of commit 0f7e9bf:

    make top-full BUILD=/var/cache/flufftail-geo/full1 TOP_TB_BUILD=/var/cache/flufftail-geo/full1/tb

It passed. All 1,012 job records and the end-of-sheet record matched the
bit-exact model, 1,250 s of wall time for 55 ms of simulated time
(44.1 us/s on one core). From the log:

    sheet 0: from the last line, first result packet 427.4 us, end packet 12544.5 us (compute 16000.0 us, gate 20000.0 us)
    records taken 1013, scoreboard errors 0, testbench errors 0
    PASS: top_full

| Figure | Measured | Limit |
|---|---|---|
| last line to first result packet | 0.43 ms | |
| last line to end-of-sheet packet | 12.54 ms | 16 ms compute deadline, 20 ms gate |

The job table had 900 searches and 112 region jobs spread over both halves,
so this is the even case of the SDRAM budget, not the one-sided case of R1.

## Not run

- `top_r10_field_limit` (the region of 256 points at 255 x 255 translations,
  16.6 M evaluations, about 148 ms of engine time) was started beside the
  second run but had not finished when this record was written.
- The one-sided run of the design review's R1 and the host latency run of R2
  are not built.
