# Fourth place and route: the closure tree on four seeds

This run places and routes commit 5fa5a1c, which holds every timing fix of
the sys_clk, engine_clk, scheduler and bridge records (pixel FIFO output
registers and Gray counters, the builder's input buffer and drain rule, the
engine's staged queue head and sums register, the scheduler's registered
flags and result port, the bridge's parser and packer stages), the single-flop
synchronizer inputs, the asynchronous idle resets and the engine floorplan
(`flow/floorplan.py` as `--pre-place`, hard blocks pinned, logic not fenced).
Four seeds ran side by side in a clean clone, each with the static placer and
`--timing-allow-fail` so that its reports are written:

    make synth; make pnr SEED=n PNR_FLAGS=--timing-allow-fail    (n = 1, 2, 3, 4)

`make pnr` then stops at the timing check (`timing.md` is not written and no
bitstream is made), as it must for a run that misses a clock.

Seeds 1, 2 and 3 finished; seed 1 needed 2,859 s of router time, circling
on its last 200 to 400 arcs for most of it. Seed 4 was still routing, with
about 130 arcs left after 2,760 s, when this record was written.

## Result

From `scripts/timing_report.py` on the logs and reports:

| Clock | Constraint (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seeds met |
|---|---|---|---|---|---|
| clk25 | 25.00 | 238.10 | 202.84 | 220.26 | 3 of 3 |
| ctrl_clk | 50.00 | 89.67 | 86.69 | 83.35 | 3 of 3 |
| engine_clk | 112.51 | 96.04 (fail) | 99.02 (fail) | 98.65 (fail) | 0 of 3 |
| eth_rxc | 125.00 | 190.66 | 188.68 | 197.32 | 3 of 3 |
| sys_clk | 125.00 | 86.30 (fail) | 89.36 (fail) | 90.95 (fail) | 0 of 3 |
| word_clk[0] | 100.00 | 106.25 | 110.31 | 106.52 | 3 of 3 |
| word_clk[1] | 100.00 | 121.08 | 122.01 | 119.82 | 3 of 3 |
| hold violations | 0 | 0 | 0 | 0 | 3 of 3 |

Resources on seed 2: 47,027 LUT4, 46,071 FF, 112 DP16KD, 95 MULT18X18D,
148 I/O. Placement took 333 and 456 s of annealing refinement after the
static placer on seeds 2 and 3, routing 711 and 667 s (router1), with the
machine less loaded than in the third run.

Against the third run (7c753d8, seeds 1 and 3: sys_clk 87.45 and 86.98 MHz,
engine_clk 99.25 and 102.61 MHz) sys_clk gained about 3 MHz and engine_clk
stayed where it was. Both still miss, so there is no release bitstream.

## Worst paths

sys_clk (seed 2, 11.19 ns, 10 levels, 2.19 ns of it logic):

    clk-to-q  g_channel[0].channel.ctrl.plan_bank_next
    logic     g_channel[0].channel.ctrl.read_in
    logic     g_channel[0].channel.arbiter.wr_take   (three LUTs)
    logic     g_half[0].builder.pixel_take           (three LUTs)
    setup     g_half[0].builder.input_word.CE

The SDRAM controller's next command decision includes the write port's
valid, and the port's ready is the arbiter's `wr_take`, so every write port
closes a combinational loop through the controller, and the builder sits 20
to 30 columns from its channel. Seeds 1 and 3 have the same loop as their
worst path. The fix is a registered write-data stage in
`sdram_channel`, which must keep a word taken early for its own port's next
burst (sys_clk closure record).

engine_clk (seed 2, 10.10 ns, 6 levels, 1.48 ns of it logic):

    clk-to-q  tiles.in_channel
    logic     tiles.g_channel[0].request_fifo.wr_full
    logic     scheduler.out_free                     (two LUTs)
    logic     scheduler.piece_accept
    logic     scheduler.outstanding                  (two LUTs)
    setup     scheduler.outstanding.CE

This is the scheduler's load request into the tile distribution's request
FIFO, which the engine_clk record names as the next step: the scheduler and
the tile distribution are not held near each other, and the request's full
flag reaches the scheduler's outstanding count through four LUTs across the
die. The fix is a registered request handshake (a full flag with one entry
of slack) and a region for the scheduler between the engine bands. On seed
1 the same request continues through the tile distribution's pending table
into its retire logic (10.41 ns).

## Hold

The three finished logs have the routed timing analysis and no `Hold/min
time violations` line, so hold has no violation on seeds 1, 2 and 3, the
committed seed among them (the summary reads zero only where that analysis
is in the log).

## Floorplan

`python3 flow/floorplan.py routed.json floorplan.json` on seeds 1, 2 and 3:
every engine's block RAMs and multipliers are in its region, each region
keeps its upgrade multiplier and at least 1,249 free LUT4 and 1,180 free
flip-flops (300 LUTs needed), and 34 to 68% of each engine's cells lie inside
its region. The placement of seed 2 was drawn in `pnr-fourth-placement.png`, which the fifth run's picture replaces, with
the colours of the second run's record.

## Crossings and I/O

`make cdc-check CDC_REPORT=build/pnr/seed2/report.json` on this netlist
passes: every crossing path was found in the routed report and is within its
bound (the worst Gray bus, a tile return FIFO pointer from engine_clk to
sys_clk, has 0.467 ns of skew and 1.733 ns on its longest bit, against the
crossing table's 8.0 ns).

`make io-check` on seed 2 fails on the RGMII receive pins:

    | eth_rx_ctl | 1 of 1 | iddr+fixeddelay | eth_rxc | delay+iddr | eth_rxc | 0 | FAILED |
    | eth_rxd | 4 of 4 | iddr+fixeddelay | eth_rxc | delay+iddr | eth_rxc | 0 | FAILED |

The DELAYG cells added in c3bdd72 asked for `DEL_MODE("SCLK_ZEROHOLD")`, but
nextpnr takes a DEL_VALUE over the mode and synthesis always writes the
cell's default DEL_VALUE of 0, so the delay was packed with zero taps. A
later commit gives the 59 taps of that mode as a USER_DEFINED value; a
small design with the same cells on the same pins packs with DEL_VALUE 59.
The routed check of the whole image is still to be repeated. Every other pin
is as the I/O timing note assumes, and the SDRAM pad clock lags sys_clk by
2.500 ns.

## Not checked

- The commits after 5fa5a1c change the LED divider, VERSION bit 16 and the
  RGMII delay value; they were not placed and routed.
- No seed was run without `--timing-allow-fail`, because every seed misses.
