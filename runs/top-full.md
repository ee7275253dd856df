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

## Not run

- `top_r10_field_limit` (the region of 256 points at 255 x 255 translations,
  16.6 M evaluations) has not been run.
- The one-sided run of the design review's R1 and the host latency run of R2
  are not built.
