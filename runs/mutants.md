# Planted faults in every unit

`make mutants` plants each active row of `tests/mutants.tsv` in a copy of
the tree and runs the row's check there with an empty build folder. A row
passes only when its check fails. The table began with one fault in each of
the engine, the pyramid, the camera and the LPF. We then added a fault in
every other unit by hand, among them the four rules that most need a test:
the tile crossbar's parity swizzle, the exact score compare, the replay
rule of the host protocol and the trial mark. Rows 15 to 30 come from the
scripted draw below, rows 27 to 30 from the lines of the curvature term. The `origin` column of the table says which rows were
chosen by hand (`chosen`), drawn by the first, per-file draw command
(`drawn`, its seed was not recorded) and drawn by the unit draw
(`draw seed N`).

The crossbar's swizzle is the XOR of the bank parity in
`rtl/engine/warp_tile_store.sv`, inside the engine and not in `rtl/tiles`.
No operator could change it, so `scripts/mutate.py` has a new one,
`literal_reverse`, which reverses the digits of the first sized binary
literal that is not a palindrome (`2'b01` becomes `2'b10`, which swaps the x
and y neighbours of every pixel).

## Rows 1 to 14

| Row | Origin | Unit | Planted fault | Check | Result | Earlier time | `make mutants` |
|---|---|---|---|---|---|---|---|
| 1 | drawn | engine | `logic [10:0] gain;` | engine-test | caught | | 27 s |
| 2 | drawn | pyramid | 2 x 2 mean shifted by 3 | pyramid-test | caught | | 10 s |
| 3 | drawn | LPF | `sdram0_we_n` on D9 | lpf-check | caught | | 0 s |
| 4 | drawn | camera | `cfg_width` port one bit wider | camera-test | equivalent | | not run |
| 5 | drawn | camera | `match_now[lane] = 1'b0;` | camera-test, one stream case | caught | | 54 s |
| 6 | chosen | engine (tile crossbar) | `pixel_b <= bank_pixel[parity_bank ^ 2'b10];` | engine-test | caught | 31 s | 33 s |
| 7 | chosen | tiles | `if (restarted) epoch <= epoch + 1'b0;` | tiles-test, dist | caught up to f7bffcd, missed since 77f56b4 | 73 s | 40 s |
| 8 | chosen | scheduler | `l_lt <= total_l <= total;` | sched-test | caught | 92 s | 86 s |
| 9 | chosen | Ethernet bridge | `decide_replay <= req_seq != last_sequence && stored_valid;` | eth-test, unit run | caught | 177 s | 62 s |
| 10 | chosen | flash | `reading_mark = scan_found && scan_confirm == 8'h00;` | flash-test, `top_b_trial_mark_boots` | caught | 379 s | 117 s |
| 11 | chosen | SDRAM | `rw_wait[plan_bank] <= timer_t'(T_RCD - 2);` | sdram-test | equivalent | 29 s | not run |
| 12 | chosen | glue (bad-line map) | `newly_marked <= count_valid \|\| !count_word[count_bit];` | glue-test | caught | 25 s | 20 s |
| 13 | chosen | tiles | `return kind != LOAD_SCHED ? {epoch, 4'd0} : {epoch, count};` | tiles-test, lint and dist | caught | 93 s | 41 s |
| 14 | chosen | SDRAM | `parameter int READ_DELAY = 7` | sdram-test | caught | 48 s | 44 s |

The earlier times are those of single runs of rows 6 to 14 on the working
tree of f4e30e8, on their whole unit checks, with a load average of 16 to
24 on the 15 cores. The last column is the `make mutants` run of 0d56881
(section Run time), on the narrowed checks that the table now names. Row 7
was listed as missed, then argued equivalent, and is now caught (section
Missed and equivalent rows).

