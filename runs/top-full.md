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

The vectors took 45 s. The simulator binary was the build of the short-test
runs in the top-level test record (C++ at -O1). `make top-full` runs the same
test with vectors in `build/model/tb`.

## Result

None yet. The run was started with a wall limit of 3,000 s and had not
finished when this record was written, so no time from the last line to the
last result or to the end-of-sheet record is available. The short tests of
the same build do not yet get the records of a second sheet or of a sheet
whose half closed incomplete (top-level test record), so this run is not
expected to pass either.

## Not run

- `top_r10_field_limit` (the region of 256 points at 255 x 255 translations,
  16.6 M evaluations) has not been run.
- The one-sided run of the design review's R1 and the host latency run of R2
  are not built.