Row 8 makes an equal pair of magnitudes count as "less". Only a tie between
two negative covariances changes the decision, and the vectors of
`tb_score_compare` catch it (verilator_compare and icarus_compare fail).
Row 9 drops a request that repeats the last sequence number and answers
any other number but the next with the stored response (five eth-test
steps fail, among them "duplicate request answered from the stored
response"). Row 10 reads a confirmed entry of the trial log as a pending
mark and an unconfirmed one as confirmed, so golden starts the upgrade
after a failed trial. Row 13 takes the cancel count for scheduler loads and
leaves it out for engine loads, so words of a cancelled context are
delivered. Row 14 captures SDRAM read data one cycle late.

## Scripted draw

`scripts/mutate.py draw` picks one line per unit directory under `rtl/`
from the files of `rtl/files.f`, then one of the operators that apply to
that line. The test plan (section Planted-fault draw) gives its rules. We
ran it three times, each time committing the new rows before any of them
was run:

| Command | Rows | Commit |
|---|---|---|
| `python3 scripts/mutate.py draw --seed 20261221` | 15 to 24, one per unit | 37d4632 |
| `python3 scripts/mutate.py draw --unit tiles --seed 2026122107` | 25, for row 7 | f853059 |
| `python3 scripts/mutate.py draw --unit engine --seed 2026122117` | 26, for row 17 | 550b8fd |
| `python3 scripts/mutate.py draw --file rtl/engine/warp_engine.sv --added-by 222a56a --count 2 --seed 20261222` | 27 and 28 | 0689fa8 |
| `python3 scripts/mutate.py draw --file rtl/sched/search_scheduler.sv --added-by 20185d2 --count 2 --seed 20261222` | 29 and 30 | 0689fa8 |

A replacement seed is the first seed followed by the number of the row it
replaces. Before the first draw the command was tried once with seed 1 on
a scratch copy of the tree, to see that it ran, and that table was thrown
away. Row 24 was drawn with the top-level smoke test as its check, since
no unit bench then ran `value_snapshot`. Before its first run the
synchronizer bench of tiles-test got a `value_snapshot` check (both ways
between 50 and 125 MHz), and the row was pointed at it.

| Row | Unit | Planted fault | Check | Result | First run | `make mutants` |
|---|---|---|---|---|---|---|
| 15 | camera | `parameter int SETTLE = 9` | camera-test, lead0 run | caught since 9db3046 (missed before) | 25 s | not run |
| 16 | common | `req_next = rd_req \|\| !(rd_cleared && rd_sees_wr_ack)` in `async_fifo` | tiles-test, fifo | caught | 63 s | 25 s |
| 17 | engine | `for (genvar c = 0; c <= 2; c++)` for the context sums | engine-test | equivalent | 103 s | not run |
| 18 | Ethernet | `z.last = here[10:1] != 10'h3FF;` in `eth_rx_frame` | eth-test, unit run | caught | 486 s | 80 s |
| 19 | flash | `read_byte <= {receive[4:0], d_in_q};` in `qspi_master` | lint | caught by lint only | 320 s | 6 s |
| 20 | pyramid | `assign g2_read = out_from_g2 \|\| out_fetch;` | pyramid-test | caught | 34 s | 12 s |
| 21 | scheduler | `x_lo <= 18'(cw[3][15:0]) + 18'(cw[6][7:0]);` | sched-test | caught | 74 s | 73 s |
| 22 | SDRAM | `if (req_valid \|\| req_ready) cmd_take[pick] = 1'b1;` in the arbiter | sdram-test | caught | 367 s | 186 s |
| 23 | tiles | `cur_line <= cur_line + 1'b0;` in `tile_fetch` | tiles-test, lint and dist | caught | 90 s | 78 s |
| 24 | top | `age <= age + 1'b0;` in `value_snapshot` | tiles-test, cdc | caught | 138 s | 19 s |
| 25 | tiles | `localparam int GEN_BITS = 9;` | lint | caught by lint only | 100 s | 5 s |
| 26 | engine | `active <= 1'b0;` | engine-test | caught | 156 s | 76 s |

The first-run times are of the whole unit check (for row 18 both eth runs
and the PHY management bench, for row 19 all eleven flash tests), run one
or two at a time with `scripts/mutate.py run` on the working trees of
37d4632 to 550b8fd, under a load average of 28 to 40 from other work on the
machine. The last column is the same row in the `make mutants` run of
0d56881 below, on the narrowed check that the table now names.

What caught each row in the run of 01cdb4f (the run of 0d56881 gave the
same results):

* Row 16 keeps the registered read valid of `async_fifo` low outside a
  flush. Both FIFOs of tb_async_fifo that use the output register read 0
  words.
* Row 18 marks every receive position but the saturated one as the last
  byte of the frame. The unit run of eth-test fails on ARP, ping, register
  access and the response epochs, among others.
* Row 20 loads the level-2 output register whenever level 2 is selected
  or any level fetches, not only on a level-2 fetch. pyramid-test fails on
  the short, slow and full-width cases.
* Row 21 takes the step word (`cw[3]`) in place of the region's x origin
  (`cw[2]`) for the lower x bound of a region. Every Verilator case and
  both Icarus cases of the scheduler bench fail.
* Row 22 lets the SDRAM arbiter mark a port as taken whenever either
  request or ready is high. The SDRAM bench stops at its own time-out.
* Row 23 holds the fetch's line counter at 0, so a request of several
  lines fetches its first line without end. The tile-dist bench fails from
  its first traffic step (1 load done).
* Row 24 stops the age counter of `value_snapshot`, so no copy after the
  first is ever requested. Both snapshot checks of tb_cdc fail (12 of 12
  values missing).
* Row 26 keeps the engine's `active` flag low when it takes an operation.
  Every engine case fails in both simulators (0 sums matched).

## Rows of the curvature term

`--added-by` keeps the draw to the lines of one file that `git blame`
gives to one commit. The draws above ran on the tree of 7f99569, where
222a56a (curvature term in the engine) owns 37 lines of
`warp_engine.sv` that take an operator and 20185d2 (K, level and CURVED
in the scheduler) owns 10 lines of `search_scheduler.sv`. The engine pool
holds the squarer, the mult_curve and level lines, the new sy stage and
every stage index that moved by one with it. The scheduler pool holds the
word 11 read, CURVED and its clearing, K zeroed for regions, and the two
lines of the start-cycle abort, which came with the same commit. The
option was tried on a scratch clone first (seed 1, thrown away), and it
stops with an error on a commit that owns no line of the file
(`--added-by 20185d2` on the engine file) or on an unknown revision.

| Row | Unit | Planted fault | Check | Result | First run |
|---|---|---|---|---|---|
| 27 | engine (stage 21) | `t_21 <= scaled[20:12];` | engine-test | caught by lint only | 22 s |
| 28 | engine (squarer) | `square_part[1] <= {digit_product(digit[3], digit[3]), ...` in place of `square_part[0]` | engine-test | caught | 17 s |
| 29 | scheduler (word 11 read) | `if (fetch_index == '0) cw <= {js_rdata, cw[19:1]};` | sched-test | caught | 28 s |
| 30 | scheduler (start-cycle abort) | `abort_flag <= abort && abort_q;` | sched-test | caught | 45 s |

The four rows ran two at a time with
`scripts/mutate.py run --jobs 2 27 28 29 30` on the committed tree of
0689fa8, under a load average of 8 to 11 (`4 passed, 0 failed, 67 s,
167 CPU s`). engine-test did not yet run the curvature proof below. The
same command on the tree of a224017, where it does, gave the same four
results (`4 passed, 0 failed, 67 s, 168 CPU s`). A failing bench stops
engine-test before the proof, so the proof did not run on rows 27 and 28.

* Row 27 takes a nine-bit slice into the eight-bit t_21, which keeps the
  same eight bits. Verilator lint stops on it (`WIDTHTRUNC` at
  `warp_engine.sv:505`), so does the Verilator build, and all 13 Icarus
  cases pass. It is equivalent in behaviour and counts as caught, like
  rows 19 and 25.
* Row 28 writes the first squarer sum into `square_part[1]`, so
  `square_part[0]` is never written and the later write of
  `square_part[1]` wins. Lint stops (`UNDRIVEN` on `square_part`), every
  Icarus case fails with no sums matched (the undriven half is X), and
  every Verilator case fails as well; 3 of 30 steps pass. The case logs of
  the copy were not kept, so which check stopped Verilator is not
  recorded.
* Row 29 shifts the job store words into `cw` only on the first fetch
  index, so the descriptor words, word 11 among them, are not read. 12 of
  19 sched-test steps fail, among them main, curved, curved_uninspected
  and curved_abort in Verilator and the main Icarus case.
* Row 30 is in the start-cycle abort and not in the term. It keeps an
  abort in the start cycle only when one also came a cycle earlier, and
  sched-test fails `abort_start` and `abort_before_start` (17 passed,
  2 failed).

No row of the draw fell on the level shift, the `>>> 8` alignment,
`mult_curve`'s operands, the sx delay or the zeroing of K for regions.
The curvature proof below covers the first four. K for regions is left
to the curved case of sched-test, which the scheduler commit (20185d2)
reports failing with K not zeroed for regions. We did not rerun that.

## Planted faults in the curvature proof

`tests/engine/curve.sby` is a bounded proof (sby, smtbmc with yices,
depth 8) on the whole `warp_engine` with the MULT18X18D simulation model,
and `make engine-test` runs it after the benches. Every flip-flop and
memory of the engine is free in step 0, only the level of the operation
register is held to 0 to 2, and the harness checks step 7. Since the
state at step 0 can be any state of a run, the checks hold for every cycle
from the eighth on. For the point read from the parameter memory in
step 1 under the operation register of step 0, the proof shows:

* the operands of mult_x0, mult_x1, mult_y0 and mult_y1 are A00, A01, A10
  and A11 with tx and ty, the LUT squarer gives tx * tx, and mult_curve
  gets K and tx^2;
* each of these multipliers keeps its full 36-bit product in the bits it
  passes on;
* `sx = (A00 tx + A01 ty + C00) >>> 8` and
  `sy = (A10 tx + A11 ty + C10 + ((K tx^2 << L) >>> 8)) >>> 8` in 48 bits,
  with the products taken from the multiplier outputs.

The product itself is the primitive model's `a * b`, which the proof takes
as given. End-to-end forms with the reference's own products did not
finish, because the solvers must show two multipliers equal:

| Reference products | Engine | Stopped after |
|---|---|---|
| `K * tx * tx`, `A10 * tx` and so on in 48 bits, k-induction, clocked assertions | smtbmc yices | 15 min in the induction step |
| the same, BMC depth 8 | smtbmc yices | 15 min |
| `K * (tx * tx)` in 48 bits, BMC depth 8 | abc bmc3 | 10 min |
| the model's own 36-bit product form on the engine's square | smtbmc yices, abc bmc3 | 5 min each |

A first version with clocked assertions passed even with a planted fault,
because sby sees a clocked assertion a step late and the check of step 7
fell outside depth 8. The checks are immediate now, and the plants below
were run on the committed harness of 1f90bc6, each in a copy of
`rtl/engine`:

| Planted fault in `warp_engine.sv` | Result |
|---|---|
| none | PASS, 2 to 3 s |
| `term = 28'(term_scaled / 36'sd256)` (toward zero) | FAIL, sy at step 7 |
| level shift on K at mult_curve's input, none on the product | FAIL, mult_curve operand and sy |
| level read at `lane[5]` | FAIL, sy |
| `term = term_scaled[34:7]` | FAIL, sy |
| `sx <= sum_x[29:8]` (no sx delay) | FAIL, sx |
| squarer cross product on `digit[1]` for `digit[0]` | FAIL, squarer |
| mult_curve with 33 product bits | FAIL, product width |
| mult_y0 with 25 product bits | FAIL, product width |
| mult_y0 with 26 product bits | PASS, exact, since A10 tx fits 26 bits |

## Missed and equivalent rows

Row 7 stops the tile distribution's epoch from stepping after an
engine_clk reset. tiles-test passed on it at first, and we argued it
equivalent: an engine_clk reset flushes both crossings of each channel,
`tile_fetch` drops its request and discards the bursts already granted
while either flush lasts, and the first request after the reset is taken
in the cycle after the epoch steps, so no word of an earlier request should
reach the delivery stage. A new step of the tile-dist bench (7b9aa38)
resets engine_clk 24 times at each phase of a burst's return and counts
the words of an earlier epoch that reach the delivery stage. It counted 0,
and 4,038 with the discard of granted bursts disabled. On that evidence
the row was marked equivalent and row 25 was drawn in its place.

The argument assumed that every reset gets a full flush handshake. A
bounded formal check of the tile distribution (`make tiles-formal`,
outside CI, 40 steps, both clocks from one input, flops zero at power-up)
found a case where it does not:

* After a reset of the request FIFO's write side (engine_clk), `wr_req`
  falls when the write side has cleared its pointer and sees the read
  side's acknowledge. That acknowledge stays high for about four more
  cycles, until the read side has seen `wr_req` fall.
* A second engine_clk reset inside that time raises `wr_req` again, and it
  falls as soon as the reset ends, on the stale acknowledge. The write
  side takes a new request at once.
* The read side answers the short request late. Its acknowledge puts the
  write side back into hold, which clears the write pointer after the new
  request was written, while the read side has already left its own hold.
  The read side then sees the write pointer step back and reads stale
  entries of the FIFO as requests.

    SBY [.../tiles/formal] summary: failed assertion tile_epoch_formal._witness_.assert_1298 at tile_epoch_formal.sv:87.7-87.91 step 37
    SBY [.../tiles/formal] DONE (FAIL, rc=2)

The stale requests carry the generation of an earlier epoch, so their
words are dropped at the delivery stage by the epoch step, and by nothing
else. A new step of the tile-dist bench (586caca) resets engine_clk a
second time 0 to 7 cycles after the first reset's flush request has fallen
(48 pairs), and the bench now also runs with engine_clk at the sys_clk
rate (`+engine_half=4.0`), where the two sides of the handshake line up
cycle by cycle. At equal rates the design drops 998 words of an earlier
epoch and passes, and with row 7 those words reach the engines and the
bench reports 1,925 errors. At 112.5 MHz
against 125 MHz the 48 pairs never hit the window. Row 7 is therefore
caught and active again, on `tiles-test TILES_PARTS=dist`. Row 25 stays in
the table, since rows never leave it.

The same early end of a flush can happen in every `async_fifo` whose side
is reset twice within a few cycles, and the other users of the FIFO have no
second guard. We have not changed the FIFO, and `make tiles-formal` stays
failing until it is fixed. In the image a domain reset is held for 16
ctrl_clk cycles and a second one needs a new host request, so we expect the
window to be out of reach there, but this is not shown.

Row 11 lets a READ or WRITE follow ACTIVE one cycle early as far as the
bank's tRCD counter goes. With T_RCD 2 this changes no command. A data
command needs `cur_hit`, a flop of `bank_open` and `bank_row`, which ACTIVE
writes at the end of its own cycle, and `touched` blocks the bank in the
cycle after ACTIVE. The first READ or WRITE to the bank therefore comes two
cycles (16 ns) after ACTIVE, with or without the fault. sdram-test passed on
it with no model error. A later T_RCD of 3 would make the fault visible.

Row 15 adds a ninth settle word after each tap move of the camera link's
training. It only lengthens the sweep, by one word for each tap step.
camera-test passed all 17 runs, because none of them measures how long
training takes, and the specification bounds it only by a relock before
the next sheet. The fault is not equivalent, so the row was a listed miss
until the camera bench timed each training sweep against the expected
127 x 27 = 3,429 word clocks (2 to move the tap, 8 to settle, 16 sampled,
1 to judge). With the fault a sweep takes 3,556 word clocks, and on 9db3046
`scripts/mutate.py run 15` reports the row caught by the lead0 camera run
in 25 s. Its check is narrowed to that run, as row 5's is.

Row 17 makes the engine's context-sum generate loop run for c = 2 as well.
The third block compares `lane.ctx` with `1'(2)`, which is 0, so it keeps a
copy of context 0's sums, and the sums buffer reads only `g_context[0]` and
`g_context[1]`. No output changes, and engine-test passed. Row 26 replaces
it.

Rows 19 and 25 are caught by Verilator lint alone (`WIDTHTRUNC` in
`qspi_master`, `WIDTHEXPAND` on the generation in `tile_dist`). Row 19's
nine-bit value is cut back to the same eight bits, and the tile-dist
bench passed on row 25, so both are equivalent in behaviour. They count
as caught, because lint is part of the check.

## Run time

`make mutants` on the tree of 0d56881, four rows at a time, with a load
average of 10 to 20 on the 15 cores from other work:

    $ time make mutants BUILD=/var/cache/flufftail-geo/h-mut/b/full4
    fault 9 caught by eth-test ETH_RUNS=unit in 62 s: rtl/eth/host_protocol.sv: ...
    fault 22 caught by sdram-test in 186 s: rtl/sdram/sdram_arbiter.sv: ...
    fault 10 caught by tests/flash/run_tests.sh build/flash/test top_b_trial_mark_boots in 117 s: ...
    fault 7 caught by tiles-test TILES_PARTS=dist in 40 s: rtl/tiles/tile_dist.sv: ...
    fault 25 caught by lint in 5 s: rtl/tiles/tile_pkg.sv: ...
    22 passed, 0 failed, 305 s, 1446 CPU s
    real    5m4.748s

The 22 row checks took 1,094 s added up, so four at a time need at least
274 s on this machine. The run took 305 s, because row 23 (78 s) started
last. Row 22 is the longest (186 s), since its bench runs to its own
time-out. The checks used 1,509 CPU seconds (user and system), so four
single-threaded jobs on a quiet machine would need over 6 minutes; the
Verilator builds compile with three threads, so the run can be shorter,
but we have not had a quiet machine and have not measured it. The aim of
about 4 minutes is therefore not shown.

| Run | Rows | Wall | Load average |
|---|---|---|---|
| one at a time, whole unit checks, a0c61bd | 11 | 1,042 s | 17 to 19 |
| three at a time, whole unit checks, 322f5cc | 11 | 478 s | 5 to 12 |
| four at a time, narrowed checks, 01cdb4f | 21 | 268 s | 26 to 37 |
| four at a time, narrowed checks, row 7 active, 0d56881 | 22 | 305 s | 10 to 20 |

Most of the gain comes from narrowing the checks. The eth rows run only
the unit build of tb_eth (82 and 102 s, against 486 s for the whole
eth-test on row 18). The trial-mark row runs one flash test (119 s, against
379 s). The tiles rows run one part of tiles-test (18 to 39 s). The camera
row runs one stream case (57 s, against 103 s for the whole camera-test on
the unchanged tree). Rows 19 and 25, which only lint catches, run
`make lint` (5 to 6 s). These pairs were measured under different loads,
so they show the size of the gain, not its exact value.

Two earlier runs of `make mutants` on this change, with `BUILD=` on the
make command line, gave 542 s and 509 s with every row caught, but they
are not valid. The make variable reached every check through MAKEFLAGS and
overrode the build folder that `scripts/mutate.py` gives each row, so all
rows shared one folder. Two rows of one unit built into the same place at
once (the eth and SDRAM builds failed in the second run), and a check whose
make target depends on file dates could run the binary of an earlier row.
The script now drops the calling make's variables and passes `BUILD`
itself. CI calls `make test` without `BUILD=`, so CI was not affected. The
results in the tables above come from runs of the script alone and from
the runs of 01cdb4f and 0d56881.

`make mutants` fails when a row is not caught. In a scratch copy of the
tree of bc9eefb with only three rows active, row 15 on its camera stream
case and rows 3 and 25:

    fault 15 MISSED by camera-test CAMERA_RUNS=lead0:... in 58 s: rtl/camera/cam_link_rx.sv: parameter int SETTLE      = 9, ...
    2 passed, 1 failed, 59 s
    make: *** [Makefile:34: mutants] Error 1

A check that runs past `--timeout` is stopped with its process group and
counts as missed (row 25 with a 3 s limit: `fault 25 TIMED OUT by lint in
3 s`, `0 passed, 1 failed`).

## Planted faults in the PHY management test

`top_phy_management` and its PHY model (`sim/mdio_phy.sv`) are checked
outside the table, because every row of the top-level test costs a 5 minute
build. Two faults were planted in the whole image, each in its own copy of
the tree of f4e30e8:

| Fault | Result of `top_phy_management` |
|---|---|
| MDIO_CMD written while busy is stored (`16'h0524: if (1'b1) begin` in `regbank.sv`) | FAIL: `MDIO_CMD reads 12340464 after a write while busy` |
| MDC half period of 9 ctrl_clk cycles (2.78 MHz) | FAIL: `phy ERROR: MDC period 360.0 ns, under 400 ns`, 620 timing errors |

Five faults in `mdio_master.sv` were run against the model alone, in a
small bench of ten accesses 2 us apart (not committed). The unchanged
master gave no error.

| Fault in `mdio_master.sv` | Errors flagged by the model |
|---|---|
| HALF_PERIOD 9 | 10 shown, 310 MDC periods of 360 ns |
| line released one bit late in a read (BIT_REGAD 46) | 9, station drives MDIO at bit 46 of a read |
| preamble of 31 ones (`32'hFFFF_FFFE`) | preamble of 31 ones, ST 00, write turnaround, reads return 0xFFFF |
| OP of read and write swapped | station released MDIO in a write, write turnaround, reads return 0xFFFF |
| line kept driven after a write | station drives MDIO between frames |

A first attempt at the preamble fault changed bit 63 of the frame
register, which the master never sends (it drives a constant 1 first), so
that fault was equivalent and the model rightly saw nothing.

## What is not checked

- Rows 27 to 30 have not been through `make mutants` with the other rows,
  only through `scripts/mutate.py run` on their own. The time that they
  add to CI is not measured.
- Row 27 is caught by lint alone. Row 30 lies in the start-cycle abort,
  so the draw put one row, row 29, in the scheduler's curvature lines.
- The curvature proof does not cover the multiplier array, fx, fy, the
  blanking or anything after stage 7, and it does not follow an
  operation from the op port through the queue into the operation
  register.

- The sheet sequencer, the register bank, the clock and reset block and
  the register crossing have no unit bench. A line drawn there gets the
  top-level smoke test as its check, which costs a 5 minute build, so the
  draw's rule would push `make mutants` past its time. The draw of seed
  20261221 fell on `value_snapshot`, which now has a unit check.
- Rows 19 and 25 are caught by lint alone, so they say nothing of the
  benches.
- Row 7 is caught only at equal clock rates. `make tiles-formal` is
  bounded to 40 steps and uses one clock for both domains, and it fails
  on the early end of a flush, which is open in `async_fifo`.
- The table has two or three faults per unit. It measures whether each
  unit test can fail at all, not how much of a unit its test covers.
- Each row runs only the part of its unit check that caught it (one flash
  test, the eth unit run, one part of tiles-test). A row's narrowed check
  says nothing about the parts it leaves out.
- The draw leaves out bare declarations. A narrower vector is a real fault
  class, but `constant_step` only ever widens.
- Anchors were last checked against the tree of 0d56881, where every
  row still applies. RTL that changes later can move an anchor, and
  `make mutants` then fails on the row.

## Row 7 after the FIFO flush fix

In the CI table run of 13f4324, row 7 (the tile distribution's epoch step
left out) was missed by `tiles-test TILES_PARTS=dist` in 19 s. The bench
case that caught it resets engine_clk again just after the first flush
request has fallen, and it relied on the asynchronous FIFO ending the
second flush on the stale acknowledge of the first. The flush handshake of
77f56b4 waits for the acknowledge to fall before it asks again, so no stale
request is fetched and the epoch step is not needed in that case. We have
not shown that the step is redundant in every case, so the row is a listed
miss, not an equivalent fault, and no row was drawn in its place.


## Rows 31 to 39 (release 2.1)

Rows 31 to 39 were drawn with `scripts/mutate.py draw`, restricted to the
lines that 2.1 added or that had no row (`--file` names the group,
`--match` keeps its lines), with the seeds in the table's origin column.
Each was run alone with `scripts/mutate.py run` on the tree of the day it
was drawn (e4cfe31 and later), one or two at a time. Row 38's anchor moved
with the decode flop of 6966039 and was run again on 16d8640.

| Row | Group | Planted fault | Check | Result |
|---|---|---|---|---|
| 31 | curvature, mult_curve operands | product width 34 to 35 | engine-test | caught by lint only; every Icarus engine run passes |
| 32 | sequencer, abort | `&&` to `\|\|` in `abort_due` | sched-test | caught in 52 s, ten `seq_*` cases fail |
| 33 | frame size in use | `sched_size <= wait_size[1]` | sched-test | caught in 49 s (`seq_size_with_sheet`) |
| 34 | TABLE_LIVE status | status constant one bit wider | eth-test, unit run | caught by lint only; the value stays 8 |
| 35 | issuer | pick condition compare flipped | sched-test | caught in 51 s, on the simulation-only wait check |
| 36 | issuer | `iss_any` inverted | sched-test `SCHED_ONLY=verilator` | caught in 34 s; the Icarus runs hang on it until their 900 s limits, so the check leaves them out |
| 37 | registered flush flag | `\|\|` to `&&` in `hold_next` | tiles-test | caught in 59 s (tile distribution reset, cancel and time-out cases) |
| 38 | TABLE_LIVE buffer select | `req_address[17]` to `[18]` | eth-test, unit run | caught in 41 s ("job table writes into a live buffer refused with TABLE_LIVE") |
| 39 | curvature, K zeroing for regions | `cw[19]` to `cw[20]` | sched-test | caught by lint and slang only (out of range) |

Rows 31, 34 and 39 say nothing of the benches. No curvature row is caught
by a simulation, and the level shift, the alignment and the sx delay still
have no row.

Row 7 (the epoch step) stays a listed miss. `make tiles-epoch-miter`
compares the tile distribution with a copy carrying row 7's fault
(`mutate.py plant 7`), both clocks from one input and either domain reset
allowed at any time after power-up. Every output was equal for 37 steps
(6 min on d3a47ef, 14 min 51 s on e4cfe31 with the registered flush flag),
while a copy whose cancel count is also held fails at step 33 in about
30 s. Step 37 alone took 16 min and an unbounded attempt did not converge,
so the step is not shown redundant and no replacement row was drawn.
